# ---------------------------------------------------------------------------
# Makefile: Snaefell-NFA synthesis, layout and checks
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD  := build

.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
# make builds the 1.0 GHz part. make GRADE=1100 builds the 1.1 GHz grade,
# whose settings in flow/grade-1100.mk take precedence over the ones below
# and in the included makefiles. CLK_PERIOD is clk's period in ps, which
# the constraints of both levels read.
GRADE ?=
export CLK_PERIOD := 1000
ifneq ($(GRADE),)
include flow/grade-$(GRADE).mk
endif
GRADE_SUFFIX   ?=
SIGNOFF_TILE   ?= nfa_tile
SIGNOFF_ENGINE ?= nfa_engine

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MAKE_TRACKS  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

VT_TAG_RVT  := R
VT_TAG_LVT  := L
VT_TAG_SLVT := SL

# $(call cell_lefs,VTS), $(call cell_gds,VTS) and $(call liberty,VTS,CORNER)
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
cell_gds  = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
liberty   = $(sort $(foreach vt,$(1),$(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*))))

# DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin
# of the same function, so every register maps to DFFHQN, which the layout
# swaps for SDFH. The thin x1p and xp cells crowd the pin tracks. Synthesis
# also leaves the scan flops out, as the swap brings them in.
export DONT_USE_CELLS := $(strip DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7* $(GRADE_DONT_USE))
SYNTH_DONT_USE        := $(DONT_USE_CELLS) SDF*

include tools/tools.mk

# Layout pictures of a stage's DEF, drawn by OpenROAD's viewer
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl
include flow/tile/tile.mk

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
TILE       := nfa_tile
TILE_DIR   := $(BUILD)/$(TILE)
TILE_FLOW  := flow/tile
TILE_RTL   := rtl/lib/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC   := constraints/$(TILE).sdc
TILE_LIBS  := $(call liberty,$(TILE_VT),SS)
TILE_LEFS  := $(call cell_lefs,$(TILE_VT))

TILE_NETLIST := $(TILE_DIR)/synth/$(TILE).v
TILE_PLACED  := $(TILE_DIR)/7_detail_place
TILE_FINAL   := $(TILE_DIR)/11_final
TILE_GDS     := $(TILE_DIR)/$(TILE).gds
TILE_CORNERS := SS FF TT
TILE_VIEWS   := $(TILE_DIR)/views/$(TILE).lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/views/$(TILE)_$(corner).lib)

$(TILE_DIR)/%: export TOP       := $(TILE)
$(TILE_DIR)/%: export SDC       := $(abspath $(TILE_SDC))
$(TILE_DIR)/%: export LIB_FILES := $(TILE_LIBS)
$(TILE_DIR)/%: export CELL_LEFS := $(TILE_LEFS)
$(TILE_DIR)/%: export FLOW_DIR  := $(abspath $(TILE_FLOW))
$(TILE_DIR)/%: export NETLIST   := $(abspath $(TILE_NETLIST))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-global-route tile-route tile-final tile-gds \
        tile-ir tile-reports tile-views tile-picture tile-equivalence tile-signoff-early \
        tile-check-floorplan check-floorplan-fails tile-clean ci-flow

tile-synth:        $(TILE_NETLIST)
tile-floorplan:    $(TILE_DIR)/2_floorplan.odb
tile-place:        $(TILE_PLACED).odb
tile-cts:          $(TILE_DIR)/8_cts.odb
tile-global-route: $(TILE_DIR)/9_global_route.odb
tile-route:        $(TILE_DIR)/10_detail_route.odb
tile-final:        $(TILE_FINAL).odb
tile-gds:          $(TILE_GDS)
tile-reports:      $(TILE_DIR)/reports/timing.rpt
tile-views:        $(TILE_VIEWS)
tile-picture:      $(TILE_DIR)/$(TILE).png

# Synthesis
$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/tile/tile.mk $(GRADE_SETTINGS)
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_LIBS),$(TILE_DIR)/synth,)

# A speed grade sets threshold voltages by slack after the clock tree, so
# that the repair on the global routes works with the faster cells. The
# 1.0 GHz part has no such stage.
TILE_GR_IN := $(if $(VT_STAGE),$(TILE_DIR)/8_vt_plan,$(TILE_DIR)/8_cts)

