# ============================================================================
# gsu_top_shift.sdc : top constraints, scan shift mode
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
# mux and would put clk_core on every register. Cut the functional input.
set_disable_timing -from B2 -to Y [get_cells u_clock_reset.u_core_clock_mux.u_mux]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# scan_clk enters at the root mux ahead of the trunk and clocks every
# register of both levels through the functional tree. The link clock gate is
# held open by scan_mode, and the dividers are held cleared by div_clear.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Each partition puts scan_clk on clk_vault_out through the delay cell that
# stands in for its divider, and the top loops it back into the partition's
# clk_vault pin and out on clk_vaultN_out, as in the functional mode
foreach n {0 1 2 3} {
  create_generated_clock -name scan_clk_vault$n -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_channel$n/clk_vault_out]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk_vault$n]
  set_clock_uncertainty -hold  10  [get_clocks scan_clk_vault$n]
}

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

# The SRAMs have only a typical view, so their own delays carry twice the
# cell derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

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
# clk_core is deselected at the root mux in this mode and reaches no
# register. It takes the same budget so that no port is left without one.
set functional_inputs [get_ports {clk_core link_req_valid link_req_data* link_req_last link_rsp_ready dsw_in* vault*_rd_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0    $functional_inputs

set functional_outputs [get_ports {link_req_ready link_rsp_valid link_rsp_data* link_rsp_last link_rsp_error dsw_out* vault*_cmd_* vault*_wr_*}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

set aligned_bits {}
foreach n {0 1 2 3} {
  foreach bit {0 1 32 33 64 65 96 97} {
    lappend aligned_bits vault${n}_cmd_addr\[$bit\]
  }
}

# Every access is aligned to at least 4 bytes, so the partitions tie the two
# low address bits of each slot to 0 and their timing models have no arc to
# these ports
set_case_analysis 0 [get_ports $aligned_bits]

# ----------------------------------------------------------------------------
# Resets and forwarded clock ports
# ----------------------------------------------------------------------------

set static_inputs [get_ports {rst_core_n rst_link_n rst_vault*_n}]
set_input_delay 0 -clock scan_clk $static_inputs

# The top's resets are asynchronous and enter synchronizers; the vault
# resets pass straight to the partitions' synchronizers, whose flops shift
# on scan_clk in this mode. They keep a one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs


set forwarded_outputs [get_ports {clk_link_out clk_vault*_out}]
set_output_delay 0 -clock scan_clk $forwarded_outputs

# The forwarded ports carry scan_clk in this mode and no data path ends on
# them. Each keeps an output delay so that no port is left without one, with
# a one-cycle bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -to $forwarded_outputs
set_false_path -hold -to $forwarded_outputs
