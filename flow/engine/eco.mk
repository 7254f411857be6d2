# ---------------------------------------------------------------------------
# eco.mk: STATUS.HALT_SEEN as a metal-only ECO of the routed engine
# ---------------------------------------------------------------------------

# The ECO starts from the final database that engine.mk rebuilds. The nets
# that it reuses are found by their function of named registers. Its
# settings stay out of engine.mk, on which every engine stage depends.
ENGINE_ECO_DIR  := $(ENGINE_DIR)/halt_seen
ENGINE_ECO_BASE := $(ENGINE_DIR)/10_final
ENGINE_ECO_GDS  := $(ENGINE_ECO_DIR)/$(ENGINE).gds
ENGINE_ECO_REGISTERS := u_registers

.PHONY: engine-eco
engine-eco: $(ENGINE_ECO_GDS)

$(ENGINE_ECO_DIR)/eco_nets.tcl: $(ENGINE_ECO_BASE).odb scripts/eco_nets.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_nets.py --netlist $(ENGINE_ECO_BASE).v $(addprefix --lib ,$(ENGINE_LIBS)) --out $@ \
	    --function "check={$(ENGINE_ECO_REGISTERS).state[0]} & ~{$(ENGINE_ECO_REGISTERS).state[1]} & ~{$(ENGINE_ECO_REGISTERS).state[2]}" \
	    --function "status_read_select={$(ENGINE_ECO_REGISTERS).access_target[0]} & ~{$(ENGINE_ECO_REGISTERS).access_target[1]} & ~{$(ENGINE_ECO_REGISTERS).access_target[2]} & ~{$(ENGINE_ECO_REGISTERS).access_write}" \
	    --function "halt={halt_stream}" \
	    --function "reset={u_core_reset_sync.stage2}"

$(ENGINE_ECO_DIR)/11_eco.odb: $(ENGINE_ECO_BASE).odb $(ENGINE_FLOW)/eco_halt_seen.tcl $(ENGINE_LOAD) $(ENGINE_FLOW)/figures.tcl $(ENGINE_ECO_DIR)/eco_nets.tcl
	STAGE_IN=$(abspath $<) STAGE_OUT=$(abspath $(basename $@)) ECO_NETS=$(abspath $(ENGINE_ECO_DIR)/eco_nets.tcl) \
	    $(call layout,$(ENGINE_FLOW)/eco_halt_seen.tcl,$(basename $@).log)

$(eval $(call engine_two_corners,$(ENGINE_ECO_DIR)/11_eco.odb))

$(ENGINE_ECO_GDS): $(ENGINE_ECO_DIR)/11_eco.odb flow/gds.py $(ENGINE_TILE_GDS)
	$(PYTHON) flow/gds.py --def $(ENGINE_ECO_DIR)/11_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(ENGINE_LEFS) $(ENGINE_SRAM_LEF) $(abspath $(ENGINE_TILE_LEF))) \
	    $(addprefix --gds ,$(call cell_gds,$(ENGINE_VT)) $(abspath $(ENGINE_TILE_GDS))) --abstract 'fakeram7_*' \
	    --out $@ > $(ENGINE_ECO_DIR)/gds.log 2>&1 || (tail -20 $(ENGINE_ECO_DIR)/gds.log; exit 1)
	tail -1 $(ENGINE_ECO_DIR)/gds.log

# ---------------------------------------------------------------------------
# Patched RTL, synthesized for the equivalence of the ECO
# ---------------------------------------------------------------------------
# The copy of the sources with the ECO's patch comes from eco/eco.mk.
ENGINE_ECO_SYNTH := $(ENGINE_ECO_DIR)/synth/$(ENGINE).v
ENGINE_ECO_RTL    = $(addprefix $(HALT_SEEN_DIR)/,$(ENGINE_RTL))

.PHONY: engine-eco-synth
engine-eco-synth: $(ENGINE_ECO_SYNTH)

$(ENGINE_ECO_SYNTH): $(HALT_SEEN_DIR)/design.json $(ENGINE_SDC) $(SYNTH_SCRIPT) $(ENGINE_TILE_LIB)
	$(call synthesize,$(ENGINE),$(ENGINE_ECO_RTL),$(ENGINE_SDC),$(ENGINE_LIBS) $(ENGINE_SRAM_LIB) $(abspath $(ENGINE_TILE_LIB)),$(ENGINE_ECO_DIR)/synth,)

# ---------------------------------------------------------------------------
# Sign-off and own checks of the ECO engine
# ---------------------------------------------------------------------------
# The ECO is signed off after the base engine, whose final layout it
# starts from. The own checks run on the ECO's netlist and parasitics as
# its sign-off exported them (flat timing and skew with the tiles, scan
# shift, known control outputs), and on the patched sources (read window,
# control outputs of the RTL).
HALT_SEEN_SIGNED = $(BUILD)/signoff/$(ENGINE)-halt_seen
HALT_SEEN_RTL    = $(addprefix $(HALT_SEEN_DIR)/,$(CHECK_RTL))
HALT_SEEN_MODEL  = $(addprefix $(HALT_SEEN_DIR)/,$(SRAM_MODEL))

.PHONY: signoff-eco own-checks-eco

signoff-eco: engine-eco engine-eco-synth eco-halt-seen signoff-engine
	$(SIGNOFF) run signoff/nfa_engine-halt_seen.toml $(SIGNOFF_FLAGS)

own-checks-eco:
	$(MAKE) check-flat-timing scan-engine xcheck-netlist SIGNED_ENGINE=$(HALT_SEEN_SIGNED) \
	    FLAT_DIR=$(BUILD)/flat_halt_seen SCAN_DIR=$(BUILD)/scan_halt_seen XCHECK_DIR=$(BUILD)/xcheck_halt_seen
	$(MAKE) check-read-window xcheck-rtl CHECK_RTL="$(HALT_SEEN_RTL)" SRAM_MODEL="$(HALT_SEEN_MODEL)" \
	    READ_WINDOW_TB="$(HALT_SEEN_MODEL) $(HALT_SEEN_DIR)/tb/nfa_engine_tb.sv $(HALT_SEEN_DIR)/tb/read_window_check.sv" \
	    READ_WINDOW_DIR=$(BUILD)/read_window_halt_seen XCHECK_DIR=$(BUILD)/xcheck_halt_seen