# Layout stages, each from the database of the one before
$(TILE_DIR)/2_floorplan.odb: $(TILE_NETLIST) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/load.tcl $(TILE_FLOW)/checks.tcl flow/tile/tile.mk
	STAGE_OUT=$(abspath $(basename $@)) $(call layout,$(TILE_FLOW)/floorplan.tcl,$(basename $@).log)

$(TILE_DIR)/3_scan_swap.odb:      $(TILE_DIR)/2_floorplan.odb    flow/scan_swap.tcl
$(TILE_DIR)/4_grid.odb:           $(TILE_DIR)/3_scan_swap.odb    $(TILE_FLOW)/grid.tcl
$(TILE_DIR)/5_global_place.odb:   $(TILE_DIR)/4_grid.odb         $(TILE_FLOW)/global_place.tcl
$(TILE_DIR)/6_scan_stitch.odb:    $(TILE_DIR)/5_global_place.odb $(TILE_FLOW)/scan_stitch.tcl flow/spares.tcl
$(TILE_DIR)/7_detail_place.odb:   $(TILE_DIR)/6_scan_stitch.odb  $(TILE_FLOW)/detail_place.tcl
$(TILE_DIR)/8_cts.odb:            $(TILE_DIR)/7_detail_place.odb $(TILE_FLOW)/cts.tcl
$(TILE_DIR)/9_global_route.odb:   $(TILE_GR_IN).odb              $(TILE_FLOW)/global_route.tcl
$(TILE_DIR)/10_detail_route.odb:  $(TILE_DIR)/9_global_route.odb $(TILE_FLOW)/detail_route.tcl
$(TILE_FINAL).odb:                $(TILE_DIR)/10_detail_route.odb $(TILE_FLOW)/finish.tcl

$(TILE_DIR)/8_vt_plan.odb: $(TILE_DIR)/8_cts.odb flow/vt_plan.tcl flow/slvt_twin.tcl
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(basename $@)) VT_SIGNAL_LAYERS=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
	VT_TARGET=$(TILE_VT_TARGET) VT_HOLD_MARGIN=$(HOLD_MARGIN) $(call layout,flow/vt_plan.tcl,$(basename $@).log)

TILE_STAGES := $(addprefix $(TILE_DIR)/,3_scan_swap 4_grid 5_global_place 6_scan_stitch 7_detail_place \
                                        8_cts 9_global_route 10_detail_route 11_final)

$(addsuffix .odb,$(TILE_STAGES)):
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(basename $@)) \
	    $(call layout,$(word 2,$^),$(basename $@).log)

# From the clock tree on, setup and hold are repaired at both corners.
TILE_TWO_CORNERS := $(addsuffix .odb,$(wordlist 6,9,$(TILE_STAGES)))

$(TILE_TWO_CORNERS) $(TILE_DIR)/8_vt_plan.odb: export CORNERS      := SS FF
$(TILE_TWO_CORNERS) $(TILE_DIR)/8_vt_plan.odb: export LIB_FILES_SS := $(TILE_LIBS)
$(TILE_TWO_CORNERS) $(TILE_DIR)/8_vt_plan.odb: export LIB_FILES_FF := $(call liberty,$(TILE_VT),FF)

# Power and IR drop of the globally routed tile at the typical corner,
# before detailed routing is started
TILE_IR := $(TILE_DIR)/ir

tile-ir: $(TILE_IR)/ir_VDD.rpt

$(TILE_IR)/ir_VDD.rpt: $(TILE_DIR)/9_global_route.odb $(TILE_FLOW)/ir.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$(abspath $<) REPORT_DIR=$(abspath $(dir $@)) LIB_FILES="$(call liberty,$(TILE_VT),TT)" \
	    $(call layout,$(TILE_FLOW)/ir.tcl,$(dir $@)ir.log)

# Reports of the placed tile
$(TILE_DIR)/reports/timing.rpt: $(TILE_PLACED).odb $(TILE_FLOW)/report.tcl
	mkdir -p $(dir $@)
	STAGE_IN=$(abspath $<) REPORT_DIR=$(abspath $(dir $@)) \
	    $(call layout,$(TILE_FLOW)/report.tcl,$(dir $@)report.log)

