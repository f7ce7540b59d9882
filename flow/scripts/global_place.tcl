# ============================================================================
# global_place.tcl : global placement and scan stitching by location
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 6_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Global placement
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Fenced registers
# The die-switch stages are moved into their end columns now, so that the
# chains are stitched from where they will stand. Stitched from their global
# positions, the east stage's scan links ran back across the die.
foreach fence $fences {
  lassign $fence name pattern box
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set x [expr {max($x0, min($x, $x1 - [[$inst getMaster] getWidth]))}]
      set y [expr {max($y0, min($y, $y1 - [[$inst getMaster] getHeight]))}]
      $inst setLocation $x $y
      foreach follower [fence_followers $inst] {
        $follower setLocation $x $y
      }
    }
  }
}

# Cells that a level places itself
# A level's settings may name a script that places cells of its own before
# the chains are stitched, such as the top's die-switch stages and repeaters.
if {[info exists placement_prepare_script]} {
  source [file join [file dirname [info script]] $placement_prepare_script]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan flops by clock tree
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}

# Chains per clock tree, in proportion to its flops
set shares {}
dict for {root flops} $domains {
  lappend shares [list $root [llength $flops]]
}
set shares [lsort -integer -decreasing -index 1 $shares]
set chain_plan {}
set chains_left $scan_chains
foreach share $shares {
  lassign $share root count
  set left_roots [expr {[llength $shares] - [llength $chain_plan]}]
  set count_chains [expr {max(1, round(double($scan_chains) * $count / $flop_count))}]
  set count_chains [expr {min($count_chains, $chains_left - $left_roots + 1)}]
  if {$count_chains < 1} {
    set count_chains 0
  }
  lappend chain_plan [list $root $count_chains]
  incr chains_left -$count_chains
}

# Order by location
# Each clock tree is cut into vertical stripes of equal flop count, one per
# chain, and each stripe is walked in bands of one row height, alternating
# direction, so that chain wires stay short. Keeping the flops of one clock
# gate together instead made the scan links of sparse gated registers run
# across the partition, and global routing overflowed.
proc location_order {flops stripes} {
  set band [expr {$::row_band * $::dbu}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set per_stripe [expr {int(ceil(double([llength $by_x]) / $stripes))}]
  set result {}
  for {set s 0} {$s < $stripes} {incr s} {
    set stripe [lrange $by_x [expr {$s * $per_stripe}] [expr {($s + 1) * $per_stripe - 1}]]
    set keyed [lmap item $stripe {
      lassign $item inst x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      list $inst $row $key
    }]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend result [lmap item $keyed {lindex $item 0}]
  }
  return $result
}

set chains {}
foreach plan $chain_plan {
  lassign $plan root count_chains
  set flops [dict get $domains $root]
  if {$count_chains == 0} {
    # More clock trees than chains: join the last chain through a lockup latch
    set last [lindex $chains end]
    lset chains end [concat $last [list lockup] [lindex [location_order $flops 1] 0]]
  } else {
    foreach chain [location_order $flops $count_chains] {
      lappend chains $chain
    }
  }
}

# Chain ends
# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan port unsynchronized. Such a flop trades places with the
# nearest flop before it in the chain.
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  set end [lindex $chain $last]
  if {$end ne "lockup" && [string match $scan_chain_end_avoid [$end getName]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $chain $i]
      if {$other ne "lockup" && ![string match $scan_chain_end_avoid [$other getName]]} {
        lset chain $last $other
        lset chain $i $end
        break
      }
    }
  }
  set chain
}]

# Stitching
set scan_enable [port_net scan_en]
set report [open $results/reports/scan_chains.txt w]
set listing [open $results/scan_chains.tsv w]
set latch_master [$db findMaster $scan_lockup_cell]
set index 0
foreach chain $chains {
  set previous_net [port_net "scan_in\[$index\]"]
  set previous_inst ""
  set length 0
  set lockups 0
  foreach inst $chain {
    if {$inst eq "lockup"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index\_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
      incr lockups
      continue
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    puts $listing "$index\t$length\t[$inst getName]\t[clock_root [$inst findITerm CLK]]"
    set previous_net [output_net $inst QN]
    set previous_inst $inst
    incr length
  }
  set out_bterm [find_port "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_drivers $old_net
  }
  $out_bterm connect $previous_net
  puts $report [format "chain %d  %5d flops  %d lockup latches  root %s" $index $length $lockups \
    [clock_root [[lindex $chain 0] findITerm CLK]]]
  incr index
}
close $listing
close $report
file copy -force $results/scan_chains.tsv $results/scan_chains_placed.tsv

# Port buffers
# Every data port gets a buffer of its own once the chains have rewired the
# scan ports. The command leaves clock ports and ports held by case analysis
# alone.
buffer_ports -inputs -outputs

# Timing
report_placed_timing

save_stage
