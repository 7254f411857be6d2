# ---------------------------------------------------------------------------
# checks.mk: own checks of the final layouts of both levels
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Each level is read as sign-off exported it, so that its netlist, layout
# and parasitics come from one database.
SIGNED_TILE     = $(BUILD)/signoff/$(SIGNOFF_TILE)
SIGNED_ENGINE   = $(BUILD)/signoff/$(SIGNOFF_ENGINE)
TILE_SIGNED_V   = $(SIGNED_TILE)/layout/final.v
ENGINE_SIGNED_V = $(SIGNED_ENGINE)/layout/final.v

CHECK_VTS      := RVT LVT SLVT

# Reports of the own checks; a speed grade has a folder of its own.
OWN_CHECKS_DIR ?= $(BUILD)
CHECK_LEFS      = $(call cell_lefs,$(CHECK_VTS))
CHECK_RTL       = $(sort $(TILE_RTL) $(ENGINE_RTL))
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
KIT_GATE_MODELS = $(KIT_CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The SRAM model of the testbench and the packages it imports
SRAM_MODEL := model/nfa_model.sv tb/nfa_tb_pkg.sv tb/models/fakeram7_256x32.sv

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so run-time copies with the other names stand in for them.
CELL_MODEL_DIR := $(BUILD)/cell_models
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7_L.v $(CELL_MODEL_DIR)/asap7_SL.v
GATE_MODELS     = $(KIT_GATE_MODELS) $(CELL_MODELS)

$(CELL_MODEL_DIR)/asap7_%.v: $(KIT_GATE_MODELS)
	mkdir -p $(dir $@)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(call file_list,FILE,SOURCES) writes one source a line.
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)

# $(call require,FILES) stops on the first input that is not there.
require = for file in $(1); do test -e $$file || { echo "missing file $$file"; exit 1; }; done

# The simulator and its options come from tools/tools.mk.
sim_required = $(if $(value simulate),,$(error tools/tools.mk defines no simulate))

# $(call expect_failure,LOG,PATTERN) follows a command that must have failed,
# and passes only when its log holds the check's own message.
expect_failure = test $$? -ne 0 && grep -E '$(2)' $(1)

.PHONY: own-checks own-checks-fail check-flat-timing check-ir-maps check-targets check-scan check-xcheck \
        check-read-window check-read-window-bench-fails check-flat-timing-fails check-flat-margin-fails check-ir-maps-fails check-targets-fails \
        check-scan-fails check-xcheck-fails check-read-window-fails scan-tile scan-engine xcheck-rtl xcheck-netlist

own-checks:      check-flat-timing check-ir-maps check-targets check-scan check-xcheck check-read-window
own-checks-fail: check-flat-timing-fails check-flat-margin-fails check-ir-maps-fails check-targets-fails check-scan-fails \
                 check-xcheck-fails check-read-window-fails check-read-window-bench-fails

# The targets read the skew from the flat timing reports, so these run in
# order.
.NOTPARALLEL: own-checks own-checks-fail

# ---------------------------------------------------------------------------
# Flat timing of the engine with its eight tiles
# ---------------------------------------------------------------------------
FLAT_DIR       := $(OWN_CHECKS_DIR)/flat
FLAT_SKEW_PS   := 100
FLAT_SDC_func  := constraints/nfa_engine.sdc
FLAT_SDC_shift := constraints/nfa_engine_shift.sdc
FLAT_RUNS      := func-SS func-FF shift-SS shift-FF

# Every read-data endpoint keeps a setup margin at SS, since a metal-only ECO
# adds a gate into one of them.
FLAT_MARGIN_PINS_func-SS := u_registers.response_rdata*/D
FLAT_MARGIN_PS           := 60

# $(call flat_settings,MODE,CORNER,SDC,STEM) sets up one session.
flat_settings = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(abspath $(3)) FLAT_REPORT=$(abspath $(4)).rpt \
    FLAT_LIBS="$(call liberty,$(CHECK_VTS),$(2)) $(ENGINE_SRAM_LIB)" \
    FLAT_TOP=nfa_engine FLAT_BLOCK=nfa_tile FLAT_BLOCK_COUNT=8 FLAT_MACROS=fakeram7_256x32 FLAT_SKEW_LIMIT=$(FLAT_SKEW_PS) \
    FLAT_MARGIN_PINS="$(FLAT_MARGIN_PINS_$(1)-$(2))" FLAT_MARGIN_PS=$(FLAT_MARGIN_PS) \
    FLAT_TOP_NETLIST=$(abspath $(ENGINE_SIGNED_V)) FLAT_TOP_SPEF=$(abspath $(SIGNED_ENGINE))/parasitics/$(2).spef \
    FLAT_BLOCK_NETLIST=$(abspath $(TILE_SIGNED_V)) FLAT_BLOCK_SPEF=$(abspath $(SIGNED_TILE))/parasitics/$(2).spef

