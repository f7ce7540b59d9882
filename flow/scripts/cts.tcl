# ============================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_balance.tcl

read_corner_libraries
read_db $results/8_detail_place.odb
read_constraints
set block [ord::get_db_block]

# Divided clock output
# The port buffer that placement put on the divider output is removed, and
# the divider's own buffer, resized, drives the port and the loop through the
# top. The BUFx2 left 108 ps of slew at the vault clock mux in run r19's flat
# timing at SS.
if {[info exists cts_divider_buffer]} {
  lassign $cts_divider_buffer buffer_name buffer_master
  set buffer [$block findInst $buffer_name]
  set port_buffers {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  # remove_buffers with no cell strips every buffer of the design
  if {[llength $port_buffers] > 0} {
    remove_buffers [get_cells $port_buffers]
  }
  replace_cell [get_cells $buffer_name] $buffer_master
}

# Divider path in LVT
# The vault tree starts behind the root buffer, the divider's clock-to-output,
# the vault clock mux and the divider buffer, about 230 ps at SS in RVT, while
# the core tree starts at the pin. The vault registers then arrived 100 ps or
# more after the core registers at SS, against 80 ps of crossing skew, with
# the core tree already at its 330 ps budget. Every cell on that path takes
# its LVT twin, which gave about 180 ps at SS and 104 ps at FF (run r21c).
if {[info exists cts_divider_port]} {
  estimate_parasitics -placement
  set divider_cells [lmap {name pin} $cts_root_sinks {set name}]
  set path [lindex [find_timing_paths -to [get_ports $cts_divider_port] -path_delay max] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend divider_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach name [lsort -unique $divider_cells] {
    set master [get_property [get_cells $name] ref_name]
    if {[string match *_ASAP7_75t_R $master]} {
      replace_cell [get_cells $name] [string map {_75t_R _75t_L} $master]
      puts "$name: $master to LVT"
    }
  }
}

# Divider clocks
# Each divider sits behind one root buffer at the clock port, ahead of the
# tree. The tree builder would balance that buffer to the leaves, and the
# divided clocks would then start a whole insertion delay late and arrive at
# the crossing registers after clk_core. The buffer's input is taken off the
# net while the tree is built and put back on the port's net after it.
set root_sinks {}
foreach {name pin} $cts_root_sinks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no root sink $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  lappend root_sinks $iterm
}

# Forwarded clocks on a net that the tree also serves stop the tree builder
# (CTS-0114). They are removed here and come back when the constraints are
# read again below.
foreach clock $cts_deferred_clocks {
  delete_clock [get_clocks $clock]
}

# Clock trees
# The scan clock muxes and the clock gates split each clock into the nets
# below them, and each of those nets gets a tree of its own. A level with a
# trunk of its own (clock_trunk in its settings) builds the trunk first and
# gives the tree builder only the nets below it.
repair_clock_inverters
set tree_net_args {}
if {[info exists clock_trunk]} {
  source [file dirname [info script]]/clock_trunk.tcl
  set tree_net_args [list -clk_nets [build_clock_trunk]]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  {*}$tree_net_args
repair_clock_nets
if {[info exists clock_trunk]} {
  restore_clock_trunk
}
if {[info exists cts_balanced_roots] || [info exists clock_trunk]} {
  clock_drop_delay_buffers
}

# Vault clock root
# The tree builder gives the clock gate that stands alone on the vault
# clock's root net two buffers of its own, and then delays the register
# tree's root by a chain of single buffers to match. Every buffer on the root
# net that drives one cell is removed, so the gate and the register tree hang
# on the root again. In run r19 these chains held the vault registers about
# 120 ps later at SS. The root is now the clk_vault port, which the divider
# buffer drives through the top's loop, so no root buffer is put back: the
# one that stood there in place of the weak vault clock mux of run r19 put
# 33 ps ahead of every vault register at SS (run r21c).
proc single_load {inst} {
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  expr {$loads == 1}
}

if {[info exists cts_direct_gate_roots]} {
  foreach root_name $cts_direct_gate_roots {
    set root_inst [$block findInst $root_name]
    if {$root_inst ne "NULL"} {
      set gate_root_net [[$root_inst findITerm Y] getNet]
    } else {
      set bterm [$block findBTerm $root_name]
      if {$bterm eq "NULL"} {
        error "cts: no gate root $root_name"
      }
      set gate_root_net [$bterm getNet]
    }
    set removed {}
    set changed 1
    while {$changed} {
      set changed 0
      foreach iterm [$gate_root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        if {[single_load $inst]} {
          lappend removed [$inst getName]
          remove_buffers [get_cells [$inst getName]]
          set changed 1
          break
        }
      }
    }
    puts "$root_name: removed [join $removed {, }]"
  }
}

set root_net [[$block findBTerm $cts_root_port] getNet]
foreach iterm $root_sinks {
  $iterm connect $root_net
  puts "[[$iterm getInst] getName] clocked from $cts_root_port"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists clock_trunk]} {
  balance_clock_trunk
}
if {[info exists cts_balanced_roots]} {
  set skipped [lmap {name pin} $cts_root_sinks {set name}]
  foreach root $cts_balanced_roots {
    clock_balance_root $root [[$block findBTerm $root] getNet] $skipped
  }
  detailed_placement
  estimate_parasitics -placement
  foreach root $cts_balanced_roots {
    clock_report_root $root [[$block findBTerm $root] getNet] $skipped
  }
  if {[info exists cts_divider_port]} {
    set path [lindex [find_timing_paths -to [get_ports $cts_divider_port] -path_delay max] 0]
    puts [format "clock tree: %s at %.1f ps" $cts_divider_port \
      [get_property [lindex [get_property $path points] end] arrival]]
  }
}

# Registers clocked late
# Registers that take a late input through deep logic get delay buffers at
# their own clock pins, within the port skew limit, once every branch stands
# balanced
if {[info exists cts_late_registers]} {
  set late_index 0
  foreach {pattern count} $cts_late_registers {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      lassign [$clock_pin getAvgXY] ok x y
      clock_insert_delays $clock_pin $count $x $y clk_late_delay late_index
      incr found
    }
    if {$found == 0} {
      error "cts: no register matches $pattern"
    }
    puts "clock tree: $found registers $pattern clocked $count delay buffers late"
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1 > $results/reports/9_cts.skew.rpt
report_clock_latency -digits 1 >> $results/reports/9_cts.skew.rpt

# Scan chains by clock leaf
# The chains were stitched by location before the tree existed, so most scan
# links joined flops on different leaves and needed hold cells for the skew
# between them. With the tree balanced, each chain now takes the flops of one
# leaf in a row (scan_leaf_order). The listing is written from the netlist in
# either case, so that it matches this stage's database.
source [file dirname [info script]]/scan_order.tcl

# Port budgets
# The SDC is read again with the tree built, so that every port delay counts
# from the mean register arrival of its clock.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# Ports that the SDC holds by case analysis, such as scan_en in the function
# mode, are skipped by repair_design, which left the scan enable driving
# every scan flop from the port. Their nets are repaired with the case
# analysis lifted, and the constraints are then read again.
foreach port $repair_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization_percent \
  -skip_last_gasp
# The kit's delay cells are kept out of synthesis and setup repair, and are
# released for hold, where each one replaces three or four buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization_percent \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

report_placed_timing

save_stage
