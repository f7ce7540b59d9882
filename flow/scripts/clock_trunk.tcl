# ============================================================================
# clock_trunk.tcl : the top's own clock trunk, sourced by cts.tcl
# ============================================================================

# Left to itself, the tree builder put the partition clock pins and the top's
# clock network on one net and balanced the top's registers to the
# partitions' insertion delay, about 800 ps behind the port. The root here
# (the scan clock mux beside the port) drives one buffer for the four
# partition pins, one for the die-switch columns and one for the rest, and
# the earlier of the top's registers and the partitions' registers (pin
# arrival plus the view's insertion delay) is then delayed to the other.

# ----------------------------------------------------------------------------
# Network helpers
# ----------------------------------------------------------------------------
proc trunk_find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "clock trunk: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "clock trunk: no pin $name"
  }
  return $iterm
}

proc trunk_new_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  # The net takes a name of its own: a wire and a cell of one name stop
  # every Verilog reader of the final netlist (run r12)
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $inst
}

# Insertion delay of a block's clock pin in its slow timing view, at the
# slew that the pin sees (ps). The partition's views give it as a table of
# the pin's slew (trial r21c read a view of one value).
proc trunk_block_latency {master pin slew} {
  foreach liberty $::env(FLOW_MACRO_LIBERTY) {
    set file [open $liberty]
    set text [read $file]
    close $file
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text $cell]
    set arc [string first max_clock_tree_path $text $start]
    if {$start < 0 || $arc < 0
        || ![regexp -start $arc {cell_rise\((\w*)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock trunk: no insertion delay for $master/$pin in $liberty"
    }
    set values [lmap value [split $values ,] {string trim $value}]
    if {[llength $values] == 1} {
      return [lindex $values 0]
    }
    set table [string first "lu_table_template($template)" $text]
    set first [string first "index_1(\"" $text $table]
    set end [string first "\")" $text $first]
    set index [string range $text [expr {$first + 9}] [expr {$end - 1}]]
    if {$table < 0 || $first < 0 || [llength [split $index ,]] != [llength $values]} {
      error "clock trunk: no slew index for $master/$pin in $liberty"
    }
    set index [lmap value [split $index ,] {string trim $value}]
    set last [expr {[llength $index] - 1}]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index $last])}]
    for {set i 0} {$i < $last} {incr i} {
      if {$slew <= [lindex $index [expr {$i + 1}]]} {
        break
      }
    }
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
  }
  error "clock trunk: no timing view of $master"
}

