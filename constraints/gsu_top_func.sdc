# ============================================================================
# gsu_top_func.sdc : top constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both test controls are low, which selects clk_core at the root scan mux and
# closes the clock gates' test enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_link
# ----------------------------------------------------------------------------

set link_gate [get_pins u_clock_reset.u_link_clock_gate.u_icg/GCLK]
set link_buffer [get_pins u_clock_reset.u_link_clock_buffer/Y]

# The divide-by-2 register enables a clock gate on the muxed clk_core root,
# so clk_link is high in the first half of every other clk_core cycle. A
# clock generated straight from the port onto the gate output takes its
# latency through the enable register as well, which put clk_link 570 ps late
# at SS. The gate output therefore carries a combinational copy of clk_core,
# and clk_link is divided from it at the output of the buffer behind the
# gate. A generated clock on the divider register would stop the clock tree
# builder.
create_generated_clock -name clk_link_gate -combinational -source [get_ports clk_core] $link_gate
set_clock_uncertainty -setup 60 [get_clocks clk_link_gate]
set_clock_uncertainty -hold  10 [get_clocks clk_link_gate]
create_generated_clock -name clk_link -source $link_gate -master_clock clk_link_gate -edges {1 2 5} $link_buffer
set_clock_uncertainty -setup 60 [get_clocks clk_link]
set_clock_uncertainty -hold  10 [get_clocks clk_link]

# clk_link is forwarded to the link controller on its own port, which the
# buffer behind the gate drives
create_generated_clock -name clk_link_out -source $link_gate -master_clock clk_link_gate -edges {1 2 5} \
  [get_ports clk_link_out]
set_clock_uncertainty -setup 60 [get_clocks clk_link_out]
set_clock_uncertainty -hold  10 [get_clocks clk_link_out]

# ----------------------------------------------------------------------------
# clk_vault0 to clk_vault3
# ----------------------------------------------------------------------------

foreach n {0 1 2 3} {
  # Partition n divides clk_core by 4 onto its clk_vault_out pin, which the
  # top loops back to its clk_vault pin and out on clk_vaultN_out. The arc
  # from clk_core to clk_vault_out in the partition's timing model carries
  # the divider's delay.
  create_generated_clock -name clk_vault$n -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_channel$n/clk_vault_out]
  set_clock_uncertainty -setup 120 [get_clocks clk_vault$n]
  set_clock_uncertainty -hold  10  [get_clocks clk_vault$n]

  # The vault controller runs on clk_vaultN_out, which the top delays until
  # it reaches the port as the partition's vault registers take clk_vault
  create_generated_clock -name clk_vault${n}_out -source [get_pins u_channel$n/clk_vault_out] \
    -master_clock clk_vault$n -divide_by 1 [get_ports clk_vault${n}_out]
  set_clock_uncertainty -setup 120 [get_clocks clk_vault${n}_out]
  set_clock_uncertainty -hold  10  [get_clocks clk_vault${n}_out]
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
# Link request and response on clk_link
# ----------------------------------------------------------------------------

# The link controller clocks both buses with clk_link_out, so the budgets
# count from that clock at its port. The flow delays the port's buffer until
# the clock leaves it as the link registers take clk_link.
source /opt/signoff/sdc.tcl
set link_outside [list -clock clk_link_out]

set link_inputs [get_ports {link_req_valid link_req_data* link_req_last link_rsp_ready}]
set_input_delay {*}$link_outside -max 900 $link_inputs
set_input_delay {*}$link_outside -min 0   $link_inputs

set link_outputs [get_ports {link_req_ready link_rsp_valid link_rsp_data* link_rsp_last link_rsp_error}]
set_output_delay {*}$link_outside -max 900 $link_outputs
set_output_delay {*}$link_outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Die-switch bus on clk_core
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 550 [get_ports dsw_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports dsw_in*]
set_output_delay {*}$core_outside -max 550 [get_ports dsw_out*]
set_output_delay {*}$core_outside -min 0   [get_ports dsw_out*]

# ----------------------------------------------------------------------------
# Vault interfaces on clk_vault0 to clk_vault3
# ----------------------------------------------------------------------------

# The vault ports are wires to the partition pins, which hold the same
# 1.6 ns budget against the mean arrival at their vault registers. At this
# level the budget counts from the forwarded clock, which leaves the port at
# that arrival. The partition's timing view hides its registers, so the mean
# arrival of clk_vaultN here would be the view's clock pin, one tree
# insertion early (design review D21).
foreach n {0 1 2 3} {
  set vault_outside [list -clock clk_vault${n}_out]

  set vault_inputs [get_ports vault${n}_rd_*]
  set_input_delay {*}$vault_outside -max 1600 $vault_inputs
  set_input_delay {*}$vault_outside -min 0    $vault_inputs

  set vault_outputs [get_ports "vault${n}_cmd_* vault${n}_wr_*"]
  set_output_delay {*}$vault_outside -max 1600 $vault_outputs
  set_output_delay {*}$vault_outside -min 0    $vault_outputs
}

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
# Resets and scan ports
# ----------------------------------------------------------------------------

set static_inputs [get_ports {rst_core_n rst_link_n scan_clk scan_in*}]
set_input_delay 0 -clock clk_core $static_inputs

# The top's resets are asynchronous and enter synchronizers, and scan_clk and
# the chain inputs are static in this mode. They keep a one-cycle bound with
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

set_input_delay 0 -clock clk_core [get_ports rst_vault*_n]

# The vault resets are asynchronous and pass straight to the partitions'
# synchronizers. They keep a one-cycle bound to the partition pins with no
# hold check.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_channel*/vault_rst_n]
set_false_path -hold -to [get_pins u_channel*/vault_rst_n]

set static_outputs [get_ports {scan_out*}]
set_output_delay 0 -clock clk_core $static_outputs

# The chain outputs are static in this mode and keep a one-cycle bound with
# no hold check
set_max_delay 1000 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs

# ----------------------------------------------------------------------------
# Forwarded clock ports
# ----------------------------------------------------------------------------

# These ports carry only their clocks, which are checked as generated clocks
# above, so no data path ends on them. Each keeps an output delay so that no
# port is left without one.
set forwarded_outputs [get_ports {clk_link_out clk_vault*_out}]
set_output_delay 0 -clock clk_core $forwarded_outputs
