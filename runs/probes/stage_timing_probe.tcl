# ============================================================================
# stage_timing_probe.tcl : partition stage timing by mode and corner
# ============================================================================
# A probe, not a flow stage. It reads a partition database with the slow and
# fast corners' cells, applies one mode's constraints with the tree built and
# prints setup and hold for each corner, with the worst hold paths into scan
# inputs and from the chain inputs. Run from the project's root with
# openroad and:
#   PROBE_ODB           database to read (tree or global route stage)
#   PROBE_SDC           the mode's constraints
#   PROBE_SLOW_LIBERTY  slow-corner Liberty files
#   PROBE_FAST_LIBERTY  fast-corner Liberty files
#   PROBE_OUT           report file
#   PROBE_SETTINGS      optional: the level's settings, to route the database
#                       again as the global route stage does and time it on
#                       the routes' parasitics instead of the placement's
#   PROBE_FREE          optional: ports whose case analysis is lifted. OpenSTA
#                       passes no clock edge through a clock gate whose test
#                       enable is held at 1, so in shift mode scan_en is
#                       freed to time the registers behind the gates.
# The database keeps no routes, so a global route stage is routed again here.
# Its repair is done, and the same placement gives the same routes.

define_corners slow fast
foreach liberty $::env(PROBE_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(PROBE_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(PROBE_ODB)

set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_FREE)]} {
  unset_case_analysis [get_ports $::env(PROBE_FREE)]
}

if {[info exists ::env(PROBE_SETTINGS)]} {
  source $::env(PROBE_SETTINGS)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  foreach adjustment $route_adjustments {
    lassign $adjustment layer value
    set_global_routing_layer_adjustment $layer $value
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(PROBE_OUT) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
    set worst ""
    if {[llength $paths]} {
      set first [lindex $paths 0]
      set worst "  [get_full_name [get_property $first startpoint]] to [get_full_name [get_property $first endpoint]]"
    }
    puts $out [format "%-5s %-5s worst %8.1f ps  total %10.1f ps  endpoints %6d%s" $corner \
                 [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side -corner $corner] \
                 [sta::total_negative_slack -$side -corner $corner] [llength $paths] $worst]
  }
  set links [find_timing_paths -path_delay min -corner $corner -to [get_pins -hierarchical */SI] \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $links]} {
    set worst [lindex $links 0]
    puts $out [format "%-5s scan inputs worst hold %8.1f ps  endpoints %6d  %s to %s" $corner \
                 [get_property $worst slack] [llength $links] [get_full_name [get_property $worst startpoint]] \
                 [get_full_name [get_property $worst endpoint]]]
  } else {
    puts $out [format "%-5s scan inputs worst hold met" $corner]
  }
  set chain [find_timing_paths -path_delay min -corner $corner -from [get_ports -quiet scan_in*] \
               -group_path_count 100 -endpoint_path_count 1]
  if {[llength $chain]} {
    set worst [lindex $chain 0]
    puts $out [format "%-5s chain inputs worst hold %8.1f ps  %s to %s" $corner [get_property $worst slack] \
                 [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Registers that no clock of the mode reaches
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
puts $out "registers clocked: [dict size $clocked] of [llength [all_registers -clock_pins]]"
close $out
