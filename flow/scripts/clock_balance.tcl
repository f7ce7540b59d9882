# ============================================================================
# clock_balance.tcl : clock tree walks, delay padding and branch balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Walks and arrivals
# ----------------------------------------------------------------------------
# Register and macro clock pins below a net, and the nets on the way. A
# clock gate is followed through its gated output and any other cell through
# its outputs; a cell with a Q or QN output, or a block, ends the walk.
proc clock_walk {net skip_insts} {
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

proc clock_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# ----------------------------------------------------------------------------
# Delay padding
# ----------------------------------------------------------------------------
# Delay buffers ahead of a load pin at one place, named from the prefix and
# the caller's counter
proc clock_insert_delays {load_iterm count x y prefix counter} {
  upvar 1 $counter total
  for {set i 0} {$i < $count} {incr i} {
    incr total
    set name $prefix$total
    insert_buffer -buffer_cell $::clock_delay_cell \
      -load_pins [list [sta::find_pin [$load_iterm getName]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name $name
  }
}

# Pads a branch with delay buffers ahead of load_iterm until the mean arrival
# of its sinks reaches the target, and returns the number of buffers. They
# are placed at the net's driver, at the load where a port drives it, or at
# the instance given.
proc clock_pad {label load_iterm sinks target {place ""}} {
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
  set each $::clock_delay_ps
  set mean [clock_mean_arrival $sinks]
  while {1} {
    puts [format "clock pad: %s at %.1f ps, target %.1f ps, %d delay buffers" \
      $label $mean $target $count]
    # One more buffer would land further past the target than it stands now
    if {$target - $mean < max(8.0, $each / 2) || $count >= 60} {
      break
    }
    # Several buffers a round, from the delay that the last round gave
    clock_insert_delays $load_iterm $step $x $y clk_${label}_delay count
    estimate_parasitics -placement
    set last $mean
    set mean [clock_mean_arrival $sinks]
    # Each round goes half the remaining way, at no less than the delay cell's
    # nominal delay a buffer. Stepped from the measured gain alone, one branch
    # took 4.4 ps from its first buffer and then 341 ps from the next 15,
    # 270 ps past its target (run r11).
    set each [expr {max($::clock_delay_ps, ($mean - $last) / $step)}]
    set step [expr {max(1, int(($target - $mean) / $each / 2))}]
  }
  return $count
}


# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The tree builder pads the clock gates' branches and the register trees in
# whole root buffers, from its own estimate of their delays, and in run r21c
# its padded branches spread from 257 to 320 ps at SS in the partition. Its
# delay buffers are taken out, and every branch below a root is then padded
# to the latest one from the measured arrivals: a clock gate or a block ahead
# of its clock pin, a register subtree ahead of its load on the root net.
proc clock_drop_delay_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    remove_buffers [get_cells $name]
  }
  puts "clock balance: [llength $names] delay buffers of the tree builder removed"
}

# Clock gates below a net, each with the registers that it drives itself and
# the gates below it
proc clock_gate_branches {net skip_insts} {
  lassign [clock_walk $net $skip_insts] nets sinks
  set gates {}
  foreach tree_net $nets {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    }
  }
  set gates [lsort -unique $gates]
  set names [lmap gate $gates {$gate getName}]
  set branches {}
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [clock_walk $gate_net [concat $skip_insts $names]] own_nets own
    lassign [clock_walk $gate_net $skip_insts] gate_nets all
    set inner {}
    foreach tree_net $gate_nets {
      foreach iterm [$tree_net getITerms] {
        if {[[$iterm getInst] getName] in $names && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend inner [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $own] > 0} {
      lappend branches [list [$gate getName] [$gate findITerm CLK] $own $inner]
    }
  }
  return [list $names $branches]
}

proc clock_balance_root {label root_net skip_insts} {
  lassign [clock_gate_branches $root_net $skip_insts] gate_names branches

  # Blocks that no gate drives are padded ahead of their own clock pins,
  # behind one strong buffer at the pin. Padded at the pin itself, a delay
  # buffer drove an SRAM's 26 fF clock pin with 103 ps of slew and took 64 ps
  # (trial r21c).
  lassign [clock_walk $root_net [concat $skip_insts $gate_names]] nets ungated
  foreach iterm $ungated {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set buffer clk_${label}_block_[llength $branches]
      insert_buffer -buffer_cell $::clock_block_buffer -load_pins [list [sta::find_pin [$iterm getName]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name $buffer
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      lappend branches [list [$inst getName] [$driver findITerm A] [list $iterm] {}]
    }
  }
  estimate_parasitics -placement

  # Register subtrees that hang on the root net without a gate in them
  set subtrees {}
  foreach load [$root_net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [$inst getName] in [concat $skip_insts $gate_names]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [clock_walk [$output getNet] $skip_insts] nets all
    lassign [clock_walk [$output getNet] [concat $skip_insts $gate_names]] nets own
    set own [lmap iterm $own {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set iterm
    }]
    if {[llength $own] == 0} {
      continue
    }
    if {[llength $own] != [llength $all]} {
      puts "clock balance: $label, [$inst getName] drives gates and registers and is left as built"
      continue
    }
    lappend subtrees [list $load $own]
  }

  # Target
  # The latest branches that hold fewer than one register in twenty set no
  # target. Three request queue entries whose registers spread over 40 um got
  # a third tree level from the tree builder and stood 10 ps past every other
  # branch (run r21c).
  set means {}
  set total 0
  foreach entry [concat [lmap branch $branches {lrange $branch 1 2}] $subtrees] {
    set sinks [lindex $entry 1]
    lappend means [list [clock_mean_arrival $sinks] [llength $sinks]]
    incr total [llength $sinks]
  }
  set means [lsort -real -decreasing -index 0 $means]
  set counted 0
  foreach entry $means {
    lassign $entry target count
    incr counted $count
    if {$counted >= 0.05 * $total} {
      break
    }
  }
  puts [format "clock balance: %s, %d gate and block branches and %d register subtrees from %.1f to\
    %.1f ps, target %.1f ps" $label [llength $branches] [llength $subtrees] [lindex $means end 0] \
    [lindex $means 0 0] $target]

  set index 0
  foreach entry $subtrees {
    lassign $entry load own
    clock_pad ${label}_tree$index $load $own $target
    incr index
  }

  # Gates and blocks in rounds, all at once and then again from the new
  # arrivals. The first round goes half the way, because a delay buffer ahead
  # of a gate gave about 23 ps at SS against its nominal 20 ps, and a full
  # first round left the branches up to 22 ps past the latest one (run r21c).
  # A gate with gates behind it is padded until the latest of its own
  # registers and theirs meets the target, and a gate behind a gate that is
  # padded waits for the next round. The top's link gate drives five
  # registers of its own and two gates, and padded for its own five it left
  # the link registers 140 ps past the target (trial r21c).
  set each $::clock_delay_ps
  set total 0
  for {set round 1} {$round <= 6} {incr round} {
    set share [expr {$round == 1 ? 0.5 : 1.0}]
    set means {}
    foreach entry $branches {
      dict set means [lindex $entry 0] [clock_mean_arrival [lindex $entry 2]]
    }
    set counts {}
    set moved {}
    foreach entry $branches {
      lassign $entry name load own inner
      set latest [dict get $means $name]
      foreach inner_name $inner {
        if {[dict exists $means $inner_name]} {
          set latest [expr {max($latest, [dict get $means $inner_name])}]
        }
      }
      set count [expr {min(12, int($share * ($target - $latest) / $each + 0.5))}]
      lappend counts $count
      if {$count >= 1} {
        set moved [concat $moved $inner]
      }
    }
    set padded {}
    foreach entry $branches count $counts {
      lassign $entry name load own inner
      if {$count < 1 || $name in $moved} {
        continue
      }
      set mean [dict get $means $name]
      lassign [$load getAvgXY] found x y
      clock_insert_delays $load $count $x $y clk_${label}_gate_delay total
      lappend padded [list $own $mean $count]
    }
    puts [format "clock balance: %s, round %d, %d gates and blocks delayed toward %.1f ps" \
      $label $round [llength $padded] $target]
    if {[llength $padded] == 0} {
      break
    }
    estimate_parasitics -placement
    set gained 0.0
    set added 0
    foreach entry $padded {
      lassign $entry own mean count
      set gained [expr {$gained + [clock_mean_arrival $own] - $mean}]
      incr added $count
    }
    set each [expr {max($::clock_delay_ps, $gained / $added)}]
  }

  # Leaf buffers
  # A gate is padded for the latest of its registers and the gates behind
  # it, so the registers that it drives itself can stay early. At the top
  # they stood down to 435 ps against 568 ps (trial r21c). Every leaf buffer
  # that drives registers alone is padded once more on its own.
  lassign [clock_walk $root_net $skip_insts] nets sinks
  set leaves {}
  foreach iterm $sinks {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {[$leaf findITerm A] ne "NULL" && ![[$leaf getMaster] isBlock]} {
      dict lappend leaves [$leaf getName] $iterm
    }
  }
  # Every count is taken before any buffer goes in, since each arrival read
  # after an insertion times the design again, once a leaf
  set plan {}
  dict for {name registers} $leaves {
    set leaf [[ord::get_db_block] findInst $name]
    set loads [lmap iterm [[[$leaf getFirstOutput] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != [llength $registers]} {
      continue
    }
    set count [expr {min(12, int(($target - [clock_mean_arrival $registers]) / $each + 0.5))}]
    if {$count >= 1} {
      lappend plan $leaf $count
    }
  }
  set padded 0
  set leaf_total 0
  foreach {leaf count} $plan {
    set load [$leaf findITerm A]
    lassign [$load getAvgXY] found x y
    clock_insert_delays $load $count $x $y clk_${label}_leaf_delay leaf_total
    incr padded
  }
  if {$padded > 0} {
    estimate_parasitics -placement
  }

  set means {}
  foreach entry [concat [lmap branch $branches {lrange $branch 1 2}] $subtrees] {
    lappend means [clock_mean_arrival [lindex $entry 1]]
  }
  puts [format "clock balance: %s, %d gate and %d leaf delay buffers (%d leaves), branches from %.1f\
    to %.1f ps" $label $total $leaf_total $padded [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return $target
}

proc clock_report_root {label root_net skip_insts} {
  lassign [clock_walk $root_net $skip_insts] nets sinks
  set arrivals [lmap iterm $sinks {get_property [sta::find_pin [$iterm getName]] arrival_max_rise}]
  puts [format "clock tree: %s, %d registers from %.1f to %.1f ps, mean %.1f ps" $label \
    [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [clock_mean_arrival $sinks]]
}
