# ============================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

read_corner_libraries
read_db $results/8_detail_place.odb
read_constraints

# Divider clocks
# Each divider sits behind one root buffer at the clock port, ahead of the
# tree. The tree builder would balance that buffer to the leaves, and the
# divided clocks would then start a whole insertion delay late and arrive at
# the crossing registers after clk_core. The buffer's input is taken off the
# net while the tree is built and put back on the port's net after it.
set block [ord::get_db_block]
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

# Vault clock root
# The tree builder gives the clock gate that stands alone on the vault
# clock's root net two buffers of its own, and then delays the register
# tree's root by a chain of single buffers to match. Every buffer on the root
# net that drives one cell is removed, so the gate and the register tree hang
# on the root again, and one root buffer beside the root's driver (a cell, or
# the pin of a port) drives both. In run r19 these chains held the vault
# registers about 120 ps later at SS, and the mux then at the root drove them
# with 143 ps of slew.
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
      lassign [$root_inst getLocation] x y
    } else {
      set bterm [$block findBTerm $root_name]
      if {$bterm eq "NULL"} {
        error "cts: no gate root $root_name"
      }
      set gate_root_net [$bterm getNet]
      lassign [$bterm getFirstPinLocation] found x y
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
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$gate_root_net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [string map {. _} $root_name]_drive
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
report_clock_skew -digits 1 > $results/reports/9_cts.skew.rpt
report_clock_latency -digits 1 >> $results/reports/9_cts.skew.rpt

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
