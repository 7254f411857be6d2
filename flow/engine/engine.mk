# ---------------------------------------------------------------------------
# engine.mk: engine top settings by stage and make targets
# ---------------------------------------------------------------------------

ENGINE       := nfa_engine
ENGINE_DIR   := $(BUILD)/$(ENGINE)
ENGINE_FLOW  := flow/engine
ENGINE_RTL   := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ENGINE_SDC   := constraints/$(ENGINE).sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
ENGINE_VT := RVT LVT

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The tile's views come from its own flow. A provisional abstract of the
# same name can stand in for them while the tile is being built.
ENGINE_TILE_LEF    ?= $(TILE_DIR)/views/nfa_tile.lef
ENGINE_TILE_LIB    ?= $(TILE_DIR)/views/nfa_tile_SS.lib
ENGINE_TILE_LIB_FF ?= $(TILE_DIR)/views/nfa_tile_FF.lib
ENGINE_TILE_GDS    ?= $(TILE_DIR)/nfa_tile.gds
ENGINE_SRAM_LEF    := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
ENGINE_SRAM_LIB    := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Widths in um. The west spine holds SRAMs 0 to 3 and the vertical buses,
# the south spine the buses to tiles 4 to 7 and their spine registers.
export ENGINE_SPINE_WIDTH    := 20.0
export ENGINE_SOUTH_SPINE    := 24.0
export ENGINE_TILE_CHANNEL   := 10.0
export ENGINE_CORNER_CHANNEL := 10.0
export ENGINE_EAST_MARGIN    := 10.0
export ENGINE_HALO_X         := 1.5
export ENGINE_HALO_Y         := 1.35
export ENGINE_TAP_CELL       := TAPCELL_ASAP7_75t_R
export ENGINE_TAP_DISTANCE   := 25

# Tile pitches are whole numbers of these layers' tracks.
export ENGINE_PIN_LAYER_VERTICAL   := M5
export ENGINE_PIN_LAYER_HORIZONTAL := M4

# Ports on the south edge stand on M3: the grid's M5 straps cross that edge
# every 5.4 um and would short pins placed on M5 before the grid.
export ENGINE_PORT_LAYER_VERTICAL := M3

# The corner SRAMs stand on an 18 um pitch: each pin edge faces a column of
# 9.64 um for its address mux and hold buffers.
export ENGINE_SRAM_GAP := 9.64

# A tile's spine registers stay in a region this far either side of its pin
# centre and this deep below its south edge, 46 um at most from the centre.
export ENGINE_SPINE_REACH := 36.0
export ENGINE_SPINE_DEPTH := 10.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
export ENGINE_TILE_SUPPLY_LAYER := M7
export ENGINE_BUMP_PITCH        := 40.0

# Centre of the VDD strap of the M9 pair over the west spine, and the step
# to the centre of its VSS strap, which lies under the first bump column's
# pads and 2.2 um clear of their VDD strap, the least at which the grid
# keeps it.
export ENGINE_SPINE_PAIR_X    := 8.2
export ENGINE_SPINE_PAIR_STEP := 4.0

# M5 strap pairs of grid.tcl and channel_straps.tcl (um). The south ports
# keep clear of each pair from the first figure before its offset to the
# second after it, since the pair's via pads at the edge would touch them.
export ENGINE_M5_STRAP_PITCH    := 5.40
export ENGINE_M5_STRAP_OFFSET   := 0.300
export ENGINE_M5_STRAP_WIDTH    := 0.120
export ENGINE_M5_STRAP_SPACING  := 0.072
export ENGINE_M5_STRAP_KEEP_OUT := 0.3 0.6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export ENGINE_MIN_ROUTING_LAYER := M2
export ENGINE_MAX_ROUTING_LAYER := M7
export ENGINE_PLACE_DENSITY     := 0.60
export ENGINE_PLACE_SEED        := 1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
export ENGINE_SCAN_MAX_LENGTH := 2300

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The tree builder keeps about 50 ps of its skew limit back for what
# legalizing and routing add. With a limit of 30 ps nothing was left to
# balance with, and the tree came out 50 ps later and 15 ps wider than with
# 62 ps, the limit that leaves it room.
#
# Clock wires stay on M5 to M7, the layers by which the tree's estimate
# prices them. From M4 up, the routed register tree came out some 35 ps
# later than built, and hold repair then took 1,600 buffers. Margins are in
# ps. Setup keeps 30 ps in hand: without it, one grid change moved an SRAM
# read net onto a slow route and lost 70 ps from global route to extraction.
export ENGINE_MIN_CLOCK_LAYER    := M5
export ENGINE_CLOCK_WIRE_LAYER   := M5
export ENGINE_CLOCK_ROOT_BUFFER  := BUFx24_ASAP7_75t_L
export ENGINE_CLOCK_BUFFERS      := BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export ENGINE_CLOCK_MAX_SKEW     := 62
export ENGINE_SRAM_CLOCK_BUFFER  := BUFx4f_ASAP7_75t_L
export ENGINE_SETUP_MARGIN       := 30
export ENGINE_HOLD_MARGIN        := 15

