# ============================================================================
# clock_trunk.tcl : the top's own clock trunk, sourced by cts.tcl
# ============================================================================

# Left to itself, the tree builder put the partition clock pins and the top's
# clock network on one net and balanced the top's registers to the
# partitions' insertion delay, about 800 ps behind the port. The root here
# (the scan clock mux beside the port) drives one buffer for the four
# partition pins and one for the rest, and the rest is then delayed by
# buffers until the top's registers meet the partitions' registers (pin
# arrival plus the view's insertion delay).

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

# Register and macro clock pins below a net, and the nets on the way. A
# clock gate is followed through its gated output and any other cell through
# its outputs; a cell with a Q or QN output, or a block, ends the walk.
proc trunk_walk {net skip_insts} {
  set nets {}
  set sinks {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $skip_insts} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm QN] ne "NULL"} {
        lappend sinks $iterm
        continue
      }
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set outputs [list [$inst findITerm GCLK]]
      } else {
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
      }
      foreach output $outputs {
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc trunk_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Insertion delay of a block's clock pin in its slow timing view
proc trunk_block_latency {master pin} {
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
        || ![regexp -start $arc {values\("([0-9.]+)"\)} $text -> value]} {
      error "clock trunk: no insertion delay for $master/$pin in $liberty"
    }
    return $value
  }
  error "clock trunk: no timing view of $master"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Builds the repeater trunk to the partition clock pins and splits the root's
# net. Returns every clock net below the top's own network buffer, as one
# string of names, which is the form the tree builder's -clk_nets reads.
proc build_clock_trunk {} {
  global clock_trunk_root clock_trunk_tree clock_trunk_block_drivers clock_trunk_buffer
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
  foreach {pin driver} $clock_trunk_block_drivers {
    set iterm [trunk_find_iterm $pin]
    $iterm disconnect
    $iterm connect [[[$block findInst $driver] findITerm Y] getNet]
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

  # The link clock gate stays on the top buffer's net, near the root, since
  # its output is a clock of its own with a tree below it. Every other load
  # moves to one more buffer, whose net the tree builder gets with every
  # clock net below it. Left among the leaves, the gate put the link
  # registers 430 ps behind the core registers (trial r21a).
  set core_buffer [trunk_new_buffer clk_trunk_core $clock_trunk_buffer $top_net \
    [ord::microns_to_dbu [expr {$x + 4.0}]] [ord::microns_to_dbu $y]]
  set core_net [[$core_buffer findITerm Y] getNet]
  foreach iterm [$top_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $core_buffer || [$inst getName] eq $::clock_trunk_link_gate} {
      continue
    }
    $iterm disconnect
    $iterm connect $core_net
  }
  lassign [trunk_walk $top_net {}] nets sinks
  set names [lmap net [lrange $nets 1 end] {$net getName}]
  puts "clock trunk: [expr {[llength $clock_trunk_block_drivers] / 2}] block pins,\
    [llength $sinks] sinks on [llength $nets] nets below clk_trunk_top"
  return [join $names " "]
}

