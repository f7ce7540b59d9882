# ============================================================================
# dsw_repeaters.tcl : the die-switch bus of the top, bit by bit in line
# ============================================================================
# Sourced twice. In global placement, once the stages stand in their end
# columns and before the scan chains are stitched (so that the chains follow
# the stages' new order), it places the bus. In detailed placement, once the
# fences are set, it adds the cells beside each stage to the stage's fence,
# which the legalizer would otherwise push them out of. The architecture runs the bus on M6 over the partition row,
# stage 1 in the west end column and stage 2 in the east end column, with
# repeaters in the three channels. Left to placement and repair, the
# repeaters stood in the strip's lowest rows above the partitions, and the
# stages stood in their columns in no relation to their ports, so that the
# east column's wires overflowed global routing (run r09h). Here each bit
# gets one height: its two ports, both stages, the cells between them and
# the ports, and a repeater in the middle of each channel. A first trial with
# a fourth repeater beside the west stage, and with the stages placed after
# the chains were stitched, overflowed both end columns (18,367 in a
# three-pass global route): the scan links then ran up and down the columns.
#
# Settings:
#   dsw_bits            width of the bus
#   dsw_ports           {input output} port names without the index
#   dsw_stages          {west east} register names, with %d for the bit
#   dsw_repeater_x      centres of the repeaters, in microns, west to east
#   dsw_bus_layer       layer that carries the bus over the partitions
#   dsw_strap_clearance space kept from the power straps on it, in microns
#   dsw_repeater_cell   repeater master
#   dsw_driver_cell     {inverter buffer}: masters for the last cell beside
#                       the west stage, which drives the first 150 um

set dsw_block [ord::get_db_block]
set dsw_dbu   [$dsw_block getDbUnitsPerMicron]
set dsw_die   [$dsw_block getDieArea]
lassign $dsw_ports dsw_in_name dsw_out_name
lassign $dsw_stages dsw_west_format dsw_east_format

proc dsw_find_inst {name} {
  set inst [$::dsw_block findInst $name]
  if {$inst eq "NULL"} {
    error "die-switch bus: instance $name not found"
  }
  return $inst
}

proc dsw_find_port {name} {
  set bterm [$::dsw_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "die-switch bus: port $name not found"
  }
  return $bterm
}

# Ports
# The pin placer put the bus ports of each edge into the upper 27 um of their
# 64 um stretch, in no order of bit, and the stages that stood beside them
# overfilled that part of their columns. The ports are spread evenly over the
# stretch that the pin groups give, in order of bit with bit 0 lowest, on
# the horizontal pin layers in turn, so that bit b enters and leaves at the
# same height.
proc dsw_place_ports {base} {
  set span ""
  foreach group $::pin_groups {
    lassign $group patterns edge from to
    if {"$base*" in $patterns} {
      set span [list $edge $from $to]
    }
  }
  if {$span eq ""} {
    error "die-switch bus: no pin group for $base*"
  }
  lassign $span edge from to
  if {$edge ni {left right}} {
    error "die-switch bus: ports $base* are not on a side edge"
  }
  # Each layer keeps the pin shape that the pin placer gave it
  set sizes [dict create]
  for {set bit 0} {$bit < $::dsw_bits} {incr bit} {
    set bterm [dsw_find_port "$base\[$bit\]"]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set sizes [[$box getTechLayer] getName] \
          [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
      }
    }
  }
  set x [ord::dbu_to_microns [expr {$edge eq "left" ? [$::dsw_die xMin] : [$::dsw_die xMax]}]]
  set heights {}
  set bit 0
  foreach y [dsw_free_heights $from $to] {
    set layer [lindex $::pin_layers_horizontal [expr {$bit % [llength $::pin_layers_horizontal]}]]
    if {![dict exists $sizes $layer]} {
      error "die-switch bus: no port of $base* on $layer to take the shape from"
    }
    place_pin -pin_name "$base\[$bit\]" -layer $layer -force_to_die_boundary \
      -location [list $x $y] -pin_size [dict get $sizes $layer]
    set box [[dsw_find_port "$base\[$bit\]"] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    incr bit
  }
  return $heights
}