# Hold repair alone may use the kit's delay cells, which give two to three
# times the delay of BUFx2 in one cell. Elsewhere the thin cells stay
# barred.
export ENGINE_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Leaf clusters of 40 registers, against the builder's own smaller ones,
# keep the registers of the spines and the corner within 30 ps of each
# other.
export ENGINE_CLOCK_CLUSTER_SIZE := 40

# After the tree is built, a gate or leaf whose registers arrive later than
# the registers' mean by more than the tolerance (ps) takes its clock from
# one level higher, a tile whose registers do loses its pin's own buffer,
# and a leaf that arrives as much earlier gets a small pad buffer at its
# input, a round at a time.
export ENGINE_LATE_TOLERANCE := 15
export ENGINE_LATE_ROUNDS    := 4
export ENGINE_EARLY_PAD      := BUFx4f_ASAP7_75t_L

# A tile clock pin that lies ahead of the registers by more than the tile's
# own insertion delay and this tolerance (ps) gets a pad buffer after global
# routing, a round at a time.
export ENGINE_TILE_CLOCK_PAD       := BUFx12f_ASAP7_75t_L
export ENGINE_TILE_CLOCK_TOLERANCE := 8
export ENGINE_TILE_CLOCK_ROUNDS    := 6

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export ENGINE_ROUTING_ADJUSTMENT := 0.15
export ENGINE_FILL_CELLS         := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Percent of the slew and capacitance limits kept in hand by the repair on
# global routes, for the difference to extraction.
export ENGINE_SLEW_MARGIN := 20
export ENGINE_CAP_MARGIN  := 20

# Hold margin (ps) of the ECO on the routed layout. The sign-off's
# extraction read one shift hop 9 ps shorter than the flow's own.
export ENGINE_ECO_HOLD_MARGIN := 15

# ---------------------------------------------------------------------------
# Every stage
# ---------------------------------------------------------------------------
export ENGINE_THREADS := 8

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
ENGINE_LIBS    := $(call liberty,$(ENGINE_VT),SS)
ENGINE_LEFS    := $(call cell_lefs,$(ENGINE_VT))
ENGINE_NETLIST := $(ENGINE_DIR)/synth/$(ENGINE).v
ENGINE_GDS     := $(ENGINE_DIR)/$(ENGINE).gds
ENGINE_LOAD    := $(ENGINE_FLOW)/load.tcl $(ENGINE_FLOW)/notch.tcl flow/rc.tcl $(ENGINE_SDC) $(ENGINE_FLOW)/engine.mk \
                  $(GRADE_SETTINGS)

$(ENGINE_DIR)/%: export NETLIST    := $(abspath $(ENGINE_NETLIST))
$(ENGINE_DIR)/%: export SDC        := $(abspath $(ENGINE_SDC))
$(ENGINE_DIR)/%: export LIB_FILES  := $(ENGINE_LIBS)
$(ENGINE_DIR)/%: export CELL_LEFS  := $(ENGINE_LEFS)
$(ENGINE_DIR)/%: export MACRO_LEFS := $(ENGINE_SRAM_LEF) $(abspath $(ENGINE_TILE_LEF))
$(ENGINE_DIR)/%: export MACRO_LIBS := $(ENGINE_SRAM_LIB) $(abspath $(ENGINE_TILE_LIB))
$(ENGINE_DIR)/%: export FLOW_DIR   := $(abspath $(ENGINE_FLOW))
$(ENGINE_DIR)/%: export SCAN_ENABLE := scan_en

.PHONY: engine engine-synth engine-floorplan engine-pins engine-grid engine-place engine-cts engine-global-route \
        engine-route engine-final engine-gds engine-picture engine-bumps engine-clean

