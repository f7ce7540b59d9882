# ============================================================================
# eco.tcl : slew and hold repair on the routed database at one corner
# ============================================================================
# The flow repairs hold at the tree and at global routing on estimated
# parasitics. On the extracted layout of run r12 the top still missed hold by
# 128 ps at FF on 470 endpoints, most of them partition outputs into the
# top's registers with setup slack to spare. This stage extracts the routed
# layout, repairs slew (where the level asks for it) and hold on it, places
# the new cells with every other cell locked, routes globally again and then
# routes every guided net in detail.

source [file dirname [info script]]/common.tcl

# A corner that the level's settings leave out passes the database on
# unchanged
set corner $::env(FLOW_CORNER)
set upstream $::env(FLOW_UPSTREAM)
if {$corner ni $eco_corners} {
  # A plain cp dates the copy now; Tcl's file copy keeps the upstream
  # database's date, older than this stage's key, and make would then run
  # the stage again every time
  exec cp $results/$upstream.odb $results/$stage.odb
  puts "eco: no repair at the $corner corner, database passed on"
  exit
}

# One corner
# Each corner is repaired in a session of its own, so that every clock takes
# that corner's latency (hold.tcl), with the hold stage's constraints
read_libraries
read_db $results/$upstream.odb
set ::clock_tree_built 1
read_constraints [expr {[info exists hold_sdc] ? $hold_sdc : ""}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The last corner's session routes what every corner changed. An earlier one
# places its cells and clears the wires of the nets it touched, which the
# next one's extraction then sees as pins alone, a little early for hold.
set eco_route [expr {$corner eq [lindex $eco_corners end]}]

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

proc eco_summary {label} {
  set line [format "eco %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d hold endpoints failing" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::endpoint_violation_count min]]
  puts $line
  return $line
}

eco_extract $stage.before
set summary [list [eco_summary "routed"]]

# Cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Slew and capacitance first, where the level asks for it, on the extracted
# wires: the routed partition of r08 left 16 pins over the slew limit at SS
# that the estimates of the earlier stages had passed. Hold then, with setup
# protected: a hold buffer that would break a setup check is not inserted,
# so endpoints with no setup slack to give stay as misses.
# The global router follows every change from here. Setup repair needs it in
# a session that does not route as well: resizing a cell with no incremental
# global route open crashed in its callback (run r25, signal 11 in
# GlobalRouter::addDirtyNet from dbInst::swapMaster). A session that does not
# route leaves it open and saves, so its guides are made again by the next.
set setup_repair [expr {$corner in $setup_repair_corners}]
if {$eco_route || $setup_repair} {
  global_route -start_incremental
}
if {$eco_repair_design && $corner eq "slow"} {
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
}
# Setup at the corners that the settings name, with this corner's own
# latencies (hold.tcl), ahead of hold. On the routed layout only cells are
# sized or swapped in threshold voltage: the rebuffering move crashed in the
# global router's pin lookup on this database (run r25, signal 11 in
# GlobalRouter::getPinGridPositions, before the incremental route was opened
# here), and pin swaps, clones and removed buffers change connections that
# the reroute below does not follow.
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization_percent \
    -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $max_utilization_percent \
  -max_buffer_percent $eco_hold_buffer_percent -setup_margin [dict get $hold_setup_margin_ps $corner]

# Placement of new and resized cells only
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $touched] new or resized cells"

# Nets to route again: every net on a new or resized cell
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
if {!$eco_route} {
  save_stage
  lappend summary [eco_summary "repaired, not yet routed"]
  set file [open $results/reports/$stage.txt w]
  puts $file [join $summary "\n"]
  puts $file "[llength $touched] new or resized cells, [dict size $nets] nets cleared for the next session to route"
  close $file
  file delete $results/$stage.before.spef
  exit
}
global_route -end_incremental

# Global routing started on a database read from disk has no routes of its
# own, so the incremental pass guides every net, and the detailed router
# then routes each guided net again. Left in place, the old wires of those
# nets stand as shorts against the new ones (trial r14e: 684,255 violations
# in the first pass). The wires of every guided net are therefore cleared,
# so that the router starts from the guides alone.
set guided 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    continue
  }
  incr guided
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $guided nets guided, the old wires of $cleared of them cleared"
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $results/reports/$stage.drc.rpt -verbose 1 \
  -droute_end_iter $eco_droute_end_iteration

# The database is saved ahead of extraction, which drops the router's
# patches: saved after it, the first trial's layout failed sign-off's
# routing rules on 15,404 M2 minimum-area shapes that the router had mended
save_stage

# Timing after the round
eco_extract $stage.after
lappend summary [eco_summary "repaired"]
set file [open $results/reports/$stage.txt w]
puts $file [join $summary "\n"]
puts $file "[llength $touched] new or resized cells, [dict size $nets] nets routed again"
close $file
file delete $results/$stage.before.spef $results/$stage.after.spef
