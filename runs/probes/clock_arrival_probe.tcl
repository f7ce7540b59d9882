# ============================================================================
# clock_arrival_probe.tcl : clock arrivals of a partition database
# ============================================================================
# A probe, not a flow stage. It opens one of the partition's databases at one
# corner, with the flow's wire estimate and the partition's constraints less
# their driving cells (as its timing views are written), and writes every
# register clock pin's late rising arrival to $PROBE_OUT.tsv with the clock,
# the clock gate ahead of it and whether it is a crossing register. Run with
# the flow's environment (FLOW_* as the stage rules set them) and:
#   PROBE_DB          database to open
#   PROBE_CORNER      slow or fast
#   PROBE_PARASITICS  placement or global_routing
#   PROBE_OUT         output name, without suffix
# Arrivals count from the clk_core pin. The clk_vault figures carry the
# constraints' source latency, which the summary takes off again.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
set corner $::env(PROBE_CORNER)
if {$corner eq "slow"} {
  set libraries [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)]
} else {
  set libraries [concat $::env(FLOW_FAST_LIBERTY) $::env(FLOW_FAST_MACRO_LIBERTY)]
}
foreach liberty $libraries {
  read_liberty $liberty
}
read_db $::env(PROBE_DB)

# Constraints without driving cells
set sdc_text [read [open $::env(FLOW_SDC)]]
set probe_sdc $::env(PROBE_OUT).sdc
set file [open $probe_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_constraints $probe_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(PROBE_PARASITICS)

# Crossing registers
set crossing {}
foreach {from to} {clk_core clk_vault clk_vault clk_core} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property [get_property $path startpoint] is_port]} {
      continue
    }
    lappend ends $pin
    dict set crossing [get_full_name [$pin instance]] 1
  }
  foreach start [get_fanin -to $ends -flat -startpoints_only -trace_arcs timing] {
    if {[get_property $start is_register_clock]} {
      dict set crossing [get_full_name [$start instance]] 1
    }
  }
}

# Arrivals
# Each clock pin's path is walked back to the port for the first clock gate
# on it and for the divider's root buffer, whose registers are left out of
# the skew
set block [ord::get_db_block]
set root_buffers [lmap {name pin} $cts_root_sinks {set name}]
set out [open $::env(PROBE_OUT).tsv w]
puts $out "register\tclock\tarrival_ps\tgate\tcrossing\tdivider"
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"
      || ([$inst findITerm Q] eq "NULL" && [$inst findITerm QN] eq "NULL")} {
    continue
  }
  set pin [sta::find_pin [$clock_iterm getName]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    continue
  }
  set gate -
  set divider 0
  set net [$clock_iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      if {[$driver getName] in $root_buffers} {
        set divider 1
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set register [get_full_name [$pin instance]]
  puts $out [format "%s\t%s\t%.1f\t%s\t%d\t%d" $register [lindex $clocks 0] \
    [get_property $pin arrival_max_rise] $gate [dict exists $crossing $register] $divider]
}
close $out

set path [lindex [find_timing_paths -to [get_ports clk_vault_out] -path_delay max] 0]
puts [format "probe: clk_vault_out at %.1f ps" [get_property [lindex [get_property $path points] end] arrival]]