# $(call flat_timing,MODE,CORNER,SDC,STEM)
define flat_timing
	mkdir -p $(dir $(4)) && rm -f $(4).rpt
	$(call flat_settings,$(1),$(2),$(3),$(4)) $(call layout,scripts/flat_timing.tcl,$(4).log)
	grep '^flat:' $(4).log
endef

check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_SDC_$(word 1,$(subst -, ,$*))),$(FLAT_DIR)/$*)

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))

# A tile whose clock arrives late must break the skew target.
FLAT_LATE := $(FLAT_DIR)/fails/func-SS

check-flat-timing-fails:
	mkdir -p $(dir $(FLAT_LATE))
	$(call flat_settings,func,SS,tests/cases/nfa_engine_tile_clock_late.sdc,$(FLAT_LATE)) \
	    $(call layout_fails,scripts/flat_timing.tcl,$(FLAT_LATE).log,clk (setup|hold) skew [0-9.]+ ps over)

# A margin that no read-data endpoint can keep must fail.
FLAT_SHORT := $(FLAT_DIR)/fails/margin-SS

check-flat-margin-fails:
	mkdir -p $(dir $(FLAT_SHORT))
	$(call flat_settings,func,SS,$(FLAT_SDC_func),$(FLAT_SHORT)) FLAT_MARGIN_PS=2000 \
	    $(call layout_fails,scripts/flat_timing.tcl,$(FLAT_SHORT).log,setup margin [-0-9.]+ ps under 2000 ps)

# ---------------------------------------------------------------------------
# IR maps of the eight placements
# ---------------------------------------------------------------------------
# The engine's drop and power can come from a run of their own, so the
# engine folder and its layout are set apart from SIGNED_ENGINE.
IR_DIR        := $(OWN_CHECKS_DIR)/ir
IR_ENGINE      = $(SIGNED_ENGINE)
IR_TILE        = $(SIGNED_TILE)
IR_ENGINE_DEF  = $(IR_ENGINE)/layout/final.def
IR_TILE_DEF    = $(IR_TILE)/layout/final.def
IR_LIMIT_PCT  := 2.4
IR_SRAM_MW    ?= 2.0
IR_MAP         = $(PYTHON) scripts/ir_map.py --top $(IR_ENGINE) --tile $(IR_TILE) \
                 --top-def $(IR_ENGINE_DEF) --tile-def $(IR_TILE_DEF) \
                 --limit-pct $(IR_LIMIT_PCT) --sram-mw $(IR_SRAM_MW)

check-ir-maps:
	mkdir -p $(IR_DIR)
	$(IR_MAP) --out $(IR_DIR) | tee $(IR_DIR)/check.log; exit $${PIPESTATUS[0]}

# An SRAM counted below its 2.0 mW must fail.
check-ir-maps-fails:
	mkdir -p $(IR_DIR)
	$(IR_MAP) --out $(IR_DIR)/fails --power tests/cases/sram_power_low.tsv > $(IR_DIR)/fails.log 2>&1; \
	    $(call expect_failure,$(IR_DIR)/fails.log,^FAIL  sram power .* below $(IR_SRAM_MW) mW)

# ---------------------------------------------------------------------------
# Own targets: threshold voltages, outline, channels, layers and skew
# ---------------------------------------------------------------------------
TARGETS_DIR := $(OWN_CHECKS_DIR)/targets
OWN_TARGETS  = $(PYTHON) scripts/own_targets.py --tile-synth $(TILE_NETLIST) \
               --tile-def $(SIGNED_TILE)/layout/final.def --engine-netlist $(ENGINE_SIGNED_V) \
               --engine-def $(SIGNED_ENGINE)/layout/final.def $(addprefix --lef ,$(CHECK_LEFS)) --flat $(FLAT_DIR)

check-targets:
	mkdir -p $(TARGETS_DIR)
	$(OWN_TARGETS) --tile-netlist $(TILE_SIGNED_V) | tee $(TARGETS_DIR)/targets.txt; exit $${PIPESTATUS[0]}

