# ============================================================================
# gsu_channel_shift.sdc : partition constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both test controls are high, so scan_clk reaches every scan flop through
# the muxes and each flop loads its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer's clock network ignores the constant select of the AND-OR clock
# muxes and would put clk_core on every scan flop. Cut the functional input.
set_disable_timing -from B2 -to Y [get_cells {u_vault_clock.u_core_clock_mux.u_mux u_vault_clock.u_vault_clock_mux.u_mux}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

# clk_core keeps running during shift. It clocks only the unscanned divider
# and its clear register, which hold the divider stopped in this mode.
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# scan_clk is asynchronous to clk_core. The few paths between the unscanned
# registers and the scan domain keep a one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan chains on scan_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports on scan_clk
# ----------------------------------------------------------------------------

# Every functional register shifts on scan_clk in this mode, so the functional
# ports take the scan budget and keep their hold checks
set functional_inputs [get_ports {core_rst div_clear req_valid req_write req_size req_index req_error req_addr* req_data* req_tag* rsp_ready cfg_* vault_rd_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0    $functional_inputs

set functional_outputs [get_ports {req_credit req_empty rsp_valid rsp_write rsp_index rsp_error rsp_data* rsp_tag* vault_cmd_* vault_wr_*}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ----------------------------------------------------------------------------
# Vault reset and stopped clock ports
# ----------------------------------------------------------------------------

set static_inputs [get_ports {vault_rst_n clk_vault}]
set_input_delay 0 -clock scan_clk $static_inputs

# vault_rst_n is asynchronous, and clk_vault is deselected at its mux. Both
# keep a one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

set_output_delay 0 -clock clk_core [get_ports clk_vault_out]

# clk_vault_out stands low while div_clear holds the divider. It keeps a
# one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -to [get_ports clk_vault_out]
set_false_path -hold -to [get_ports clk_vault_out]
