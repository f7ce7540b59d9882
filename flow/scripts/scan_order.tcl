# ============================================================================
# scan_order.tcl : scan chains re-ordered by clock leaf
# ============================================================================

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

proc scan_is_latch {inst} {
  expr {[[$inst getMaster] getName] eq $::scan_lockup_cell}
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flop SI and lockup latch D pins on a net. Placement repair may have
# buffered a scan link, so buffers are looked through.
proc scan_loads {net} {
  set loads {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads $iterm
      } elseif {[scan_is_latch $inst] && $pin eq "D"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      }
    }
  }
  return $loads
}

proc scan_port_driver {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc scan_trace {index} {
  set net [[find_port "scan_in\[$index\]"] getNet]
  set chain {}
  set seen {}
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan order: [$net getName] reaches [llength $loads] scan inputs"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen $inst]} {
      error "scan order: chain $index passes [$inst getName] twice"
    }
    dict set seen $inst 1
    lappend chain $inst
    set net [[$inst findITerm [expr {[scan_is_latch $inst] ? "Q" : "QN"}]] getNet]
  }
  if {[llength $chain] == 0 || [scan_port_driver [find_port "scan_out\[$index\]"]] ne [lindex $chain end]} {
    error "scan order: chain $index does not end on scan_out\[$index\]"
  }
  return $chain
}

# Leaf changes between neighbouring flops, and the link length in microns.
# Links to and from a lockup latch change clock tree by design and are not
# counted as leaf changes.
proc scan_links {chain} {
  set changes 0
  set length 0
  foreach previous [lrange $chain 0 end-1] following [lrange $chain 1 end] {
    lassign [scan_center $previous] x0 y0
    lassign [scan_center $following] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {![scan_is_latch $previous] && ![scan_is_latch $following]
        && [scan_leaf $previous] ne [scan_leaf $following]} {
      incr changes
    }
  }
  list $changes [expr {double($length) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Nearest flop first, from the flop placed last
proc scan_nearest_walk {from insts} {
  lassign [scan_center $from] x y
  set left [lmap inst $insts {list $inst {*}[scan_center $inst]}]
  set walk {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set i 0
    foreach item $left {
      lassign $item inst item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $left $best] inst x y
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  return $walk
}

# Clock nets from a leaf up to its root, through buffers and clock gates
proc scan_leaf_path {net} {
  set leaf [$net getName]
  if {![info exists ::scan_leaf_paths($leaf)]} {
    set path {}
    while {$net ne "NULL"} {
      lappend path [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    set ::scan_leaf_paths($leaf) $path
  }
  return $::scan_leaf_paths($leaf)
}

# Tree levels from the leaf of one flop up to the net that it shares with
# the leaf of another
proc scan_leaf_levels {from to} {
  set from_path [scan_leaf_path [[$from findITerm CLK] getNet]]
  set level 0
  foreach name [scan_leaf_path [[$to findITerm CLK] getNet]] {
    if {$name in $from_path} {
      return $level
    }
    incr level
  }
  return $level
}

# From the segment's first flop, the next leaf is the one with a flop nearest
# to the flop placed last, and the flops of a leaf are walked nearest first.
# Each tree level between the next leaf and the net that it shares with the
# last one counts as scan_leaf_level_um more, because the hold check of the
# link then takes the derates on both branches below that net. The
# segment's first and last flops stay where they are, so the scan ports, the
# lockup latches and the chain end rule are left as stitched.
proc scan_leaf_order {flops} {
  if {[llength $flops] < 3} {
    return $flops
  }
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [scan_leaf $inst] $inst
  }
  set order [list $head]
  set head_leaf [scan_leaf $head]
  if {[dict exists $groups $head_leaf]} {
    lappend order {*}[scan_nearest_walk $head [dict get $groups $head_leaf]]
    dict unset groups $head_leaf
  }
  set last_group {}
  set tail_leaf [scan_leaf $tail]
  if {[dict exists $groups $tail_leaf]} {
    set last_group [dict get $groups $tail_leaf]
    dict unset groups $tail_leaf
  }
  while {[dict size $groups] > 0} {
    set from [lindex $order end]
    lassign [scan_center $from] x y
    set best ""
    set best_cost -1
    dict for {leaf insts} $groups {
      set nearest -1
      foreach inst $insts {
        lassign [scan_center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      set cost [expr {double($nearest) / $::dbu
        + $::scan_leaf_level_um * [scan_leaf_levels $from [lindex $insts 0]]}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend order {*}[scan_nearest_walk $from [dict get $groups $best]]
    dict unset groups $best
  }
  lappend order {*}[scan_nearest_walk [lindex $order end] $last_group] $tail
  return $order
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched {}
set traced 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [scan_trace $index]
  lappend stitched $chain
  foreach inst $chain {
    if {![scan_is_latch $inst]} {
      incr traced
    }
  }
}
if {$traced != $scan_flops} {
  error "scan order: $traced of $scan_flops scan flops on the chains"
}

# Segments between lockup latches are re-ordered on their own
set ordered {}
foreach chain $stitched {
  if {!$scan_leaf_order} {
    lappend ordered $chain
    continue
  }
  set result {}
  set segment {}
  foreach inst $chain {
    if {[scan_is_latch $inst]} {
      lappend result {*}[scan_leaf_order $segment] $inst
      set segment {}
    } else {
      lappend segment $inst
    }
  }
  lappend result {*}[scan_leaf_order $segment]
  lappend ordered $result
}

# Rewiring
set predecessor {}
foreach chain $stitched {
  foreach previous [lrange $chain 0 end-1] following [lrange $chain 1 end] {
    dict set predecessor $following $previous
  }
}
set stale_nets {}
set rewired 0
foreach chain $ordered {
  foreach previous [lrange $chain 0 end-1] following [lrange $chain 1 end] {
    if {[scan_is_latch $previous] || [scan_is_latch $following]
        || [dict get $predecessor $following] eq $previous} {
      continue
    }
    set si [$following findITerm SI]
    lappend stale_nets [[$si getNet] getName]
    $si disconnect
    $si connect [output_net $previous QN]
    incr rewired
  }
}
# Buffers that placement repair put on a scan link now drive nothing
foreach name [lsort -unique $stale_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_drivers $net
  }
}

# Listing and report
set listing [open $results/scan_chains.tsv w]
set report [open $results/reports/scan_chains.txt w]
set changes_before 0
set changes_after 0
set wire_before 0.0
set wire_after 0.0
set index 0
foreach chain $ordered original $stitched {
  set length 0
  set lockups 0
  foreach inst $chain {
    if {[scan_is_latch $inst]} {
      incr lockups
      continue
    }
    puts $listing "$index\t$length\t[$inst getName]\t[clock_root [$inst findITerm CLK]]"
    incr length
  }
  lassign [scan_links $original] before_changes before_wire
  lassign [scan_links $chain] after_changes after_wire
  puts $report [format "chain %d  %5d flops  %d lockup latches  root %s  leaf changes %d to %d  links %.0f to %.0f um" \
    $index $length $lockups [clock_root [[lindex $chain 0] findITerm CLK]] \
    $before_changes $after_changes $before_wire $after_wire]
  incr changes_before $before_changes
  incr changes_after $after_changes
  set wire_before [expr {$wire_before + $before_wire}]
  set wire_after [expr {$wire_after + $after_wire}]
  incr index
}
close $listing
close $report
puts [format "scan order: %d scan links rewired, leaf changes %d before and %d after, links %.0f um before and %.0f um after" \
  $rewired $changes_before $changes_after $wire_before $wire_after]
