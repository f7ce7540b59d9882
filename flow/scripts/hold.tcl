# ============================================================================
# hold.tcl : hold repair on the built tree at one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

# One corner
# With both corners in one session, clk_link's latency up to its gate mixes
# them, so the crossings between clk_link and clk_core read false hold
# misses of up to 230 ps at SS and hide the true ones. This session loads
# the slow corner alone and times the crossings with the hold constraints.
read_libraries
read_db $results/$::env(FLOW_UPSTREAM).odb
set ::clock_tree_built 1
read_constraints $hold_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization_percent \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

report_stage_timing

save_stage