# Pads a branch with delay buffers ahead of load_iterm until the mean arrival
# of its sinks reaches the target, and returns the number of buffers. They
# are placed at the net's driver, at the load where a port drives it, or at
# the instance given.
proc trunk_pad {label load_iterm sinks target {place ""}} {
  global clock_trunk_delay_cell
  if {$place eq ""} {
    set place [$load_iterm getInst]
    foreach iterm [[$load_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [$iterm getInst]
      }
    }
  }
  lassign [$place getLocation] x y
  set count 0
  set step 1
  set mean [trunk_mean_arrival $sinks]
  while {1} {
    puts [format "clock trunk: %s at %.1f ps, target %.1f ps, %d delay buffers" \
      $label $mean $target $count]
    if {$target - $mean < 8.0 || $count >= 60} {
      break
    }
    # Several buffers a round, from the delay that the last round gave
    for {set i 0} {$i < $step} {incr i} {
      incr count
      set name clk_trunk_${label}_delay$count
      insert_buffer -buffer_cell $clock_trunk_delay_cell \
        -load_pins [list [sta::find_pin [$load_iterm getName]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name $name
    }
    estimate_parasitics -placement
    set last $mean
    set mean [trunk_mean_arrival $sinks]
    # Each round goes half the remaining way, at no less than the delay cell's
    # nominal delay a buffer. Stepped from the measured gain alone, one branch
    # took 4.4 ps from its first buffer and then 341 ps from the next 15,
    # 270 ps past its target (run r11).
    set each [expr {max($::clock_trunk_delay_ps, ($mean - $last) / $step)}]
    set step [expr {max(1, int(($target - $mean) / $each / 2))}]
  }
  return $count
}

# The tree builder gives the clock gates and SRAMs on a net a tree of their
# own, which it does not balance with the registers' tree. Each branch of
# the net is delayed to the latest one.
proc trunk_balance_branches {net_name} {
  set block [ord::get_db_block]
  if {[string first / $net_name] >= 0} {
    set net [[trunk_find_iterm $net_name] getNet]
  } else {
    set net [$block findNet $net_name]
  }
  if {$net eq "NULL"} {
    error "clock trunk: no net $net_name"
  }
  set branches {}
  set latest 0.0
  foreach load [$net getITerms] {
    set output [[$load getInst] findITerm Y]
    if {[$load isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [trunk_walk [$output getNet] {}] nets sinks
    if {[llength $sinks] == 0} {
      continue
    }
    lappend branches [list $load $sinks]
    set latest [expr {max($latest, [trunk_mean_arrival $sinks])}]
  }
  set index 0
  foreach branch $branches {
    lassign $branch load sinks
    trunk_pad [string map {. _ \\ "" [ _ ] _ / _} $net_name]_$index $load $sinks $latest
    incr index
  }
}

# The tree builder balances the clock gates' pins, not the registers behind
# them: in run r09h the mean arrival behind the 111 top gates spread from
# 534 to 734 ps, against 613 ps at the registers that no gate drives. Each
# gate whose registers are early by more than a step is delayed ahead of its
# clock pin, all gates in one round and then again from the new arrivals.
# A gate behind another gate waits until the outer one is settled.
proc trunk_balance_gates {} {
  global clock_trunk_link_gate clock_trunk_delay_cell
  set block [ord::get_db_block]
  set top_net [[[$block findInst clk_trunk_top] findITerm Y] getNet]
  lassign [trunk_walk $top_net [list $clock_trunk_link_gate]] nets sinks
  set gates {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
          && [$inst getName] ne $clock_trunk_link_gate} {
        lappend gates $inst
      }
    }
  }
  set gates [lsort -unique $gates]
  set gate_names [lmap gate $gates {$gate getName}]
  lassign [trunk_walk $top_net [concat [list $clock_trunk_link_gate] $gate_names]] nets ungated
  set target [trunk_mean_arrival $ungated]

  # Registers and inner gates behind each gate
  set plan {}
  foreach gate $gates {
    lassign [trunk_walk [[$gate findITerm GCLK] getNet] {}] gate_nets gate_sinks
    if {[llength $gate_sinks] == 0} {
      continue
    }
    set inner {}
    foreach net $gate_nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $gate_names && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend inner [[$iterm getInst] getName]
        }
      }
    }
    lappend plan [list $gate $gate_sinks $inner]
  }

  set each $::clock_trunk_delay_ps
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set padded {}
    set moved {}
    foreach entry $plan {
      lassign $entry gate gate_sinks inner
      if {[$gate getName] in $moved} {
        continue
      }
      set mean [trunk_mean_arrival $gate_sinks]
      set count [expr {min(12, int(($target - $mean) / $each))}]
      if {$count < 1} {
        continue
      }
      set load [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        incr total
        set name clk_trunk_gate_delay$total
        insert_buffer -buffer_cell $clock_trunk_delay_cell \
          -load_pins [list [sta::find_pin [$load getName]]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name $name
      }
      lappend padded [list $gate_sinks $mean $count]
      set moved [concat $moved $inner]
    }
    puts [format "clock trunk: gate round %d, %d gates delayed toward %.1f ps" \
      $round [llength $padded] $target]
    if {[llength $padded] == 0} {
      break
    }
    estimate_parasitics -placement
    set gained 0.0
    set added 0
    foreach entry $padded {
      lassign $entry gate_sinks mean count
      set gained [expr {$gained + [trunk_mean_arrival $gate_sinks] - $mean}]
      incr added $count
    }
    set each [expr {max($::clock_trunk_delay_ps, $gained / $added)}]
  }
  set early inf
  set late -inf
  foreach entry $plan {
    set mean [trunk_mean_arrival [lindex $entry 1]]
    set early [expr {min($early, $mean - $target)}]
    set late [expr {max($late, $mean - $target)}]
  }
  puts [format "clock trunk: %d gate delay buffers; registers behind gates from %.1f to %.1f ps\
    of the ungated registers' %.1f ps" $total $early $late $target]
}

