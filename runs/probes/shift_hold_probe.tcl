# ============================================================================
# shift_hold_probe.tcl : shift-mode timing of a top database at SS
# ============================================================================
# A probe, not a flow stage. It reads a top database with the slow corner's
# cells, the SRAMs' views and the partition's view for both modes, applies
# the top's shift-mode constraints with the tree built, estimates placement
# parasitics and prints the worst hold and setup slack, the total negative
# hold slack and the violating endpoint counts, then writes the worst hold
# path of each group to $PROBE_OUT. Run from the project's root with:
#   PROBE_ODB          database to read (a tree, global route or later stage)
#   PROBE_LIBERTY      slow-corner Liberty files: cells, SRAMs and the
#                      partition's view for both modes (signoff_slow.lib)
#   PROBE_OUT          report file
# Placement parasitics with the kit's layer values, so that databases of
# different stages compare alike. With scan_en held at 1 the kit's ICG model
# passes no clock edge, so with the kit's sequential views the registers
# behind clock gates are left untimed; sign-off times them, with sequential
# views of its own.

foreach liberty $::env(PROBE_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PROBE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc constraints/gsu_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
puts "hold violators: [sta::endpoint_violation_count min]"
puts "setup violators: [sta::endpoint_violation_count max]"
report_checks -path_delay min -format full_clock_expanded > $::env(PROBE_OUT)
