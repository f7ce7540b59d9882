# ============================================================================
# synth_path_probe.tcl : worst paths from the register files after synthesis
# ============================================================================
# A probe, not a flow stage. OpenSTA on a synthesized top, at the slow
# corner with an ideal 1000 ps clk_core, 30 ps of uncertainty, no wires and
# the partition as its slow timing view, in functional mode. It reports the
# worst setup paths that start at the index buffer's register files, where
# synthesis alone sets the logic depth. Run with the flow's environment of
# the top's synthesis stage (FLOW_LIBERTY, FLOW_MACRO_LIBERTY) and
#   PROBE_NETLIST=<1_synth.v> PROBE_VIEW=<gsu_channel abstract_slow.lib>
#   sta -no_init -no_splash -exit synth_path_probe.tcl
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
set macros [get_cells -hier -filter "ref_name =~ fakeregfile*"]
puts "register files: [llength $macros]"
set outputs [get_pins -of_objects $macros -filter "direction == output"]
report_checks -from $outputs -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -from $outputs -path_delay max -fields {fanout} -digits 1