proc trunk_pin_slew {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] slew_max_rise]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Builds the repeater trunk to the partition clock pins and splits the root's
# net. Returns every clock net below the top's own network buffer, as one
# string of names, which is the form the tree builder's -clk_nets reads.
proc build_clock_trunk {} {
  global clock_trunk_root clock_trunk_tree clock_trunk_block_drivers clock_trunk_buffer
  global clock_trunk_pin_offset clock_trunk_register_drivers clock_trunk_root_master
  set block [ord::get_db_block]
  set root [$block findInst $clock_trunk_root]
  if {$root eq "NULL"} {
    error "clock trunk: no root $clock_trunk_root"
  }
  set root_net [[$root findITerm Y] getNet]
  set root_loads [$root_net getITerms]

  # Fences
  # The die-switch columns are fenced for placement only. Hold repair puts
  # buffers beside their registers, and the legalizer could not place them
  # inside a fence that they do not belong to (DPL-0036, 573 cells), so the
  # fences go once the registers stand.
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  # Root at the clock port
  # The scan clock mux is moved beside the trunk's first repeater, so that
  # both clocks reach the trunk by the same short wire
  lassign [lindex $clock_trunk_tree 0] root_name parent x y
  $root setLocation [ord::microns_to_dbu [expr {$x - 2.0}]] [ord::microns_to_dbu $y]
  replace_cell [get_cells $clock_trunk_root] $clock_trunk_root_master

  # Repeaters to the partitions
  foreach entry $clock_trunk_tree {
    lassign $entry name parent x y
    if {$parent eq "root"} {
      set net $root_net
    } else {
      set net [[[$block findInst $parent] findITerm Y] getNet]
    }
    trunk_new_buffer $name $clock_trunk_buffer $net \
      [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }

  # One buffer at each partition pin
  # A partition's clk_core pin carries about 16 fF of its own clock net.
  # Driven from a repeater that it shared with the neighbouring pin, 150 um
  # away, each outer pin took 83 ps longer than the inner one (run r20).
  set index 0
  foreach {pin driver} $clock_trunk_block_drivers {
    set iterm [trunk_find_iterm $pin]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    set buffer [trunk_new_buffer clk_trunk_pin$index $clock_trunk_buffer \
      [[[$block findInst $driver] findITerm Y] getNet] $x \
      [expr {$y + [ord::microns_to_dbu $clock_trunk_pin_offset]}]]
    $iterm connect [[$buffer findITerm Y] getNet]
    incr index
  }

  # Register columns
  # Registers whose names match a pattern take the clock from a trunk branch
  # of their own, and the tree builder builds their tree below its end.
  set column_nets {}
  foreach {pattern driver} $clock_trunk_register_drivers {
    set net [[[$block findInst $driver] findITerm Y] getNet]
    set count 0
    foreach iterm $root_loads {
      if {[$iterm getNet] eq $root_net && [[$iterm getMTerm] getName] eq "CLK"
          && [string match $pattern [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $net
        incr count
      }
    }
    puts "clock trunk: $count registers $pattern on $driver"
    lappend column_nets [$net getName]
  }

  # The top's own network
  lassign [lindex $clock_trunk_tree 0] root_name parent x y
  set top_buffer [trunk_new_buffer clk_trunk_top $clock_trunk_buffer $root_net \
    [ord::microns_to_dbu [expr {$x + 2.0}]] [ord::microns_to_dbu $y]]
  set top_net [[$top_buffer findITerm Y] getNet]
  foreach iterm $root_loads {
    if {[$iterm isOutputSignal] || [$iterm getNet] ne $root_net} {
      continue
    }
    $iterm disconnect
    $iterm connect $top_net
  }

  # The trunk stands before the tree is built
  # The tree builder moved clk_trunk_top, the driver of the net that it was
  # given, 62 um to the middle of the top's registers, and the root mux's
  # weak output then drove that wire. The partition pins moved by 34 ps once
  # a delay buffer stood between the two (trial r21c). The trunk, the mux and
  # the pin buffers are legalized here, held in place, and put back where
  # they stand once the tree is built (restore_clock_trunk).
  detailed_placement
  set ::clock_trunk_places {}
  foreach inst [concat [list $root] [$block getInsts]] {
    if {$inst eq $root || [string match clk_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      dict set ::clock_trunk_places [$inst getName] [$inst getLocation]
    }
  }

  # The tree builder gets the top buffer's net and every clock net below it,
  # and the register columns' nets
  lassign [clock_walk $top_net {}] nets sinks
  set names [concat [lmap net $nets {$net getName}] $column_nets]
  puts "clock trunk: [expr {[llength $clock_trunk_block_drivers] / 2}] block pins,\
    [llength $sinks] sinks on [llength $nets] nets below clk_trunk_top"
  return [join $names " "]
}

proc restore_clock_trunk {} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name place} $::clock_trunk_places {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr moved
    }
    $inst setPlacementStatus FIRM
  }
  puts "clock trunk: $moved trunk cells put back after the tree"
}

proc balance_clock_trunk {} {
  global clock_trunk_block_drivers clock_trunk_link_pin clock_trunk_link_gate
  global clock_trunk_register_drivers
  set block [ord::get_db_block]
  set top_buffer [$block findInst clk_trunk_top]
  set top_net [[$top_buffer findITerm Y] getNet]

  # The top's own tree, its gates, blocks and register subtrees to the latest
  clock_balance_root trunk_top $top_net {}

  # Partition pins to the latest of them
  set pins {}
  set latest 0.0
  foreach {name driver} $clock_trunk_block_drivers {
    set iterm [trunk_find_iterm $name]
    lappend pins $iterm
    set latest [expr {max($latest, [clock_mean_arrival [list $iterm]])}]
  }
  set index 0
  foreach iterm $pins {
    clock_pad trunk_block$index $iterm [list $iterm] $latest
    incr index
  }

  # Partition registers: pin arrival plus the view's insertion delay
  set first [lindex $pins 0]
  set latency [trunk_block_latency [[[$first getInst] getMaster] getName] \
    [[$first getMTerm] getName] [trunk_pin_slew $first]]
  set blocks [expr {[clock_mean_arrival $pins] + $latency}]

  # The top's clk_core registers, the link gate's branch left out, and
  # whichever of the two branches is earlier delayed to the other. The
  # clock-control flops (synchronizers, clear delay, div_clear source and the
  # link divider) are on the muxed root's tree with every other register.
  lassign [clock_walk $top_net [list $clock_trunk_link_gate]] nets core_sinks
  set core [clock_mean_arrival $core_sinks]
  puts [format "clock trunk: partition registers at %.1f ps (pins plus %.1f ps), top registers at %.1f ps" \
    $blocks $latency $core]
  if {$core < $blocks} {
    clock_pad trunk_core [$top_buffer findITerm A] $core_sinks $blocks
  } else {
    set root [$block findInst [lindex [lindex $::clock_trunk_tree 0] 0]]
    clock_pad trunk_blocks [$root findITerm A] $pins [expr {$core - $latency}]
  }

  # Link registers against the top's registers
  set gate_out [[[$block findInst $clock_trunk_link_gate] findITerm GCLK] getNet]
  lassign [clock_walk $gate_out {}] nets link_sinks
  clock_pad trunk_link [trunk_find_iterm $clock_trunk_link_pin] $link_sinks [clock_mean_arrival $core_sinks]
  if {[info exists ::clock_trunk_link_port]} {
    forward_link_clock $link_sinks
  }

  # Register columns to the partition registers
  set blocks [expr {[clock_mean_arrival $pins] + $latency}]
  set columns {}
  foreach {pattern driver} $clock_trunk_register_drivers {
    set column_buffer [$block findInst $driver]
    lassign [clock_walk [[$column_buffer findITerm Y] getNet] {}] nets column_sinks
    clock_pad trunk_[string map {clk_trunk_ ""} $driver] [$column_buffer findITerm A] $column_sinks $blocks
    lappend columns $driver [clock_mean_arrival $column_sinks]
  }

  puts [format "clock trunk: partition registers at %.1f ps, top clk_core registers at %.1f ps,\
    link registers at %.1f ps" $blocks [clock_mean_arrival $core_sinks] [clock_mean_arrival $link_sinks]]
  foreach {driver arrival} $columns {
    puts [format "clock trunk: registers on %s at %.1f ps" $driver $arrival]
  }
  if {[info exists ::clock_trunk_forwarded]} {
    balance_forwarded_clocks
  }
  detailed_placement
  estimate_parasitics -placement
}

# Forwarded link clock
# clk_link_out hangs on the link tree's root net, one tree insertion ahead of
# the link registers, and the link port budgets count from it. It gets a
# buffer of its own beside the port, delayed until the clock leaves it as
# the link registers take clk_link.
proc forward_link_clock {link_sinks} {
  lassign $::clock_trunk_link_port port master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock trunk: no port $port"
  }
  set root_net [$bterm getNet]
  # The root net gives up the port, and with it the port's name: keeping it,
  # the written netlist tied the root net and the buffer's net to the port
  # (run r26)
  if {[$root_net getName] eq $port} {
    $root_net rename ${port}_root
  }
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  set buffer [trunk_new_buffer ${port}_buffer $master $root_net $x $y]
  set port_net [[$buffer findITerm Y] getNet]
  $bterm connect $port_net
  estimate_parasitics -placement
  set target [clock_mean_arrival $link_sinks]
  set count [clock_pad trunk_link_out [$buffer findITerm A] [list [$buffer findITerm Y]] $target $buffer]
  puts [format "clock trunk: %s at %.1f ps with %d delay buffers, link registers at %.1f ps" \
    $port [clock_mean_arrival [list [$buffer findITerm Y]]] $count $target]
}