engine:              engine-gds engine-picture
engine-synth:        $(ENGINE_NETLIST)
engine-floorplan:    $(ENGINE_DIR)/1_floorplan.odb
engine-grid:         $(ENGINE_DIR)/3_grid.odb
engine-place:        $(ENGINE_DIR)/6_detail_place.odb
engine-cts:          $(ENGINE_DIR)/7_cts.odb
engine-global-route: $(ENGINE_DIR)/8_global_route.odb
engine-route:        $(ENGINE_DIR)/9_detail_route.odb
engine-final:        $(ENGINE_DIR)/10_final.odb
engine-gds:          $(ENGINE_GDS)

# Synthesis, the tile a black box with its Liberty timing
$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(ENGINE_TILE_LIB) $(ENGINE_FLOW)/engine.mk
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_LIBS) $(ENGINE_SRAM_LIB) $(abspath $(ENGINE_TILE_LIB)),$(ENGINE_DIR)/synth,)

# A speed grade sets threshold voltages by slack after the clock tree. The
# 1.0 GHz part has no such stage.
ENGINE_GR_IN := $(if $(VT_STAGE),$(ENGINE_DIR)/7_vt_plan,$(ENGINE_DIR)/7_cts)

# Layout stages, each from the database of the one before
$(ENGINE_DIR)/1_floorplan.odb: $(ENGINE_NETLIST) $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_LOAD) $(ENGINE_TILE_LEF) $(ENGINE_PIN_LIST)
	unset STAGE_IN; STAGE_OUT=$(abspath $(basename $@)) $(call layout,$(ENGINE_FLOW)/floorplan.tcl,$(basename $@).log)

$(ENGINE_DIR)/2_scan_swap.odb:    $(ENGINE_DIR)/1_floorplan.odb    flow/scan_swap.tcl              $(ENGINE_LOAD)
$(ENGINE_DIR)/3_grid.odb:         $(ENGINE_DIR)/2_scan_swap.odb    $(ENGINE_FLOW)/grid.tcl         $(ENGINE_LOAD)
$(ENGINE_DIR)/4_global_place.odb: $(ENGINE_DIR)/3_grid.odb         $(ENGINE_FLOW)/global_place.tcl $(ENGINE_LOAD)
$(ENGINE_DIR)/5_scan_stitch.odb:  $(ENGINE_DIR)/4_global_place.odb $(ENGINE_FLOW)/scan_stitch.tcl  $(ENGINE_LOAD) flow/spares.tcl
$(ENGINE_DIR)/6_detail_place.odb: $(ENGINE_DIR)/5_scan_stitch.odb  $(ENGINE_FLOW)/detail_place.tcl $(ENGINE_LOAD)

$(ENGINE_DIR)/7_cts.odb:          $(ENGINE_DIR)/6_detail_place.odb $(ENGINE_FLOW)/cts.tcl          $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl
$(ENGINE_DIR)/8_global_route.odb: $(ENGINE_GR_IN).odb               $(ENGINE_FLOW)/global_route.tcl $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl $(ENGINE_FLOW)/channel_straps.tcl
$(ENGINE_DIR)/9_detail_route.odb: $(ENGINE_DIR)/8_global_route.odb $(ENGINE_FLOW)/detail_route.tcl $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl
$(ENGINE_DIR)/9_eco.odb:          $(ENGINE_DIR)/9_detail_route.odb $(ENGINE_FLOW)/eco_hold.tcl     $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl
$(ENGINE_DIR)/10_final.odb:       $(ENGINE_DIR)/9_eco.odb          $(ENGINE_FLOW)/final.tcl        $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl

$(ENGINE_DIR)/7_vt_plan.odb: $(ENGINE_DIR)/7_cts.odb flow/vt_plan.tcl $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(basename $@)) \
	VT_SIGNAL_LAYERS=$(ENGINE_MIN_ROUTING_LAYER)-$(ENGINE_MAX_ROUTING_LAYER) VT_TARGET=$(ENGINE_VT_TARGET) \
	VT_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) VT_HOLD_CELLS="$(ENGINE_HOLD_CELLS)" VT_CLOCK_GATES=$(ENGINE_VT_CLOCK_GATES) \
	    $(call layout,flow/vt_plan.tcl,$(basename $@).log)

ENGINE_STAGES := $(addprefix $(ENGINE_DIR)/,2_scan_swap 3_grid 4_global_place 5_scan_stitch 6_detail_place 7_cts \
                                            8_global_route 9_detail_route 9_eco 10_final)

