# ---------------------------------------------------------------------------
# nfa_tile_shift.sdc: tile constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en is held high while the chains shift: every flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets. They are quiet while the
# chains shift, and these delays only keep every port constrained.
set functional_inputs [get_ports {class_vec[*] byte_valid byte_sop halt rst_sync
                                  cfg_we cfg_addr[*] cfg_wdata[*] event_ready}]
set_input_delay  {*}$outside -max 250 $functional_inputs
set_input_delay  {*}$outside -min 0   $functional_inputs
set_input_delay  {*}$outside -max 600 [get_ports {chain_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {chain_in[*]}]

set functional_outputs [get_ports {cfg_rdata[*] event_valid event_state[*]
                                   event_offset[*] event_tag[*]}]
set_output_delay {*}$outside -max 250 $functional_outputs
set_output_delay {*}$outside -min 0   $functional_outputs
set_output_delay {*}$outside -max 700 [get_ports hold]
set_output_delay {*}$outside -min 0   [get_ports hold]
set_output_delay {*}$outside -max 600 [get_ports {chain_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {chain_out[*]}]