# Abstract and timing views for the top, one session a corner, from
# constraints without the input drivers, which the model would count into
# every arc: $(call tile_view,CORNER,SETTINGS)
define tile_view
	STAGE_IN=$(abspath $(TILE_FINAL).odb) SPEF=$(abspath $(TILE_FINAL).spef) \
	VIEW_DIR=$(abspath $(TILE_DIR)/views) CORNER=$(1) $(2) \
	SDC=$(abspath $(TILE_DIR)/views/$(TILE)_views.sdc) LIB_FILES="$(call liberty,$(TILE_VT),$(1))" \
	    $(call layout,$(TILE_FLOW)/views.tcl,$(TILE_DIR)/views/$(TILE)_$(1).log)
endef

$(TILE_DIR)/views/$(TILE)_views.sdc: $(TILE_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# The slow-corner session also writes the abstract.
$(TILE_DIR)/views/$(TILE).lef: $(TILE_FINAL).odb $(TILE_FLOW)/views.tcl $(TILE_DIR)/views/$(TILE)_views.sdc
	$(call tile_view,SS,ABSTRACT=$(abspath $@))

$(TILE_DIR)/views/$(TILE)_SS.lib: $(TILE_DIR)/views/$(TILE).lef ;

$(TILE_DIR)/views/$(TILE)_%.lib: $(TILE_FINAL).odb $(TILE_FLOW)/views.tcl $(TILE_DIR)/views/$(TILE)_views.sdc
	$(call tile_view,$*,)

# Final layout, the cells kept as instances of the kit's own layouts
$(TILE_GDS): $(TILE_FINAL).odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(TILE_FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(TILE_LEFS)) $(addprefix --gds ,$(call cell_gds,$(TILE_VT))) \
	    --out $@ > $(TILE_DIR)/gds.log 2>&1 || (tail -20 $(TILE_DIR)/gds.log; exit 1)
	tail -1 $(TILE_DIR)/gds.log

# Equivalence of the last netlist of the flow with the RTL
tile-equivalence: $(TILE_PLACED).odb
	$(call equivalence,$(TILE),$(TILE_RTL),$(TILE_PLACED).v,$(TILE_LIBS),$(TILE_DIR)/synth/stages,$(TILE_DIR)/equivalence,$(SCAN_OUT),$(SCAN_ENABLE))

# Floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --def $(TILE_PLACED).def $(addprefix --lef ,$(TILE_LEFS)) \
                  --limits signoff/$(SIGNOFF_TILE).limits.toml --settings flow/tile/tile.mk

tile-check-floorplan: $(TILE_PLACED).odb
	$(CHECK_FLOORPLAN)

# The check must refuse settings that let signals route on the supply layer.
check-floorplan-fails: $(TILE_PLACED).odb
	$(CHECK_FLOORPLAN) --settings tests/cases/tile_signal_on_m7.mk; test $$? -eq 1

# ---------------------------------------------------------------------------
# Stage checks that must refuse a bad input
# ---------------------------------------------------------------------------
# Each runs one stage on a case from tests/cases into $(TILE_FAILS) and
# passes only when the stage stops with the check's own message.
TILE_FAILS := $(TILE_DIR)/fails

# Settings of a case file as assignments for the environment
case_settings = $(shell sed -n 's/^export *\([A-Z_]*\) *:= *\(.*\)$$/\1=\2/p' $(1))

.PHONY: check-constraints-fails check-setup-fails check-macros-fails check-supplies-fails \
        $(addprefix $(TILE_FAILS)/,unmatched unconstrained macro supply)

check-constraints-fails: $(TILE_FAILS)/unmatched
check-setup-fails:       $(TILE_FAILS)/unconstrained
check-macros-fails:      $(TILE_FAILS)/macro
check-supplies-fails:    $(TILE_FAILS)/supply

$(TILE_FAILS)/unmatched: $(TILE_NETLIST)
	mkdir -p $@
	SDC=$(abspath tests/cases/nfa_tile_unmatched.sdc) STAGE_OUT=$(abspath $@/2_floorplan) \
	    $(call layout_fails,$(TILE_FLOW)/floorplan.tcl,$@/2_floorplan.log,constraints: .* warnings)

$(TILE_FAILS)/unconstrained: $(TILE_NETLIST)
	mkdir -p $@
	SDC=$(abspath tests/cases/nfa_tile_unconstrained.sdc) STAGE_OUT=$(abspath $@/2_floorplan) \
	    $(call layout_fails,$(TILE_FLOW)/floorplan.tcl,$@/2_floorplan.log,constraints: .* untimed)

$(TILE_FAILS)/macro: $(TILE_NETLIST)
	mkdir -p $@
	MACRO_PLACEMENT=$(abspath tests/cases/tile_macro_off_grid.tcl) STAGE_OUT=$(abspath $@/2_floorplan) \
	    $(call layout_fails,$(TILE_FLOW)/floorplan.tcl,$@/2_floorplan.log,macros: )

$(TILE_FAILS)/supply: $(TILE_DIR)/3_scan_swap.odb
	mkdir -p $@
	$(call case_settings,tests/cases/tile_ground_renamed.mk) STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $@/4_grid) \
	    $(call layout_fails,$(TILE_FLOW)/grid.tcl,$@/4_grid.log,supplies: )