$(addsuffix .odb,$(ENGINE_STAGES)):
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(basename $@)) \
	    $(call layout,$(word 2,$^),$(basename $@).log)

# From the clock tree on, setup and hold are repaired at both corners, each
# with its own views of the cells, the tile and the SRAM. The SRAM has one
# view only, derated in the constraints.
ENGINE_TWO_CORNERS := $(addprefix $(ENGINE_DIR)/,7_cts.odb 7_vt_plan.odb 8_global_route.odb 9_detail_route.odb 9_eco.odb 10_final.odb)

# $(call engine_two_corners,TARGETS) gives the targets both corners. The
# settings are private: the tile's own rules, which these stages may call
# on through its views, must not see the corners.
define engine_two_corners
$(1): private export CORNERS      := SS FF
$(1): private export LIB_FILES_SS := $(ENGINE_LIBS) $(ENGINE_SRAM_LIB) $(abspath $(ENGINE_TILE_LIB))
$(1): private export LIB_FILES_FF := $(call liberty,$(ENGINE_VT),FF) $(ENGINE_SRAM_LIB) $(abspath $(ENGINE_TILE_LIB_FF))
$(1): private export TILE_LIB_SS  := $(abspath $(ENGINE_TILE_LIB))
$(1): private export TILE_LIB_FF  := $(abspath $(ENGINE_TILE_LIB_FF))
endef
$(eval $(call engine_two_corners,$(ENGINE_TWO_CORNERS)))

# The clock tree is the first stage that reads the tile's fast view.
$(ENGINE_DIR)/7_cts.odb: $(ENGINE_TILE_LIB_FF)

# Hold cells by path class and mode, each against its path's slack with
# every hold cell taken out again
.PHONY: engine-hold-classes
engine-hold-classes: $(ENGINE_DIR)/hold_classes.rpt

$(ENGINE_DIR)/hold_classes.rpt: $(ENGINE_DIR)/8_global_route.odb scripts/hold_classes.tcl $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl
	STAGE_IN=$(abspath $<) HOLD_OUT=$(abspath $(basename $@)) HOLD_ESTIMATE=global_routing \
	    $(call layout,scripts/hold_classes.tcl,$(basename $@).log)

$(eval $(call engine_two_corners,$(ENGINE_DIR)/hold_classes.rpt))

# Final layout, the cells and tiles kept as instances of their own layouts.
# The kit has no layout of the SRAM, which stays an empty cell.
$(ENGINE_GDS): $(ENGINE_DIR)/10_final.odb flow/gds.py $(ENGINE_TILE_GDS)
	$(PYTHON) flow/gds.py --def $(ENGINE_DIR)/10_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(ENGINE_LEFS) $(ENGINE_SRAM_LEF) $(abspath $(ENGINE_TILE_LEF))) \
	    $(addprefix --gds ,$(call cell_gds,$(ENGINE_VT)) $(abspath $(ENGINE_TILE_GDS))) --abstract 'fakeram7_*' \
	    --out $@ > $(ENGINE_DIR)/gds.log 2>&1 || (tail -20 $(ENGINE_DIR)/gds.log; exit 1)
	tail -1 $(ENGINE_DIR)/gds.log

# Bump feed points for the IR sign-off. They follow the outline, so the
# committed list is written anew from the floorplan and a changed outline
# shows in its diff.
engine-bumps: $(ENGINE_DIR)/1_floorplan.odb $(ENGINE_FLOW)/bumps.tcl $(ENGINE_FLOW)/notch.tcl
	STAGE_IN=$(abspath $<) BUMPS_OUT=$(abspath $(ENGINE_FLOW)/bumps.toml) \
	    $(call layout,$(ENGINE_FLOW)/bumps.tcl,$(ENGINE_DIR)/bumps.log)

# Pin shapes of the 1.0 GHz floorplan, from which the grade places its pins.
# The committed list is written anew from that floorplan.
engine-pins: $(ENGINE_DIR)/1_floorplan.odb $(ENGINE_FLOW)/pin_list.tcl
	$(if $(GRADE),$(error engine-pins lists the 1.0 GHz floorplan: run it without GRADE))
	STAGE_IN=$(abspath $<) PINS_OUT=$(abspath $(ENGINE_FLOW)/pins.txt) \
	    $(call layout,$(ENGINE_FLOW)/pin_list.tcl,$(ENGINE_DIR)/pins.log)

