# ============================================================================
# bus_electrical_probe.tcl : slew and load at SS, TT and FF after global route
# ============================================================================
# A probe, not a flow stage. It opens the top's global-route database with
# the flow's environment of that stage (FLOW_SETTINGS, FLOW_RESULTS,
# FLOW_SDC, FLOW_LIBERTY, FLOW_MACRO_LIBERTY, FLOW_FAST_LIBERTY,
# FLOW_FAST_MACRO_LIBERTY, FLOW_PLATFORM_DIR), estimates the parasitics from
# the stored routes as the stage does, and counts the pins over their slew
# and capacitance limits at each corner, all of them and those of the
# die-switch bus. The typical corner reads the kit's TT files beside the SS
# ones and the partition's typical view. Optional:
#   PROBE_ODB   database, by default 10_global_route.odb of the level
#   PROBE_OUT   prefix of the reports, by default $FLOW_RESULTS/reports/bus

source $::env(FLOW_SETTINGS)

# Corners
define_corners slow typical fast
set typical_liberty [lmap liberty [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] {
  string map {_SS_ _TT_ abstract_slow abstract_typical} $liberty
}]
foreach {corner libraries} [list \
    slow    [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)] \
    typical $typical_liberty \
    fast    [concat $::env(FLOW_FAST_LIBERTY) $::env(FLOW_FAST_MACRO_LIBERTY)]] {
  foreach liberty $libraries {
    read_liberty -corner $corner $liberty
  }
}

# Design and parasitics
set odb $::env(FLOW_RESULTS)/10_global_route.odb
if {[info exists ::env(PROBE_ODB)]} {
  set odb $::env(PROBE_ODB)
}
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

# Stretches of the bus: the nets on the repeaters' pins
set bus_nets {}
foreach pin [get_pins dsw_repeater_*/A] {
  lappend bus_nets [get_nets -of_objects $pin]
}
foreach pin [get_pins dsw_repeater_*/Y] {
  lappend bus_nets [get_nets -of_objects $pin]
}
set bus_pins [dict create]
foreach pin [get_pins -of_objects $bus_nets] {
  dict set bus_pins [get_full_name $pin] 1
}

# Pins over their limits
set out $::env(FLOW_RESULTS)/reports/bus
if {[info exists ::env(PROBE_OUT)]} {
  set out $::env(PROBE_OUT)
}
foreach corner {slow typical fast} {
  set report $out.$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
  set counts [dict create slew 0 slew_bus 0 capacitance 0 capacitance_bus 0]
  set kind ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "max slew*" $line]} {
      set kind slew
    } elseif {[string match "max capacitance*" $line]} {
      set kind capacitance
    } elseif {$kind ne "" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\((VIOLATED|MET)\)} $line -> pin]} {
      dict incr counts $kind
      if {[dict exists $bus_pins $pin]} {
        dict incr counts ${kind}_bus
      }
    }
  }
  close $file
  puts [format "%-8s slew over: %5d (bus %4d)   capacitance over: %4d (bus %4d)" $corner \
    [dict get $counts slew] [dict get $counts slew_bus] \
    [dict get $counts capacitance] [dict get $counts capacitance_bus]]
}

# Worst slew on the bus at each corner
# A limit of 1 ps on the design lists every pin with its slew, and those of
# the stretches are kept.
set_max_transition 1 [current_design]
foreach corner {slow typical fast} {
  set report $out.$corner.bus.rpt
  report_check_types -max_slew -violators -corner $corner > $report
  set worst 0
  set worst_pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)} $line -> pin slew]
        && [dict exists $bus_pins $pin] && $slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  close $file
  puts [format "%-8s worst slew on the bus %s at %s" $corner $worst $worst_pin]
}