# Heights for the bits, spread evenly over the stretch from..to less the
# bands of the power straps on the bus layer. Over a partition the bus layer
# is the only one across, and the global router gives a 0.57 um row with a
# strap pair 3 of its tracks; bits in those rows were routed round through
# the strip on M2 (run r11), 150 ps a stretch.
proc dsw_free_heights {from to} {
  set dbu $::dsw_dbu
  set middle [expr {([$::dsw_die xMin] + [$::dsw_die xMax]) / 2}]
  set clearance [expr {round($::dsw_strap_clearance * $dbu)}]
  set bands {}
  foreach net [$::dsw_block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::dsw_bus_layer
            || [$wire xMin] > $middle || [$wire xMax] < $middle} {
          continue
        }
        lappend bands [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
      }
    }
  }
  if {[llength $bands] == 0} {
    error "die-switch bus: no strap on $::dsw_bus_layer across the die"
  }
  # Free stretches between the bands
  set free {}
  set start [expr {round($from * $dbu)}]
  set end [expr {round($to * $dbu)}]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $start} {
      lappend free [list $start [expr {min($low, $end)}]]
    }
    set start [expr {max($start, $high)}]
    if {$start >= $end} {
      break
    }
  }
  if {$start < $end} {
    lappend free [list $start $end]
  }
  set length 0
  foreach stretch $free {
    incr length [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set pitch [expr {double($length) / $::dsw_bits}]
  set heights {}
  set offset [expr {$pitch / 2}]
  foreach stretch $free {
    lassign $stretch low high
    while {$low + $offset < $high && [llength $heights] < $::dsw_bits} {
      lappend heights [expr {($low + $offset) / $dbu}]
      set offset [expr {$offset + $pitch}]
    }
    set offset [expr {$offset - ($high - $low)}]
  }
  if {[llength $heights] != $::dsw_bits} {
    error "die-switch bus: [llength $heights] heights for $::dsw_bits bits"
  }
  return $heights
}

# Single-load inverters and buffers after a pin, up to a port or a register
# pin; scan links are not loads here
proc dsw_loads {net} {
  lmap load [$net getITerms] {
    if {[$load isOutputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
    set load
  }
}

# Cells placed beside a stage join its fence, which other cells must leave
proc dsw_join {cell stage} {
  set group [$stage getGroup]
  if {$group ne "NULL" && [$cell getGroup] eq "NULL"} {
    $group addInst $cell
  }
  $cell setLocation {*}[$stage getLocation]
}

# Inverters and buffers from the input port to a west stage
proc dsw_input_cells {west bit} {
  set cells {}
  set net [[$west findITerm D] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      error "die-switch bus: bit $bit does not reach its input port through buffers"
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc dsw_set_height {inst y} {
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x
  $inst setLocation $x [expr {$y - $height / 2}]
}

proc dsw_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "die-switch bus: master $name not found"
  }
  return $master
}

# Fences of the detailed placement
# The cells from each input port to its west stage, and from the west stage
# to the first held net, join the west stage's fence; the east stage's
# fence already takes the cells up to its port.
proc dsw_join_fences {} {
  set joined 0
  for {set bit 0} {$bit < $::dsw_bits} {incr bit} {
    set west [dsw_find_inst [format $::dsw_west_format $bit]]
    set group [$west getGroup]
    if {$group eq "NULL"} {
      error "die-switch bus: [$west getName] is in no fence"
    }
    set cells [dsw_input_cells $west $bit]
    set net [[$west findITerm QN] getNet]
    while {![$net isDoNotTouch]} {
      set loads [dsw_loads $net]
      if {[llength $loads] != 1} {
        error "die-switch bus: bit $bit branches between the stages"
      }
      set cell [[lindex $loads 0] getInst]
      lappend cells $cell
      set net [[$cell findITerm Y] getNet]
    }
    foreach cell $cells {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr joined
      }
    }
  }
  puts "die-switch bus: $joined cells joined the west stages' fences"
}

if {$stage eq "8_detail_place"} {
  dsw_join_fences
} else {
  set dsw_in_heights  [dsw_place_ports $dsw_in_name]
  set dsw_out_heights [dsw_place_ports $dsw_out_name]
  set dsw_master [dsw_master $dsw_repeater_cell]
  set dsw_repeaters 0
  set dsw_held_nets 0
  set held {}
  for {set bit 0} {$bit < $dsw_bits} {incr bit} {
    set west [dsw_find_inst [format $dsw_west_format $bit]]
    set east [dsw_find_inst [format $dsw_east_format $bit]]
    set y_in  [lindex $dsw_in_heights $bit]
    set y_out [lindex $dsw_out_heights $bit]
    set y_bus [expr {($y_in + $y_out) / 2}]

    # West stage and the cells between it and its port
    dsw_set_height $west $y_in
    foreach driver [dsw_input_cells $west $bit] {
      dsw_join $driver $west
    }

    # East stage and the cells between it and its port
    dsw_set_height $east $y_out
    foreach follower [fence_followers $east] {
      dsw_join $follower $east
    }

    # Cells between the stages join the west stage
    set net [[$west findITerm QN] getNet]
    set east_d [$east findITerm D]
    set cell_count 0
    while {1} {
      set loads [dsw_loads $net]
      if {[llength $loads] != 1} {
        error "die-switch bus: bit $bit branches between the stages"
      }
      set load [lindex $loads 0]
      if {[$load getInst] eq $east} {
        break
      }
      set cell [$load getInst]
      if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
        error "die-switch bus: bit $bit passes [$cell getName] between the stages"
      }
      dsw_join $cell $west
      incr cell_count
      set net [[$cell findITerm Y] getNet]
    }

    # Driver of the first stretch
    # The west stage's own output drives the first stretch where no cell
    # stands between the stages, which a buffer beside it then takes over.
    if {$cell_count == 0} {
      set driver [odb::dbInst_create $dsw_block [dsw_master [lindex $dsw_driver_cell 1]] \
        "dsw_driver_$bit"]
      $east_d disconnect
      [$driver findITerm A] connect $net
      set net [odb::dbNet_create $dsw_block "dsw_bus_${bit}_driver"]
      [$driver findITerm Y] connect $net
      $east_d connect $net
      $driver setPlacementStatus PLACED
      dsw_join $driver $west
    } else {
      set driver $cell
      set kind [expr {[string match INV* [[$driver getMaster] getName]] ? 0 : 1}]
      $driver swapMaster [dsw_master [lindex $dsw_driver_cell $kind]]
    }

    # Repeaters
    # The nets from the last cell beside the west stage on are held, so that
    # repair leaves the chain as placed here.
    lappend held $net
    $east_d disconnect
    set index 0
    foreach x $dsw_repeater_x {
      set repeater [odb::dbInst_create $dsw_block $dsw_master "dsw_repeater_${bit}_$index"]
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $dsw_block "dsw_bus_${bit}_$index"]
      [$repeater findITerm Y] connect $net
      $repeater setLocation [expr {round($x * $dsw_dbu) - [$dsw_master getWidth] / 2}] \
        [expr {$y_bus - [$dsw_master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      lappend held $net
      incr dsw_repeaters
      incr index
    }
    $east_d connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
    incr dsw_held_nets
  }
  puts "die-switch bus: $dsw_bits bits in line with their ports, $dsw_repeaters repeaters,\
    $dsw_held_nets nets held"
}
