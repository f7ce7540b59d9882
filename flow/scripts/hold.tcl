# ============================================================================
# hold.tcl : hold repair on the built tree at one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
if {$corner ni $hold_corners} {
  exec cp $results/$::env(FLOW_UPSTREAM).odb $results/$stage.odb
  puts "hold: $corner corner not repaired at this level, database passed on"
  exit
}

# One corner
# With both corners in one session, clk_link's latency up to its gate mixes
# them, so the crossings between clk_link and clk_core read false hold
# misses of up to 230 ps at SS and hide the true ones, and the partition's
# clk_vault takes one source latency for both corners. This session loads
# its corner alone, with that corner's latencies, and times the crossings.
read_libraries
read_db $results/$::env(FLOW_UPSTREAM).odb
set ::clock_tree_built 1
read_constraints [expr {[info exists hold_sdc] ? $hold_sdc : ""}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup first, at the corners that the settings name: the two-corner stages
# give a divided clock one corner's latency at both, so a crossing launched
# late in the vault domain looks 145 ps early at SS there, and the
# partition's empty-beat test into the divider clear was never repaired in
# run r24 (-36.7 ps at SS in sign-off). This session times it with SS's own
# latency.
if {$corner in $setup_repair_corners} {
  repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization_percent \
    -skip_last_gasp
}
# Setup is seen at this corner only. At the fast corner a path that meets
# setup at SS with no slack to spare still has several hundred ps at FF, so
# hold cells there keep the setup margin that the settings give for it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization_percent \
  -max_buffer_percent $hold_buffer_percent -setup_margin [dict get $hold_setup_margin_ps $corner]
detailed_placement
check_placement -verbose

report_stage_timing

save_stage
