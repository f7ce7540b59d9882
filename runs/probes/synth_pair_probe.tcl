# ============================================================================
# synth_pair_probe.tcl : worst paths between register groups after synthesis
# ============================================================================
# A probe, not a flow stage. OpenSTA on a synthesized top at the slow corner,
# with an ideal 1000 ps clk_core, 30 ps of uncertainty, no wires and the
# partition's slow view, in functional mode. For each pair of instance
# patterns in PROBE_PAIRS it prints the worst setup slack from the first
# group's outputs to the second group's D pins. Run with the flow's
# environment of the top's synthesis stage and
#   PROBE_NETLIST=<1_synth.v> PROBE_VIEW=<gsu_channel abstract_slow.lib>
#   PROBE_PAIRS="u_address_gen.stride_multiple* u_address_gen.accumulator*"
#   sta -no_init -no_splash -exit synth_pair_probe.tcl
foreach liberty [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] {
  read_liberty $liberty
}
read_liberty $::env(PROBE_VIEW)
read_verilog $::env(PROBE_NETLIST)
link_design gsu_top
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty 30 [all_clocks]

foreach {from to} $::env(PROBE_PAIRS) {
  set sources [get_pins -of_objects [get_cells $from] -filter "direction == output"]
  set ends [get_pins -of_objects [get_cells $to] -filter "name == D"]
  set path [lindex [find_timing_paths -from $sources -to $ends -path_delay max] 0]
  puts [format "%s to %s: worst %.1f ps, %d points" $from $to \
    [get_property $path slack] [llength [get_property $path points]]]
}
