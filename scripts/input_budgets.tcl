# ============================================================================
# input_budgets.tcl : earliest arrival at partition input pins, one corner
# ============================================================================

set build   $::env(BUDGET_BUILD)
set out     $::env(BUDGET_OUT)
set corner  $::env(BUDGET_CORNER)
set mode    $::env(BUDGET_MODE)
set figures [open $out/budgets_${mode}_$corner.tsv w]

# Netlists and parasitics
foreach liberty $::env(BUDGET_LIBERTY) {
  read_liberty $liberty
}
read_verilog $build/gsu_channel/final.v
read_verilog $build/gsu_top/final.v
link_design gsu_top

read_spef $build/gsu_top/final.spef
foreach n {0 1 2 3} {
  read_spef -path u_channel$n $build/gsu_channel/final.spef
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

# Register clock arrivals
# Each register counts at the midpoint of its early and late arrival, as the
# port budgets' reference does. Clock gates are not sinks.
proc register_arrivals {clock} {
  set edge [sta::time_sta_ui [[get_clocks $clock] time rise]]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # A register that the mode's clock does not reach reads an infinite arrival
    if {abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge}]
  }
  return $arrivals
}

set clock [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
set top_sum 0.0
set top_count 0
array set partition_sum {0 0.0 1 0.0 2 0.0 3 0.0}
array set partition_count {0 0 1 0 2 0 3 0}
foreach {pin arrival} [register_arrivals $clock] {
  if {[regexp {^u_channel([0-3])/} $pin -> n]} {
    set partition_sum($n) [expr {$partition_sum($n) + $arrival}]
    incr partition_count($n)
  } else {
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
  }
}
puts $figures [format "mean\ttop\t%d\t%.2f" $top_count [expr {$top_sum / max(1, $top_count)}]]
foreach n {0 1 2 3} {
  set partition_mean($n) [expr {$partition_sum($n) / max(1, $partition_count($n))}]
  puts $figures [format "mean\tu_channel%d\t%d\t%.2f" $n $partition_count($n) $partition_mean($n)]
}

# Input groups
# The chain inputs are static in the functional mode
set groups {
  req      {req_*}
  rsp      {rsp_ready}
  cfg      {cfg_*}
  core_rst {core_rst}
}
if {$mode eq "shift"} {
  lappend groups scan_in {scan_in*}
}

proc crossing_point {path prefix} {
  foreach point [get_property $path points] {
    if {[string match $prefix* [get_full_name [get_property $point pin]]]} {
      return $point
    }
  }
  return ""
}

# Earliest arrival at each input pin
# The worst hold path through the pin for each edge carries its earliest
# arrival. The pin itself is hierarchical, so the arrival is read at the
# first cell pin inside the partition, the input buffer or hold cell beside
# the pin. A path search frees the paths of the one before, and so does
# reading a pin's arrival, so each path is read out before the next search
# and the launch times after all of them.
set found {}
foreach n {0 1 2 3} {
  set prefix u_channel$n/
  foreach {group patterns} $groups {
    foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $prefix $pattern }]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set best ""
      foreach through {-rise_through -fall_through} {
        foreach path [find_timing_paths -path_delay min $through $pin -group_path_count 1 -endpoint_path_count 1] {
          set inside [crossing_point $path $prefix]
          if {$inside eq ""} {
            continue
          }
          set arrival [get_property $inside arrival]
          if {$best eq "" || $arrival < [lindex $best 0]} {
            set start [get_property $path startpoint]
            set launch [expr {[get_property $start is_port] ? [get_property [lindex [get_property $path points] 0] arrival] : ""}]
            set best [list $arrival $launch [get_full_name $start] [get_full_name [get_property $inside pin]] \
                        [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      lappend found $n $group [get_full_name $pin] $best
    }
  }
}

# Launch times
# A register's launch is the early clock arrival at its clock pin, a port's
# the arrival that its input delay gives
foreach {n group pin best} $found {
  if {$best eq ""} {
    puts $figures "unreached\t$group\t$pin"
    continue
  }
  lassign $best arrival launch start inside end
  if {$launch eq ""} {
    set launch [get_property [get_pins [string range $start 0 [string last / $start]]CLK] arrival_min_rise]
  }
  puts $figures [format "pin\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s" $group $pin \
                   $arrival $launch $partition_mean($n) $start $inside $end]
}

puts $figures "end\t$corner"
close $figures