# A pin list that lacks a port must stop the floorplan.
.PHONY: check-pin-list-fails $(ENGINE_DIR)/fails/pins
check-pin-list-fails: $(ENGINE_DIR)/fails/pins

$(ENGINE_DIR)/fails/pins: $(ENGINE_NETLIST) $(ENGINE_TILE_LEF)
	mkdir -p $@
	sed -f tests/cases/pin_list_missing.sed $(ENGINE_FLOW)/pins.txt > $@/pins.txt
	! cmp -s $(ENGINE_FLOW)/pins.txt $@/pins.txt
	unset STAGE_IN; ENGINE_PIN_LIST=$(abspath $@/pins.txt) STAGE_OUT=$(abspath $@/1_floorplan) \
	    $(call layout_fails,$(ENGINE_FLOW)/floorplan.tcl,$@/1_floorplan.log,floorplan: port s_axis_tvalid is not in the pin list)

# Pictures: the placement without supply wires, the grid with M8 and M9 only
engine-picture: $(ENGINE_DIR)/6_detail_place.png $(ENGINE_DIR)/3_grid.png

ENGINE_PICTURE = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(ENGINE_LEFS)" \
                 MACRO_LEFS="$(ENGINE_SRAM_LEF) $(abspath $(ENGINE_TILE_LEF))" $(PICTURE)

$(ENGINE_DIR)/6_detail_place.png: $(ENGINE_DIR)/6_detail_place.odb flow/picture.tcl
	DEF_IN=$(ENGINE_DIR)/6_detail_place.def IMAGE_OUT=$@ PICTURE_HIDE="Nets/Power Nets/Ground" \
	    $(ENGINE_PICTURE) > $(ENGINE_DIR)/6_detail_place.picture.log 2>&1

$(ENGINE_DIR)/3_grid.png: $(ENGINE_DIR)/3_grid.odb flow/picture.tcl
	DEF_IN=$(ENGINE_DIR)/3_grid.def IMAGE_OUT=$@ \
	    PICTURE_HIDE="Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7" \
	    $(ENGINE_PICTURE) > $(ENGINE_DIR)/3_grid.picture.log 2>&1

engine-clean:
	rm -rf $(ENGINE_DIR)/synth $(ENGINE_DIR)/[0-9]_* $(ENGINE_DIR)/[0-9][0-9]_* $(ENGINE_DIR)/*.log $(ENGINE_DIR)/*.png $(ENGINE_DIR)/*.gds

# ---------------------------------------------------------------------------
# Views for chip integration
# ---------------------------------------------------------------------------
# One session a corner, from constraints without the input drivers, which
# the model would count into every arc: $(call engine_view,CORNER,SETTINGS)
ENGINE_VIEWS := $(ENGINE_DIR)/views/$(ENGINE).lef $(foreach corner,SS TT FF,$(ENGINE_DIR)/views/$(ENGINE)_$(corner).lib)

define engine_view
	STAGE_IN=$(abspath $(ENGINE_DIR)/10_final.odb) SPEF=$(abspath $(ENGINE_DIR)/10_final.spef) \
	VIEW_DIR=$(abspath $(ENGINE_DIR)/views) CORNER=$(1) $(2) \
	SDC=$(abspath $(ENGINE_DIR)/views/$(ENGINE)_views.sdc) LIB_FILES="$(call liberty,$(ENGINE_VT),$(1))" \
	MACRO_LIBS="$(ENGINE_SRAM_LIB) $(abspath $(TILE_DIR)/views/nfa_tile_$(1).lib)" \
	    $(call layout,$(ENGINE_FLOW)/views.tcl,$(ENGINE_DIR)/views/$(ENGINE)_$(1).log)
endef

$(ENGINE_DIR)/views/$(ENGINE)_views.sdc: $(ENGINE_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(ENGINE_DIR)/views/$(ENGINE).lef: $(ENGINE_DIR)/10_final.odb $(ENGINE_FLOW)/views.tcl $(ENGINE_DIR)/views/$(ENGINE)_views.sdc
	$(call engine_view,SS,ABSTRACT=$(abspath $@))

$(ENGINE_DIR)/views/$(ENGINE)_SS.lib: $(ENGINE_DIR)/views/$(ENGINE).lef ;

$(ENGINE_DIR)/views/$(ENGINE)_%.lib: $(ENGINE_DIR)/10_final.odb $(ENGINE_FLOW)/views.tcl $(ENGINE_DIR)/views/$(ENGINE)_views.sdc
	$(call engine_view,$*,)

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)
