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

# Slow and fast corners, for the stages from the clock tree on
proc read_corner_libraries {} {
  define_corners slow fast
  foreach liberty [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] {
    read_liberty -corner slow $liberty
  }
  foreach liberty [concat $::env(FLOW_FAST_LIBERTY) $::env(FLOW_FAST_MACRO_LIBERTY)] {
    read_liberty -corner fast $liberty
  }
}

# After the tree, the port budgets in the SDC count from the mean register
# arrival, which the constraints find only with propagated clocks
proc open_built_stage {upstream} {
  read_corner_libraries
  read_db $::results/$upstream.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  read_sdc $sdc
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
  report_stage_timing
}

# Timing of every corner that the session has loaded, on the parasitics that
# the caller estimated or read
proc report_stage_timing {} {
  set report $::results/reports/$::stage.timing.rpt
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold  [sta::worst_slack -min]
  set file [open $report w]
  puts $file [format "%-24s %10.1f ps" "worst slack" $worst]
  puts $file [format "%-24s %10.1f ps" "total negative slack" $total]
  puts $file [format "%-24s %10.1f ps" "worst hold slack" $hold]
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
  puts "worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps,\
    worst hold slack [format %.1f $hold] ps"
}

# Inverters and buffers between a fenced register and a port, on either
# side. They belong in the fence with it: left at their global positions,
# the die-switch output inverters and the buffers that placement put around
# the stages stretched the paths to both edges.
proc fence_followers {inst} {
  set followers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
      set loads [lmap load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set load
      }]
      if {[llength $loads] != 1} {
        set chain {}
        break
      }
      set follower [[lindex $loads 0] getInst]
      if {![regexp {^(INV|BUF)} [[$follower getMaster] getName]]} {
        set chain {}
        break
      }
      lappend chain $follower
      set net [[$follower findITerm Y] getNet]
      if {$net eq "NULL"} {
        set chain {}
        break
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend followers {*}$chain
    }
  }

  # Input side: the buffers between a port and the register's data input
  set chain {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set chain {}
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    lappend followers {*}$chain
  }
  return $followers
}

# Buffers, inverters and tie cells left driving nothing are removed, from the
# given net upwards. Left in place, a tie cell behind a stitched scan output
# still drives the port in the written netlist.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|TIE)} $master]} {
        if {[regexp {^(BUF|INV)} $master]} {
          set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock tree of a flop: the first driver on its clock path that is neither a
# buffer nor a clock gate, which is a scan clock mux or a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "open"
  }
  set key [$net getName]
  if {![info exists ::clock_roots($key)]} {
    set ::clock_roots($key) [trace_clock_root $net]
  }
  return $::clock_roots($key)
}

# Clock nets have thousands of loads, so each net is traced once
proc trace_clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "open"
}

# Port names may carry escaped brackets, whichever way the netlist was written
proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "scan port $name not found"
}

proc port_net {name} {
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}