# Forwarded divided clocks
# A partition's divided clock leaves its clk_vault_out pin and comes back on
# its clk_vault pin, ahead of the partition's own tree, and the top taps the
# loop for the port. The port's buffer is delayed until the clock leaves the
# port as the partition's registers take it (pin arrival plus the view's
# insertion delay). Tapped straight from the loop, the port led the
# registers by the whole tree, and every vault read bit missed hold at the
# partition pins by up to 231 ps at SS (run r19).
proc balance_forwarded_clocks {} {
  global clock_trunk_forwarded
  set block [ord::get_db_block]
  foreach {port pin} $clock_trunk_forwarded {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock trunk: no port $port"
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "clock trunk: $port has no port buffer"
    }
    set block_pin [trunk_find_iterm $pin]
    set latency [trunk_block_latency [[[$block_pin getInst] getMaster] getName] \
      [[$block_pin getMTerm] getName] [trunk_pin_slew $block_pin]]
    set target [expr {[clock_mean_arrival [list $block_pin]] + $latency}]
    set label [string map {_out ""} $port]
    set count [clock_pad trunk_$label [$driver findITerm A] [list [$driver findITerm Y]] $target $driver]
    puts [format "clock trunk: %s at %.1f ps with %d delay buffers, %s plus %.1f ps at %.1f ps" \
      $port [clock_mean_arrival [list [$driver findITerm Y]]] $count $pin $latency \
      [clock_mean_arrival [list $block_pin]]]
  }
}
