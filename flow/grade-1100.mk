# ---------------------------------------------------------------------------
# grade-1100.mk: settings of the 1.1 GHz speed grade
# ---------------------------------------------------------------------------
# make GRADE=1100 builds the grade beside the 1.0 GHz part: the same
# function (release 1.3's), outlines, pins, channels, placements, grid and
# spare islands, closed at 909 ps. These settings take precedence over the
# 1.0 GHz ones that the makefiles give, and nothing else differs.

# ---------------------------------------------------------------------------
# Names and folders
# ---------------------------------------------------------------------------
override GRADE_SUFFIX   := -1100
override TILE_DIR       := $(BUILD)/nfa_tile-1100
override ENGINE_DIR     := $(BUILD)/nfa_engine-1100
override SIGNOFF_TILE   := nfa_tile-1100
override SIGNOFF_ENGINE := nfa_engine-1100
override OWN_CHECKS_DIR := $(BUILD)/own-1100
override HANDOFF        := $(BUILD)/handoff-1100

# Both levels are built again when a setting below changes.
override GRADE_SETTINGS := flow/grade-1100.mk

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# The period of clk in ps, which the constraints of both levels read. The
# testbench sets its clock by a half period in whole ps, so it runs at
# 908 ps, slightly faster than the signed-off clock: 909 ps would run at
# 910 ps.
override export CLK_PERIOD := 909
override BENCH_PERIOD_NS   := 0.908

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
# The engine is release 1.3's: the sources with eco/halt_seen.patch, as
# eco/eco.mk copies them, with STATUS.HALT_SEEN synthesized like any other
# logic. The tile's sources are not touched by the patch.
override ENGINE_RTL = $(addprefix $(HALT_SEEN_DIR)/,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The tile keeps the 1.0 GHz outline, from which the top's floorplan, pins,
# channels, bumps and grid all follow. Sized by its own netlist it came out
# 126.144 x 64.800 um.
override export TILE_DIE := 127.872 62.640

# The tile is synthesized as the 1.0 GHz tile is, at 1000 ps, whose netlist
# fills the kept outline at the 52% target. At 909 ps synthesis sized cells
# up by 72 um2 on ideal wires (53.3%), which the layout's repair and
# threshold-voltage stage size again anyway on placed wires.
$(TILE_DIR)/synth/nfa_tile.v: override export CLK_PERIOD := 1000

# The engine's pins take their shapes from the 1.0 GHz floorplan's list
# (make engine-pins), since the pin placer spreads them by the netlist.
override export ENGINE_PIN_LIST := $(abspath flow/engine/pins.txt)

# The spare flops keep the islands' SDFHx1: the engine's repair sized one
# up, which drives the top's scan chain on to a register of tile 3 (R8), so
# the repair buffers such nets instead.
override export ENGINE_KEEP_SPARE_FLOPS := 1

# ---------------------------------------------------------------------------
# Threshold voltages
# ---------------------------------------------------------------------------
# SLVT is loaded at both levels, but synthesis and the repair may not pick
# it: only the threshold-voltage stage sets cells to SLVT, by slack, and
# under its share.
override TILE_VT         := RVT LVT SLVT
override ENGINE_VT       := RVT LVT SLVT
override GRADE_DONT_USE  := *_ASAP7_75t_SL
override VT_STAGE        := 1

# The stage aims each level's paths at a setup slack (ps) above what its
# repair keeps: the tile must end with 15 ps at its own level for flat
# timing to close. It stops at 25% SLVT, under the 28% that each level and
# all levels together may have, since later stages add cells of their own.
override export VT_SLVT_LIMIT_PCT := 25
override export VT_ROUNDS         := 12
override export VT_ROUND_PCT      := 2
override TILE_VT_TARGET           := 40
override ENGINE_VT_TARGET         := 40

# At the top, stream inputs end at the enables of clock gates, which sit
# ahead of their registers in the tree and need some 90 ps of setup; the
# stage may set those gates to SLVT too.
override ENGINE_VT_CLOCK_GATES    := 1

# The routed engine's ECO sets the cells of the paths that its extraction
# reads under 45 ps to SLVT. The sign-off read input paths up to 11 ps
# shorter in slack than this extraction: m_axis_tready to the queue's count
# at -8.1 ps where it read +3.2 ps, and after a margin of 30 ps,
# s_axis_tvalid to the converter at -0.5 ps.
override export ENGINE_VT_ECO_MARGIN := 45

# A hold cell on those paths takes its faster twin where the hold slack
# through it stays at 10 ps, the most by which the sign-off's extraction has
# read a hold path shorter than the ECO's. At 15 ps the RVT hold cell on
# m_axis_tready stayed (16.5 ps of hold through it at FF), and flat timing
# read the stream input's path to the queue's count at -4.4 ps (R9).
override export ENGINE_ECO_HOLD_TWIN_MARGIN := 10

# At 909 ps the setup repair took the port buffer off a class input, which
# the sign-off requires; the grade's repair removes no buffers.
override export SETUP_REPAIR_OPTIONS        := -skip_buffer_removal
override export ENGINE_SETUP_REPAIR_OPTIONS := -skip_buffer_removal

# Each SRAM read net gets a buffer at its pin, from which the repair can
# buffer the 400 um to a far tile's class register.
override export ENGINE_SRAM_READ_BUFFER := BUFx6f_ASAP7_75t_L

# The filler placement needs fillers of each implant, SLVT's among them.
override export FILL_CELLS        := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                                     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
override export ENGINE_FILL_CELLS := $(FILL_CELLS)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# A planned trunk from the port to the tiles' clock pins replaces the tree
# builder's top levels, so that every tile pin lies the same wire and the
# same buffers from one split, and the skew between the legs is small.
override export ENGINE_CLOCK_PLAN := trunk

# Trunk buffers and the longest wire between two of them (um). BUFx12f at
# 100 um reached the tile pins 60 ps sooner than BUFx24, whose input
# loads each wire more.
export ENGINE_TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
export ENGINE_TRUNK_STEP   := 100

# Width and spacing of the trunk's wires, as multiples of the layer's own.
export ENGINE_TRUNK_WIDTH   := *2
export ENGINE_TRUNK_SPACING := *2

# Depth (um) of the trunk's run along the south spine below the tile pins.
export ENGINE_TRUNK_SPINE_OFFSET := 4

# Skew limit (ps) of each region's own tree, reserve for routing included.
# A region spans at most 150 um, where the whole tree's 62 ps would be
# spent inside one region.
export ENGINE_TRUNK_TREE_SKEW := 25

# Pad buffers and lifted branches bring every tile pin to the latest one,
# and every region and leaf to it plus the tile's own insertion delay, a
# round at a time. One pad gives about 16 ps, which sets how many go
# in; the tolerance (ps) exceeds half of it, so that no pad overshoots.
export ENGINE_TRUNK_PAD       := BUFx12f_ASAP7_75t_L
export ENGINE_TRUNK_PAD_DELAY := 16
export ENGINE_TRUNK_TOLERANCE := 10
export ENGINE_TRUNK_ROUNDS    := 8

# The trunk's nets, which reach no register or macro, route on M6 and M7.
override export ENGINE_MIN_CLOCK_LAYER := M6

# The trunk's balance on the global routes pads the tile pins with the
# rest, so the tile pins get no pads of their own.
override export ENGINE_TILE_CLOCK_ROUNDS := 0

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# Each SRAM is counted at no less than its 2.0 mW at 1.0 GHz scaled to the
# grade's clock.
override IR_SRAM_MW := 2.2