proc balance_clock_trunk {} {
  global clock_trunk_block_drivers clock_trunk_link_pin clock_trunk_link_gate
  global clock_trunk_branch_nets
  set block [ord::get_db_block]

  foreach net_name $clock_trunk_branch_nets {
    trunk_balance_branches $net_name
  }
  trunk_balance_gates

  # Partition pins to the latest of them
  set pins {}
  set latest 0.0
  foreach {name driver} $clock_trunk_block_drivers {
    set iterm [trunk_find_iterm $name]
    lappend pins $iterm
    set latest [expr {max($latest, [trunk_mean_arrival [list $iterm]])}]
  }
  set index 0
  foreach iterm $pins {
    trunk_pad block$index $iterm [list $iterm] $latest
    incr index
  }

  # Partition registers: pin arrival plus the view's insertion delay
  set first [lindex $pins 0]
  set latency [trunk_block_latency [[[$first getInst] getMaster] getName] \
    [[$first getMTerm] getName]]
  set blocks [expr {[trunk_mean_arrival $pins] + $latency}]

  # The top's clk_core registers, the link gate's branch left out, and
  # whichever of the two branches is earlier delayed to the other. The
  # clock-control flops (synchronizers, clear delay, div_clear source and the
  # link divider) are on the muxed root's tree with every other register.
  set top_buffer [$block findInst clk_trunk_top]
  set top_net [[$top_buffer findITerm Y] getNet]
  lassign [trunk_walk $top_net [list $clock_trunk_link_gate]] nets core_sinks
  set core [trunk_mean_arrival $core_sinks]
  puts [format "clock trunk: partition registers at %.1f ps (pins plus %.1f ps), top registers at %.1f ps" \
    $blocks $latency $core]
  if {$core < $blocks} {
    trunk_pad core [$top_buffer findITerm A] $core_sinks $blocks
  } else {
    set root [$block findInst [lindex [lindex $::clock_trunk_tree 0] 0]]
    trunk_pad blocks [$root findITerm A] $pins [expr {$core - $latency}]
  }

  # Link registers against the top's registers
  set gate_out [[[$block findInst $clock_trunk_link_gate] findITerm GCLK] getNet]
  lassign [trunk_walk $gate_out {}] nets link_sinks
  trunk_pad link [trunk_find_iterm $clock_trunk_link_pin] $link_sinks [trunk_mean_arrival $core_sinks]

  puts [format "clock trunk: partition registers at %.1f ps, top clk_core registers at %.1f ps,\
    link registers at %.1f ps" [expr {[trunk_mean_arrival $pins] + $latency}] \
    [trunk_mean_arrival $core_sinks] [trunk_mean_arrival $link_sinks]]
  if {[info exists ::clock_trunk_forwarded]} {
    balance_forwarded_clocks
  }
  detailed_placement
  estimate_parasitics -placement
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
      [[$block_pin getMTerm] getName]]
    set target [expr {[trunk_mean_arrival [list $block_pin]] + $latency}]
    set label [string map {_out ""} $port]
    set count [trunk_pad $label [$driver findITerm A] [list [$driver findITerm Y]] $target $driver]
    puts [format "clock trunk: %s at %.1f ps with %d delay buffers, %s plus %.1f ps at %.1f ps" \
      $port [trunk_mean_arrival [list [$driver findITerm Y]]] $count $pin $latency \
      [trunk_mean_arrival [list $block_pin]]]
  }
}