# Constraints and taps of the placed tile against the sign-off limits
tile-signoff-early: $(TILE_PLACED).odb
	signoff run signoff/$(SIGNOFF_TILE).toml --early $(TILE_PLACED).def

# Picture of the placed tile, supply wires hidden
$(TILE_DIR)/$(TILE).png: $(TILE_PLACED).odb flow/picture.tcl
	DEF_IN=$(TILE_PLACED).def IMAGE_OUT=$@ CELL_LEFS="$(TILE_LEFS)" MACRO_LEFS= \
	PICTURE_HIDE="Nets/Power Nets/Ground" $(PICTURE) > $(TILE_DIR)/picture.log 2>&1

tile-clean:
	rm -rf $(TILE_DIR)

# ---------------------------------------------------------------------------
# Flow checks of continuous integration
# ---------------------------------------------------------------------------
ci-flow: tile-place tile-equivalence tile-check-floorplan check-floorplan-fails \
         check-constraints-fails check-setup-fails check-macros-fails check-supplies-fails

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
include eco/eco.mk
-include flow/engine/engine.mk
include flow/checks.mk
include flow/engine/eco.mk

# ---------------------------------------------------------------------------
# Design descriptions of a speed grade
# ---------------------------------------------------------------------------
# The sign-off reads a grade's design descriptions, made from the 1.0 GHz
# ones: the tile's from its own, the engine's from the patched copy of
# eco/eco.mk, with clk at the grade's period and the bench's clock on
# every run.
ifneq ($(GRADE),)
GRADE_DESIGNS   := $(TILE_DIR)/design.json $(ENGINE_DIR)/design.json
GRADE_PERIOD_NS := $(shell awk 'BEGIN { print $(CLK_PERIOD) / 1000 }')

$(TILE_DIR)/design.json:   designs/$(TILE).json
$(ENGINE_DIR)/design.json: $(HALT_SEEN_DIR)/design.json

$(GRADE_DESIGNS): scripts/grade_design.py flow/grade-$(GRADE).mk
	mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py $(filter %.json,$^) --period-ns $(GRADE_PERIOD_NS) --bench-period-ns $(BENCH_PERIOD_NS) --out $@

# A grade's clock plan is a script of its own, which the clock tree stage
# reads. Its rule comes after the engine's, whose stage script is the
# second prerequisite.
ifneq ($(ENGINE_CLOCK_PLAN),)
$(ENGINE_DIR)/7_cts.odb:          $(ENGINE_FLOW)/clock_$(ENGINE_CLOCK_PLAN).tcl $(ENGINE_FLOW)/clock_balance.tcl
$(ENGINE_DIR)/8_global_route.odb: $(ENGINE_FLOW)/clock_balance.tcl
endif
$(ENGINE_DIR)/7_vt_plan.odb $(ENGINE_DIR)/9_eco.odb: flow/slvt_twin.tcl
endif

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The sign-off command judges each level; every run gets its own folder.
# A release run renews the recorded figures with SIGNOFF_FLAGS=--record.
SIGNOFF       := signoff
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-function ci-early signoff signoff-tile signoff-engine readme-picture

all: tile-gds tile-views engine engine-views

signoff-tile: tile-gds tile-views $(GRADE_DESIGNS)
	$(SIGNOFF) run signoff/$(SIGNOFF_TILE).toml $(SIGNOFF_FLAGS)

