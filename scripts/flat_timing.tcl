# ============================================================================
# flat_timing.tcl : whole-hierarchy timing and clock arrivals, one corner
# ============================================================================

set build   $::env(CHECK_BUILD)
set out     $::env(CHECK_OUT)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set figures [open $out/flat_${mode}_$corner.tsv w]

# Netlists and parasitics
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $build/gsu_channel/final.v
read_verilog $build/gsu_top/final.v
link_design gsu_top

read_spef $build/gsu_top/final.spef
foreach n {0 1 2 3} {
  read_spef -path u_channel$n $build/gsu_channel/final.spef
}
report_parasitic_annotation -report_unannotated > $out/flat_${mode}_$corner.annotation.rpt

# Drivers without a load have no wire to extract and are counted apart
set unloaded 0
set section ""
set report [open $out/flat_${mode}_$corner.annotation.rpt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    set section [lindex $name 2]
    continue
  }
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
                     && [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] == 0)} {
    incr unloaded
  }
}
close $report
puts $figures "unloaded_unannotated\t$unloaded"

# Constraints
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Slack
puts $figures "setup_wns\t[sta::worst_slack -max]"
puts $figures "setup_tns\t[sta::total_negative_slack -max]"
puts $figures "hold_wns\t[sta::worst_slack -min]"
puts $figures "hold_tns\t[sta::total_negative_slack -min]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_$corner.hold.rpt

if {$mode ne "func"} {
  puts $figures "end\t$corner"
  close $figures
  exit
}

# Clock arrivals
# Late arrival of the rising edge at every register clock pin, less the
# clock's own edge time. Clock gates are not sinks and are left out.
set divided {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [$clock time rise]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    puts $figures "arrival\t$name\t[get_full_name $pin]\t$late"
  }
  if {[get_property $clock is_generated]} {
    lappend divided $name
  }
}

# Dividers
# Registers that feed a generated clock's source cell are tapped near the
# clock entry on purpose, so they are written out to be left out of the skew.
# A source on a partition pin is traced from the pin itself.
foreach name $divided {
  foreach source [get_property [get_clocks $name] sources] {
    if {[get_property $source is_hierarchical]} {
      set sinks $source
    } else {
      set sinks [get_pins -of_objects [$source instance] -filter "direction==input"]
    }
    foreach start [get_fanin -to $sinks -flat -startpoints_only -trace_arcs timing] {
      if {[get_property $start is_register_clock]} {
        puts $figures "divider\t$name\t[get_full_name $start]"
      }
    }
  }
}

# Crossing registers
# Capture registers are the endpoints of the paths between the two clocks,
# launch registers the clocked startpoints in their fan-in.
proc crossing {figures from to} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $start is_port]} {
      continue
    }
    lappend ends $pin
    puts $figures "capture\t$from\t$to\t[get_full_name [$pin instance]]"
  }
  if {![llength $ends]} {
    return
  }
  foreach start [get_fanin -to $ends -flat -startpoints_only -trace_arcs timing] {
    if {[get_property $start is_register_clock]} {
      puts $figures "launch\t$from\t$to\t[get_full_name [$start instance]]"
    }
  }
}

foreach divided_clock {clk_link clk_vault0 clk_vault1 clk_vault2 clk_vault3} {
  crossing $figures clk_core $divided_clock
  crossing $figures $divided_clock clk_core
}

puts $figures "end\t$corner"
close $figures