# A tile netlist with half its cells on SLVT must fail.
check-targets-fails:
	mkdir -p $(TARGETS_DIR)
	$(OWN_TARGETS) --tile-netlist tests/cases/tile_slvt_heavy.v > $(TARGETS_DIR)/fails.log 2>&1; \
	    $(call expect_failure,$(TARGETS_DIR)/fails.log,^FAIL  slvt tile )

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
SCAN_DIR       := $(OWN_CHECKS_DIR)/scan
SCAN_MAX_FLOPS := 2300

# $(call scan_chains,DIR,TOP,CHAINS,NETLISTS) traces the chains into the
# testbench's table.
define scan_chains
	mkdir -p $(1)
	$(PYTHON) scripts/scan_chains.py $(addprefix --netlist ,$(4)) --top $(2) --chains $(3) \
	    --max-length $(SCAN_MAX_FLOPS) --package $(1)/scan_chains_pkg.sv $(5)
endef

# $(call scan_shift,DIR,NETLISTS,DUT) runs the shift testbench.
define scan_shift
	$(sim_required)
	$(call file_list,$(1)/files.f,$(GATE_MODELS) $(2) $(1)/scan_chains_pkg.sv $(3) tests/scan/scan_shift_tb.sv)
	$(call simulate,$(1)/files.f,scan_shift_tb,$(SIM_GATE_FLAGS)) > $(1)/shift.log 2>&1; status=$$?; \
	    grep -E '^scan:|SCAN' $(1)/shift.log; test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/shift.log
endef

check-scan: scan-tile scan-engine

scan-tile: $(GATE_MODELS)
	$(call require,$(TILE_SIGNED_V))
	$(call scan_chains,$(SCAN_DIR)/tile,nfa_tile,4,$(TILE_SIGNED_V))
	$(call scan_shift,$(SCAN_DIR)/tile,$(TILE_SIGNED_V),tests/scan/tile_scan_dut.sv)

scan-engine: $(GATE_MODELS)
	$(call require,$(TILE_SIGNED_V) $(ENGINE_SIGNED_V))
	$(call scan_chains,$(SCAN_DIR)/engine,nfa_engine,20,$(TILE_SIGNED_V) $(ENGINE_SIGNED_V))
	$(call scan_shift,$(SCAN_DIR)/engine,$(TILE_SIGNED_V) $(ENGINE_SIGNED_V) $(SRAM_MODEL),tests/scan/engine_scan_dut.sv)

# The tile with one scan input opened, checked against the chains of the
# real netlist, must fail.
check-scan-fails: $(GATE_MODELS)
	$(call require,$(TILE_SIGNED_V))
	$(call scan_chains,$(SCAN_DIR)/cut,nfa_tile,4,$(TILE_SIGNED_V),--cut $(SCAN_DIR)/cut/nfa_tile_cut.v)
	$(call scan_shift,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/nfa_tile_cut.v,tests/scan/tile_scan_dut.sv); \
	    $(call expect_failure,$(SCAN_DIR)/cut/shift.log,SCAN FAIL [0-9]+ of)

# ---------------------------------------------------------------------------
# Control outputs known after reset
# ---------------------------------------------------------------------------
XCHECK_DIR := $(OWN_CHECKS_DIR)/xcheck

# $(call xcheck,DIR,SOURCES,FLAGS,ARGUMENTS) takes more arguments for the
# simulator from the file ARGUMENTS.
define xcheck
	$(sim_required)
	$(call file_list,$(1)/files.f,$(2) $(SRAM_MODEL) tests/xcheck/xcheck_tb.sv)$(if $(4), && cat $(4) >> $(1)/files.f)
	$(call simulate,$(1)/files.f,xcheck_tb,$(3)) > $(1)/xcheck.log 2>&1; status=$$?; \
	    grep -E '^xcheck:|XCHECK' $(1)/xcheck.log; test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/xcheck.log
endef

check-xcheck: xcheck-rtl xcheck-netlist

# The RTL's clock gate wrapper holds a kit cell.
xcheck-rtl:
	$(call xcheck,$(XCHECK_DIR)/rtl,$(KIT_CELL_MODELS) $(CHECK_RTL),)

xcheck-netlist: $(GATE_MODELS)
	$(call require,$(TILE_SIGNED_V) $(ENGINE_SIGNED_V))
	$(call xcheck,$(XCHECK_DIR)/netlist,$(GATE_MODELS) $(TILE_SIGNED_V) $(ENGINE_SIGNED_V),$(SIM_GATE_FLAGS))

