# ============================================================================
# clock_path_probe.tcl : a hold path with its clock paths, at one corner
# ============================================================================
# A probe, not a flow stage. It opens a database after the tree at one
# corner, as the hold stage does (hold.tcl: that corner's cells alone, the
# level's hold constraints, propagated clocks, wires estimated from the
# placement), and writes the worst hold path into the named pin with both
# clock paths expanded cell by cell. Run with the flow's environment
# (FLOW_* as the stage rules set them for the corner) and:
#   PROBE_DB    database to open
#   PROBE_TO    pin to report hold into
#   PROBE_OUT   report file

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_libraries
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints [expr {[info exists hold_sdc] ? $hold_sdc : ""}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -to [get_pins $::env(PROBE_TO)] -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(PROBE_OUT)
