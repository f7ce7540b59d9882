# ============================================================================
# common.tcl : loading, saving and reports shared by the stages
# ============================================================================

source $::env(FLOW_SETTINGS)

set design  $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
set stage   $::env(FLOW_STAGE)
file mkdir $results/reports

proc read_libraries {} {
  foreach liberty [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] {
    read_liberty $liberty
  }
}

proc read_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
    read_lef $lef
  }
  read_libraries
}

proc open_stage {upstream} {
  read_libraries
  read_db $::results/$upstream.odb
  read_constraints
}

proc read_constraints {} {
  if {![file exists $::env(FLOW_SDC)]} {
    error "constraints $::env(FLOW_SDC) not found"
  }
  read_sdc $::env(FLOW_SDC)
  set_timing_derate -early [expr {1.0 - $::derate_percent / 100.0}]
  set_timing_derate -late  [expr {1.0 + $::derate_percent / 100.0}]
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::placement_dont_use
}

proc save_stage {} {
  global_connect
  write_db $::results/$::stage.odb.new
  file rename -force $::results/$::stage.odb.new $::results/$::stage.odb
}

# Timing at the slow corner with ideal clocks
proc report_placed_timing {} {
  estimate_parasitics -placement
  set report $::results/reports/$::stage.timing.rpt
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set file [open $report w]
  puts $file [format "%-24s %10.1f ps" "worst slack" $worst]
  puts $file [format "%-24s %10.1f ps" "total negative slack" $total]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set path [lindex [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      puts $file [format "%-24s %10.1f ps" "worst slack $name" [get_property $path slack]]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_design_area >> $report
  puts "worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps"
}