# Without a reset pulse the control outputs stay unknown, which must fail.
check-xcheck-fails:
	$(call xcheck,$(XCHECK_DIR)/fails,$(KIT_CELL_MODELS) $(CHECK_RTL),,tests/cases/xcheck_no_reset.f); \
	    $(call expect_failure,$(XCHECK_DIR)/fails/xcheck.log,XCHECK FAIL [0-9]+ of)

# ---------------------------------------------------------------------------
# Read window of class and tile reads
# ---------------------------------------------------------------------------
# The constraints give the paths from the class registers and the tiles'
# read registers to the register block's response two cycles. The engine
# testbench runs with a monitor bound into the register block that fails a
# capture whose data changed at the edge before it. These are the runs that
# read class and tile words, named as the sign-off names them.
READ_WINDOW_DIR  := $(OWN_CHECKS_DIR)/read_window
READ_WINDOW_RUNS := test=directed test=random,seed=1 test=random,seed=2 test=many_accepts test=apb \
                    test=core_reset test=apb_reset test=both_resets test=bist,sram_fault=5
READ_WINDOW_TB   := $(SRAM_MODEL) tb/nfa_engine_tb.sv tb/read_window_check.sv

# $(call read_window,DIR,SOURCES,RUNS) runs each run into its own log and
# fails if any run fails, its testbench reports no pass or any failure (the
# simulator exits 0 after a testbench failure), or its monitor does not pass.
define read_window
	$(sim_required)
	$(call file_list,$(1)/files.f,$(KIT_CELL_MODELS) $(2) $(READ_WINDOW_TB))
	failed=0; \
	for run in $(3); do \
	    $(call simulate,$(1)/files.f,nfa_engine_tb,$$(echo +$$run | sed 's/,/ +/g')) > $(1)/$$run.log 2>&1; status=$$?; \
	    echo "$$run: $$(grep -E '^(READ WINDOW|BENCH) ' $(1)/$$run.log | tr '\n' ' ')"; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/$$run.log && ! grep -q '^BENCH FAIL' $(1)/$$run.log \
	        && grep -q '^READ WINDOW PASS' $(1)/$$run.log || failed=1; \
	done; \
	test $$failed -eq 0
endef

check-read-window:
	$(call read_window,$(READ_WINDOW_DIR),$(CHECK_RTL),$(READ_WINDOW_RUNS))

# Reads captured one cycle early, with the register block's wait started
# one count lower, must fail in the monitor.
READ_WINDOW_CASE  := tests/cases/read_window_short_wait.sed
READ_WINDOW_FAILS := $(READ_WINDOW_DIR)/fails

# A testbench that fails every event while the monitor passes must fail too.
READ_WINDOW_BENCH_CASE := tests/cases/read_window_bench_fail.sed

check-read-window-bench-fails: READ_WINDOW_TB = $(SRAM_MODEL) $(READ_WINDOW_FAILS)/bench/nfa_engine_tb.sv tb/read_window_check.sv
check-read-window-bench-fails:
	mkdir -p $(READ_WINDOW_FAILS)/bench
	sed -f $(READ_WINDOW_BENCH_CASE) tb/nfa_engine_tb.sv > $(READ_WINDOW_FAILS)/bench/nfa_engine_tb.sv
	! cmp -s tb/nfa_engine_tb.sv $(READ_WINDOW_FAILS)/bench/nfa_engine_tb.sv
	$(call read_window,$(READ_WINDOW_FAILS)/bench,$(CHECK_RTL),test=directed); \
	    $(call expect_failure,$(READ_WINDOW_FAILS)/bench/test=directed.log,^READ WINDOW PASS) \
	    && grep -E '^BENCH FAIL: [0-9]+ errors' $(READ_WINDOW_FAILS)/bench/test=directed.log

check-read-window-fails:
	mkdir -p $(READ_WINDOW_FAILS)
	sed -f $(READ_WINDOW_CASE) rtl/top/core_registers.sv > $(READ_WINDOW_FAILS)/core_registers.sv
	! cmp -s rtl/top/core_registers.sv $(READ_WINDOW_FAILS)/core_registers.sv
	$(call read_window,$(READ_WINDOW_FAILS),$(filter-out rtl/top/core_registers.sv,$(CHECK_RTL)) \
	    $(READ_WINDOW_FAILS)/core_registers.sv,test=directed); \
	    $(call expect_failure,$(READ_WINDOW_FAILS)/test=directed.log,^READ WINDOW FAIL [0-9]+ of)

# ---------------------------------------------------------------------------
# Own checks of a speed grade
# ---------------------------------------------------------------------------
# Under GRADE the checks above read the grade's signed-off levels and write
# into the grade's folder. The read window and the control outputs of the
# RTL run on the patched sources that the grade's engine is synthesized
# from, the read window at the grade's bench clock.
BENCH_CLOCK_CASE := tests/cases/bench_clock_910
COMMA            := ,

