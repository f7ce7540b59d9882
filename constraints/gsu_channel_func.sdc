# ============================================================================
# gsu_channel_func.sdc : partition constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both test controls are low, which selects the divider at the vault clock
# mux and closes the clock gates' test enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_vault
# ----------------------------------------------------------------------------

# The divide-by-4 leaves on clk_vault_out and returns through the top on the
# clk_vault port, which clocks the vault domain. Its edges fall on every fourth
# clk_core edge, so crossings are timed as synchronous paths.
create_clock -name clk_vault -period 4000 -waveform {0 2000} [get_ports clk_vault]
set_clock_uncertainty -setup 120 [get_clocks clk_vault]
set_clock_uncertainty -hold  10  [get_clocks clk_vault]

# The divider and the loop through the top put the vault clock behind
# clk_core ahead of either tree. Keeping that delay as source latency lets
# repair see the late vault clock at the crossings. It is measured for each
# corner in flat timing of the last routed layout and read from a generated
# file, by its path from the project's root, since the views read a copy of
# this file from their own folder.
set vault_clock clk_vault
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
# Top interface on clk_core
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set request_inputs [get_ports {req_valid req_write req_size req_index req_error req_addr* req_data* req_tag*}]
set top_inputs [concat $request_inputs [get_ports {rsp_ready cfg_* core_rst div_clear}]]
set_input_delay {*}$core_outside -max 600 $top_inputs

# Minimum input delays
# Each is the earliest arrival at the group's pins in flat timing of run r20
# at FF, counted from the partition's mean register arrival, less 20 ps for
# the trunk window (clocking chapter, section 9.2). The request inputs arrive
# 5.6 ps ahead of that mean and keep 0, which the early arrival of the
# reference register already covers.
set_input_delay {*}$core_outside -min 0   $request_inputs
set_input_delay {*}$core_outside -min 79  [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 37  [get_ports cfg_*]
set_input_delay {*}$core_outside -min 116 [get_ports core_rst]
# div_clear came from a port-clocked register until the root scan mux, so run
# r20 gives no figure for it, and it keeps 0
set_input_delay {*}$core_outside -min 0   [get_ports div_clear]

set top_outputs [get_ports {req_credit req_empty rsp_valid rsp_write rsp_index rsp_error rsp_data* rsp_tag*}]
set_output_delay {*}$core_outside -max 500 $top_outputs
set_output_delay {*}$core_outside -min 0   $top_outputs

# ----------------------------------------------------------------------------
# Divided clock output
# ----------------------------------------------------------------------------

# The divider output is timed as a clk_core output, so that the timing model
# carries the arc from clk_core to clk_vault_out from which the top derives
# clk_vaultN. The divider sits behind the root buffer at the clk_core pin,
# not on the tree, so this port counts from the clock's edge at the pin.
set_output_delay -clock clk_core -max 500 [get_ports clk_vault_out]
set_output_delay -clock clk_core -min 0   [get_ports clk_vault_out]

# ----------------------------------------------------------------------------
# Vault interface on clk_vault
# ----------------------------------------------------------------------------

set vault_outside [at_mean_arrival clk_vault]

set vault_inputs [get_ports {vault_rd_*}]
set_input_delay {*}$vault_outside -max 1600 $vault_inputs
set_input_delay {*}$vault_outside -min 0    $vault_inputs

set vault_outputs [get_ports {vault_cmd_* vault_wr_*}]
set_output_delay {*}$vault_outside -max 1600 $vault_outputs
set_output_delay {*}$vault_outside -min 0    $vault_outputs

# ----------------------------------------------------------------------------
# Vault reset and scan ports
# ----------------------------------------------------------------------------

set static_inputs [get_ports vault_rst_n]
set_input_delay 0 -clock clk_core $static_inputs

# vault_rst_n is asynchronous and enters a synchronizer. It keeps a one-cycle
# bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# The chain inputs are static in this mode, but they keep their shift-mode
# minimum and hold check here, because the flow repairs hold in this mode
# alone and the chains shift through the same trees. Left without it, the
# chain heads on late gated branches missed hold in shift (run r20). Their
# one-cycle bound stands for setup.
set chain_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 0   $chain_inputs
set_input_delay {*}$core_outside -min -11 $chain_inputs
set_max_delay 1000 -ignore_clock_latency -from $chain_inputs

set static_outputs [get_ports {scan_out*}]
set_output_delay 0 -clock clk_core $static_outputs

# The chain outputs are static in this mode and keep a one-cycle bound with
# no hold check
set_max_delay 1000 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs
