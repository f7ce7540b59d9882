# ============================================================================
# flat_timing.tcl : whole-hierarchy timing and clock arrivals, one corner
# ============================================================================

set build   $::env(CHECK_BUILD)
set out     $::env(CHECK_OUT)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set items   $::env(CHECK_ITEMS)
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

set partitions [get_cells -quiet -filter "is_hierarchical==1" u_channel*]
puts $figures "partitions\t[llength $partitions]"

# Vault clock latency
# Delay from each partition's clk_core pin to its clk_vault pin, late and
# early. A hierarchical pin has no arrival of its own, so each is read at the
# earliest cell input on the net inside it, which only a short stub of the
# partition's own wire separates from the pin.
proc inside_arrival {pin property} {
  set earliest ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction==input"] {
    set time [get_property $load $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      continue
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

if {$mode eq "func"} {
  foreach partition $partitions {
    set name [get_full_name $partition]
    set core_pin  [get_pins -quiet $name/clk_core]
    set vault_pin [get_pins -quiet $name/clk_vault]
    set record [list latency $name]
    foreach property {arrival_max_rise arrival_min_rise} {
      set core  [expr {$core_pin  eq "" ? "" : [inside_arrival $core_pin $property]}]
      set vault [expr {$vault_pin eq "" ? "" : [inside_arrival $vault_pin $property]}]
      if {$core eq "" || $vault eq ""} {
        lappend record missing
      } else {
        lappend record [expr {$vault - $core}]
      }
    }
    puts $figures [join $record "\t"]
  }
}

if {$items eq "latency"} {
  puts $figures "end\t$corner"
  close $figures
  exit
}

# Slack
puts $figures "setup_wns\t[sta::worst_slack -max]"
puts $figures "setup_tns\t[sta::total_negative_slack -max]"
puts $figures "hold_wns\t[sta::worst_slack -min]"
puts $figures "hold_tns\t[sta::total_negative_slack -min]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_$corner.hold.rpt

# Interface pins
# Worst slack of the paths through each partition pin, read on the cells
# that the pin feeds: inside the partition for an input, outside it for an
# output. Every path through those cells passes the pin.
foreach partition $partitions {
  foreach pin [get_pins -quiet [get_full_name $partition]/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
      set ports {}
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input && is_hierarchical==0"] $ports]
    set setup Inf
    set hold  Inf
    foreach load $loads {
      set setup [expr {min($setup, [get_property $load slack_max])}]
      set hold  [expr {min($hold, [get_property $load slack_min])}]
    }
    puts $figures "pin\t[get_full_name $pin]\t$direction\t$setup\t$hold"
  }
}

# Clock arrivals
# Late arrival of the rising edge at every register clock pin, less the
# clock's own edge time. Clock gates are not sinks and are left out. In shift
# mode they show which registers scan_clk reaches.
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

if {$mode ne "func"} {
  puts $figures "end\t$corner"
  close $figures
  exit
}

# Dividers
# Registers that feed a generated clock's source cell, written out so that
# the judge can hold its list of clock-generation registers against them. A
# source on a partition pin is traced from the pin itself.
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
