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
# mux and would put the divider output on clk_vault_out. Cut that input.
set_disable_timing -from B2 -to Y [get_cells u_vault_clock.u_vault_clock_mux.u_mux]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# The top selects scan_clk at its clock root, so in this mode it arrives on
# the clk_core port and clocks every register through the functional tree
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# scan_clk_vault
# ----------------------------------------------------------------------------

# The delay cell beside the divider puts scan_clk on clk_vault_out, and it
# returns through the top's loop on the clk_vault port into the vault tree.
# Its source latency is that of the functional vault clock, because the cell
# stands in for the divider's clock-to-output, and is read from the same
# generated file.
create_clock -name scan_clk_vault -period 10000 -waveform {0 5000} [get_ports clk_vault]
set_clock_uncertainty -setup 300 [get_clocks scan_clk_vault]
set_clock_uncertainty -hold  10  [get_clocks scan_clk_vault]
set vault_clock scan_clk_vault
source constraints/gsu_channel_vault_latency.sdc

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

# The chain inputs' minimum comes from the top's launch (clocking chapter,
# section 9.2)
set_input_delay  {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min -11  [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports on scan_clk
# ----------------------------------------------------------------------------

# Every functional register shifts on scan_clk in this mode, so the functional
# ports take the scan budget and keep their hold checks
set request_inputs [get_ports {req_valid req_write req_size req_index req_error req_addr* req_data* req_tag*}]
set functional_inputs [concat $request_inputs [get_ports {rsp_ready cfg_* core_rst div_clear}]]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs

# Minimum input delays
# The top's scan flops shift through the trees that clock them in the
# functional mode, and core_rst stands still during shift, so the functional
# minimums hold here as well (clocking chapter, section 9.2)
set_input_delay {*}$scan_outside -min 0   $request_inputs
set_input_delay {*}$scan_outside -min 79  [get_ports rsp_ready]
set_input_delay {*}$scan_outside -min 37  [get_ports cfg_*]
set_input_delay {*}$scan_outside -min 116 [get_ports core_rst]
set_input_delay {*}$scan_outside -min 0   [get_ports div_clear]

set functional_outputs [get_ports {req_credit req_empty rsp_valid rsp_write rsp_index rsp_error rsp_data* rsp_tag*}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# The vault registers shift on scan_clk_vault and keep the same budget
set vault_outside [at_mean_arrival scan_clk_vault]
set_input_delay  {*}$vault_outside -max 3000 [get_ports vault_rd_*]
set_input_delay  {*}$vault_outside -min 0    [get_ports vault_rd_*]
set_output_delay {*}$vault_outside -max 3000 [get_ports {vault_cmd_* vault_wr_*}]
set_output_delay {*}$vault_outside -min 0    [get_ports {vault_cmd_* vault_wr_*}]

# ----------------------------------------------------------------------------
# Vault reset and the divided clock output
# ----------------------------------------------------------------------------

set static_inputs [get_ports vault_rst_n]
set_input_delay 0 -clock scan_clk $static_inputs

# vault_rst_n is asynchronous and enters a synchronizer, and keeps a
# one-cycle bound with no hold check
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# clk_vault_out carries scan_clk through the delay cell in this mode. It is
# timed as a scan_clk output, as it is a clk_core output in the functional
# mode, so that the timing model carries the arc.
set_output_delay -clock scan_clk -max 500 [get_ports clk_vault_out]
set_output_delay -clock scan_clk -min 0   [get_ports clk_vault_out]
