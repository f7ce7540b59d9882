# ============================================================================
# global_route.tcl : global routing and timing repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl

open_built_stage $::env(FLOW_UPSTREAM)

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach adjustment $route_adjustments {
  lassign $adjustment layer value
  set_global_routing_layer_adjustment $layer $value
}

# Clock nets route without the tree builder's wide-spacing rule, and the
# design is routed again in full after repair. The incremental reroute
# counted negative track usage after repair and stopped (GRT-0228), with and
# without the rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Level's own routes
# A level's settings may name a script that replaces the router's routes of
# some nets after each global route, such as the top's die-switch bus.
set level_routes ""
if {[info exists route_replace_script]} {
  set level_routes [file join [file dirname [info script]] $route_replace_script]
}

# Routing
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $results/reports/10_global_route.congestion.rpt
if {$level_routes ne ""} {
  source $level_routes
}

# Repair
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization_percent \
  -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization_percent \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Routing after repair
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $results/reports/10_global_route.repaired.rpt
if {$level_routes ne ""} {
  source $level_routes
}

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing

save_stage