.PHONY: own-checks-grade own-checks-grade-fail check-bench-clock check-bench-clock-fails check-grade-floorplan \
        check-grade-floorplan-fails

own-checks-grade:
	$(MAKE) check-flat-timing check-ir-maps check-targets check-scan xcheck-netlist check-bench-clock \
	    check-grade-floorplan
	$(MAKE) check-read-window xcheck-rtl SRAM_MODEL="$(HALT_SEEN_MODEL)" \
	    READ_WINDOW_TB="$(HALT_SEEN_MODEL) $(HALT_SEEN_DIR)/tb/nfa_engine_tb.sv $(HALT_SEEN_DIR)/tb/read_window_check.sv" \
	    READ_WINDOW_RUNS="$(addsuffix $(COMMA)period_ns=$(BENCH_PERIOD_NS),$(READ_WINDOW_RUNS))"

own-checks-grade-fail: own-checks-fail check-bench-clock-fails check-grade-floorplan-fails check-pin-list-fails

# Every testbench run of both levels' sign-off must report the bench clock.
check-bench-clock:
	mkdir -p $(OWN_CHECKS_DIR)
	$(PYTHON) scripts/bench_clock.py $(SIGNED_TILE) $(SIGNED_ENGINE) --period-ns $(BENCH_PERIOD_NS) \
	    | tee $(OWN_CHECKS_DIR)/bench_clock.txt; exit $${PIPESTATUS[0]}

# A run whose clock rounded to 910 ps must fail.
check-bench-clock-fails:
	mkdir -p $(OWN_CHECKS_DIR)
	$(PYTHON) scripts/bench_clock.py $(BENCH_CLOCK_CASE) --period-ns $(BENCH_PERIOD_NS) > $(OWN_CHECKS_DIR)/bench_clock_fails.log 2>&1; \
	    $(call expect_failure,$(OWN_CHECKS_DIR)/bench_clock_fails.log,^FAIL  bench clock .*: 1 of 2 runs)

# The grade keeps the 1.0 GHz part's outlines, pins and their order, supply
# wires, macro places and taps at both levels, and its spare islands, each
# placed beside the logic that it serves. The references are the 1.0 GHz
# final layouts, which its sign-off reads, built by make signoff before the
# grade's sign-off is done.
FLOORPLAN_TILE       := $(BUILD)/nfa_tile/11_final.def
FLOORPLAN_ENGINE     := $(BUILD)/nfa_engine/10_final.def
FLOORPLAN_COMPONENTS := --component 'TAP_.*' --component 'PHY_EDGE_.*' --cell 'spare_.*'
SAME_FLOORPLAN        = $(PYTHON) scripts/same_floorplan.py $(FLOORPLAN_COMPONENTS)

check-grade-floorplan:
	mkdir -p $(OWN_CHECKS_DIR)
	{ $(SAME_FLOORPLAN) --name tile --reference $(FLOORPLAN_TILE) \
	      --layout $(SIGNED_TILE)/layout/final.def; tile=$$?; \
	  $(SAME_FLOORPLAN) --name engine --reference $(FLOORPLAN_ENGINE) \
	      --layout $(SIGNED_ENGINE)/layout/final.def --component 'g_tile.*u_tile' --component '.*u_ram\.u_ram'; \
	  test $$tile -eq 0 -a $$? -eq 0; } | tee $(OWN_CHECKS_DIR)/floorplan.txt; exit $${PIPESTATUS[0]}

# The tile with its hold pin moved must fail.
FLOORPLAN_CASE := tests/cases/tile_pin_moved.sed

check-grade-floorplan-fails:
	mkdir -p $(OWN_CHECKS_DIR)
	sed -f $(FLOORPLAN_CASE) $(FLOORPLAN_TILE) > $(OWN_CHECKS_DIR)/pin_moved.def
	! cmp -s $(FLOORPLAN_TILE) $(OWN_CHECKS_DIR)/pin_moved.def
	$(SAME_FLOORPLAN) --name tile --reference $(FLOORPLAN_TILE) \
	    --layout $(OWN_CHECKS_DIR)/pin_moved.def > $(OWN_CHECKS_DIR)/floorplan_fails.log 2>&1; \
	    $(call expect_failure,$(OWN_CHECKS_DIR)/floorplan_fails.log,^FAIL  tile pins: .* 1 changed)
