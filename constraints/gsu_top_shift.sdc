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
# muxes and would put clk_core on every scan flop. Cut the functional input.
set_disable_timing -from B2 -to Y [get_cells {u_clock_reset.u_core_clock_mux.u_mux u_clock_reset.u_link_clock_mux.u_mux}]

# Each partition's divider is held cleared while scan_mode is high, so its
# clk_vault_out, looped back into its clk_vault pin, stays low in this mode
set_case_analysis 0 [get_pins {u_channel0/clk_vault u_channel1/clk_vault u_channel2/clk_vault u_channel3/clk_vault}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

# clk_core keeps running during shift. It clocks only the unscanned reset and
# scan_mode synchronizers, the div_clear registers and the dividers, which
# are held cleared in this mode.
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# scan_clk is asynchronous to clk_core. The paths from the unscanned
# registers into the scan domain (the core reset and its hold delay into the
# partitions' core_rst and the top's scan flops) keep a one-cycle bound with
# no hold check. No path runs the other way once the partitions' functional
# clk_core arcs are cut below.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition is timed by one view for both modes: its functional view,
# where every scan flop runs on clk_core, with the scan_clk arcs of its shift
# view added. In this mode scan_mode is high at the partition's clock mux, so
# every scan flop runs on scan_clk, and the partition's own shift view times
# only div_clear and clk_vault_out on clk_core, which the held dividers still
# use. The functional view's clk_core arcs to every other pin describe no
# path in this mode, and are cut on each partition.
set clk_core_pins {clk_core clk_vault scan_clk div_clear clk_vault_out}
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  foreach pin [get_pins $partition/*] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {$name ni $clk_core_pins} {
      set_disable_timing -from clk_core -to $name [get_cells $partition]
    }
  }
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
set functional_inputs [get_ports {link_req_valid link_req_data* link_req_last link_rsp_ready dsw_in* vault*_rd_*}]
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
# Resets and stopped clock ports
# ----------------------------------------------------------------------------

set static_inputs [get_ports {rst_core_n rst_link_n rst_vault*_n}]
set_input_delay 0 -clock clk_core $static_inputs

# The top's resets are asynchronous and enter synchronizers; the vault
# resets pass straight to the partitions' synchronizers, whose flops shift
# on scan_clk in this mode. They keep a one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

set forwarded_outputs [get_ports {clk_link_out clk_vault*_out}]
set_output_delay 0 -clock clk_core $forwarded_outputs

# The dividers are held cleared in this mode, so the forwarded clocks stand
# low. They keep a one-cycle bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -to $forwarded_outputs
set_false_path -hold -to $forwarded_outputs