signoff-engine: engine signoff-tile $(GRADE_DESIGNS)
	$(SIGNOFF) run signoff/$(SIGNOFF_ENGINE).toml $(SIGNOFF_FLAGS)

# The 1.0 GHz part and the 1.1 GHz grade depend on nothing of each other
# and are signed off side by side under make -j (make -j3 signoff). In each,
# the engine waits for its tile, and the ECO engine for the base engine: an
# engine's sign-off holds up to 10 GB, and three at once ran out of memory
# on a machine of 47 GB (release run R9). The base engine's own checks run
# beside the ECO engine's sign-off, the ECO engine's after it.
.PHONY: signoff-1000 signoff-1100 signoff-grade own-checks-base

signoff: signoff-1000 signoff-1100

signoff-1000: own-checks-base signoff-eco
	$(MAKE) own-checks-eco

own-checks-base: signoff-engine $(CELL_MODELS)
	$(MAKE) own-checks

# The grade's engine is synthesized from the patched copy and its own checks
# simulate with the cell models, which this make builds once for both sides.
signoff-1100: eco-halt-seen $(CELL_MODELS)
	$(MAKE) GRADE=1100 signoff-grade

signoff-grade: signoff-engine
	$(MAKE) own-checks-grade

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function of both levels from the sources, the tile's flow through
# placement with its equivalence and floorplan checks, and the early
# constraint checks of the placed tile and the synthesized top.
ci: ci-function ci-flow ci-early

ci-function: eco-halt-seen
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_$(TILE)
	$(SIGNOFF) run signoff/nfa_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_nfa_engine
	$(SIGNOFF) run signoff/nfa_engine-halt_seen.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_nfa_engine-halt_seen
	$(MAKE) GRADE=1100 ci-function-grade

# The grade's benches, which must all run at the grade's bench clock
.PHONY: ci-function-grade
ci-function-grade: grade-designs check-bench-clock-fails
	$(SIGNOFF) run signoff/nfa_tile-1100.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_nfa_tile-1100
	$(SIGNOFF) run signoff/nfa_engine-1100.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_nfa_engine-1100
	$(PYTHON) scripts/bench_clock.py $(SIGNOFF_OUT)/ci_nfa_tile-1100 $(SIGNOFF_OUT)/ci_nfa_engine-1100 \
	    --period-ns $(BENCH_PERIOD_NS)

ci-early: tile-place tile-views engine-synth
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_PLACED).def --out $(SIGNOFF_OUT)/ci_$(TILE).early
	$(SIGNOFF) run signoff/nfa_engine.toml --early $(ENGINE_NETLIST) --out $(SIGNOFF_OUT)/ci_nfa_engine.early

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------
# The pictures of both routed levels are generated here and committed
# with these rules.
doc/images/nfa_engine.png: $(ENGINE_DIR)/10_final.odb flow/picture.tcl
	mkdir -p $(dir $@)
	DEF_IN=$(ENGINE_DIR)/10_final.def IMAGE_OUT=$(abspath $@) PICTURE_HIDE="Nets/Power Nets/Ground" PICTURE_RESOLUTION=0.6 \
	    $(ENGINE_PICTURE) > $(ENGINE_DIR)/readme_picture.log 2>&1

doc/images/nfa_tile.png: $(TILE_FINAL).odb flow/picture.tcl
	mkdir -p $(dir $@)
	DEF_IN=$(TILE_FINAL).def IMAGE_OUT=$(abspath $@) CELL_LEFS="$(TILE_LEFS)" MACRO_LEFS= \
	PICTURE_HIDE="Nets/Power Nets/Ground" PICTURE_RESOLUTION=0.2 $(PICTURE) > $(TILE_DIR)/readme_picture.log 2>&1

readme-picture: doc/images/nfa_engine.png doc/images/nfa_tile.png

# Short excerpts of a release run's reports, committed under runs/excerpts
# after make signoff and make handoff.
RELEASE_RUN ?= R9

.PHONY: release-excerpts
release-excerpts:
	$(PYTHON) scripts/excerpts.py --run $(RELEASE_RUN) --build $(BUILD) --out runs/excerpts --part 1000 --part 1100

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, abstract, timing models, netlist, parasitics, constraints and pin
# order of each level, and the IR maps of the eight placements, all from
# the final databases after sign-off.
include flow/handoff.mk
