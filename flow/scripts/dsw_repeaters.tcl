# ============================================================================
# dsw_repeaters.tcl : the die-switch bus of the top, bit by bit in line
# ============================================================================
# Sourced in three stages. In global placement, once the stages stand in
# their end columns and before the scan chains are stitched (so that the
# chains follow the stages' new order), it places the bus. In detailed
# placement, once the fences are set, it adds the cells beside each stage to
# the stage's fence, which the legalizer would otherwise push them out of.
# In global routing it replaces the router's routes of the bus after each
# global route. The architecture runs the bus on M6 over the partition row,
# stage 1 in the west end column and stage 2 in the east end column, with
# repeaters in the three channels. Left to placement and repair, the
# repeaters stood in the strip's lowest rows above the partitions, and the
# stages stood in their columns in no relation to their ports, so that the
# east column's wires overflowed global routing (run r09h). Here each bit
# gets its ports in order of bit at either edge, and one row for both
# stages, the cells between them and the ports, and a repeater in the middle
# of each channel. A first trial with a fourth repeater beside the west
# stage, and with the stages placed after the chains were stitched,
# overflowed both end columns (18,367 in a three-pass global route): the
# scan links then ran up and down the columns.
#
# Settings:
#   dsw_bits            width of the bus
#   dsw_ports           {input output} port names without the index
#   dsw_stages          {west east} register names, with %d for the bit
#   dsw_repeater_x      centres of the repeaters, in microns, west to east
#   dsw_bus_layer       layer that carries the bus over the partitions
#   dsw_strap_clearance space kept from the power straps on it, in microns
#   dsw_gcell           tile of the global router, in microns
#   dsw_band            lowest and highest height of the bus, in microns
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
# same height, within a few microns of its row.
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
  set bit 0
  foreach y [dsw_free_heights $from $to] {
    set layer [lindex $::pin_layers_horizontal [expr {$bit % [llength $::pin_layers_horizontal]}]]
    if {![dict exists $sizes $layer]} {
      error "die-switch bus: no port of $base* on $layer to take the shape from"
    }
    place_pin -pin_name "$base\[$bit\]" -layer $layer -force_to_die_boundary \
      -location [list $x $y] -pin_size [dict get $sizes $layer]
    incr bit
  }
}

# Bands of the power straps on the bus layer, where they cross the middle of
# the die, widened by the given clearance
proc dsw_strap_bands {clearance} {
  set middle [expr {([$::dsw_die xMin] + [$::dsw_die xMax]) / 2}]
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
  return [lsort -integer -index 0 $bands]
}

# Heights for the ports, spread evenly over the stretch from..to less the
# bands of the power straps on the bus layer
proc dsw_free_heights {from to} {
  set dbu $::dsw_dbu
  set bands [dsw_strap_bands [expr {round($::dsw_strap_clearance * $dbu)}]]
  # Free stretches between the bands
  set free {}
  set start [expr {round($from * $dbu)}]
  set end [expr {round($to * $dbu)}]
  foreach band $bands {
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

# Rows of the bus
# Over a partition the global router halves the capacity of the bus layer
# (its rule for the layer above a block's obstructions), so a 0.57 um tile
# row keeps 4 of its 9 tracks, and a row that a strap touches keeps fewer.
# Spread evenly with their ports, up to 4 bits fell in rows left 0 to 2
# (run r20). Each bit therefore gets a tile row that no strap touches, in
# order of bit and at most half of the row's tracks, and its cells a cell
# row inside it, so that the routes below fit the router's capacity.
proc dsw_bus_rows {} {
  set dbu $::dsw_dbu
  set tile [expr {round($::dsw_gcell * $dbu)}]
  lassign [lmap value $::dsw_band {expr {round($value * $dbu)}}] low high
  set straps [dsw_strap_bands 0]
  set layer [[ord::get_db_tech] findLayer $::dsw_bus_layer]
  set tracks [[$::dsw_block findTrackGrid $layer] getGridY]
  set site_rows {}
  foreach row [$::dsw_block getRows] {
    lappend site_rows [lindex [$row getOrigin] 1]
  }
  set site_rows [lsort -integer -unique $site_rows]
  set site_height [[[lindex [$::dsw_block getRows] 0] getSite] getHeight]

  # Free tile rows, their share of tracks and the cell rows inside them
  set free {}
  set capacity 0
  set origin [$::dsw_die yMin]
  for {set bottom [expr {$origin + ($low - $origin + $tile - 1) / $tile * $tile}]} \
      {$bottom + $tile <= $high} {incr bottom $tile} {
    set top [expr {$bottom + $tile}]
    set touched 0
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$strap_low < $top && $strap_high > $bottom} {
        set touched 1
      }
    }
    set inside [lmap y $site_rows {
      if {$y < $bottom || $y + $site_height > $top} continue
      set y
    }]
    if {$touched || [llength $inside] == 0} {
      continue
    }
    set count [llength [lmap y $tracks {
      if {$y < $bottom || $y >= $top} continue
      set y
    }]]
    lappend free [list [expr {$count / 2}] $inside]
    incr capacity [expr {$count / 2}]
  }
  if {$capacity < $::dsw_bits} {
    error "die-switch bus: the free tile rows hold $capacity of $::dsw_bits bits"
  }

  # Bits by row, in proportion to each row's share. Each bit gets
  # {height slot count}: its cell row, and its place among the bits that
  # share that cell row.
  set places {}
  set passed 0
  set placed 0
  foreach entry $free {
    lassign $entry share inside
    incr passed $share
    set quota [expr {round(double($::dsw_bits) * $passed / $capacity) - $placed}]
    set rows [llength $inside]
    for {set index 0} {$index < $quota} {incr index} {
      set row [expr {$index % $rows}]
      set count [expr {($quota - $row + $rows - 1) / $rows}]
      lappend places [list [lindex $inside $row] [expr {$index / $rows}] $count]
    }
    incr placed $quota
  }
  puts "die-switch bus: [llength $free] free tile rows for $::dsw_bits bits, room for $capacity"
  return $places
}

proc dsw_set_row {inst y} {
  lassign [$inst getLocation] x
  $inst setLocation $x $y
}

# Repeaters of one cell row stand side by side about the channel's middle,
# on the row's sites and in its orientation, and are fixed there. Left to
# the legalizer, 131 of the 864 stretches ended in different tile rows at
# their two ends (trial r21g), pushed by the port buffers that placement
# had put into the channels.
proc dsw_place_repeater {repeater x y slot count} {
  set width [[$repeater getMaster] getWidth]
  set left [expr {$x - $count * $width / 2 + $slot * $width}]
  foreach row [$::dsw_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || $left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + ($left - [$box xMin] + $site / 2) / $site * $site}]
    $repeater setOrient [$row getOrient]
    $repeater setLocation $left $y
    $repeater setPlacementStatus FIRM
    return
  }
  error "die-switch bus: no row for [$repeater getName] at [ord::dbu_to_microns $left], [ord::dbu_to_microns $y]"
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

# Routes of the bus
# The global router moves stretches off M6 whatever their rows: over a
# partition it sees M6 at half its tracks, and its pattern and congestion
# passes take the free layers below the partitions or in the strip. With
# the bits in rows of their own, 384 of the 1,152 stretches kept 95 % of
# their span on M6 over the partition row (trial r21g; 432 in run r20). So
# after each global route every stretch gets the route that its row gives
# it: up from its driver's pin to M6, along its tile row and down to its
# load's pin. Where a cell in an end column stands in another tile row than
# its repeater, the stretch jogs on M5 beside that cell. The routes go back
# to the router through its segment file, so that the parasitic estimate
# and repair read them, and into the guides that detailed routing follows.
proc dsw_stack {x y low high} {
  set segments {}
  for {set layer $low} {$layer < $high} {incr layer} {
    lappend segments [list $x $y $layer $x $y [expr {$layer + 1}]]
  }
  return $segments
}

# Route of one stretch between its two pins, each given as {x y layer}
proc dsw_route {net pins} {
  set bus [[[ord::get_db_tech] findLayer $::dsw_bus_layer] getRoutingLevel]
  set jog [expr {$bus - 1}]
  lassign [lsort -integer -index 0 $pins] west east
  lassign $west west_x west_y west_layer
  lassign $east east_x east_y east_layer
  if {$west_y == $east_y} {
    return [concat [dsw_stack $west_x $west_y $west_layer $bus] \
      [list [list $west_x $west_y $bus $east_x $east_y $bus]] \
      [lreverse [dsw_stack $east_x $east_y $east_layer $bus]]]
  }

  # The end that is no repeater is a stage's cell in an end column
  set stage_x ""
  foreach iterm [$net getITerms] {
    if {![string match dsw_repeater_* [[$iterm getInst] getName]]} {
      set stage_x [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  if {$stage_x eq ""} {
    error "die-switch bus: [$net getName] has its ends in two tile rows"
  }
  if {abs($stage_x - $west_x) < abs($stage_x - $east_x)} {
    lassign $west stage_x stage_y stage_layer
    lassign $east repeater_x repeater_y repeater_layer
  } else {
    lassign $east stage_x stage_y stage_layer
    lassign $west repeater_x repeater_y repeater_layer
  }
  return [concat [dsw_stack $stage_x $stage_y $stage_layer $jog] \
    [list [list $stage_x $stage_y $jog $stage_x $repeater_y $jog]] \
    [dsw_stack $stage_x $repeater_y $jog $bus] \
    [list [list $stage_x $repeater_y $bus $repeater_x $repeater_y $bus]] \
    [lreverse [dsw_stack $repeater_x $repeater_y $repeater_layer $bus]]]
}

# The router's point of each pin of a net: of the points of its route
# within two tiles of the pin, the one whose via stack reaches lowest, and
# of those the nearest, on the lowest layer that the route reaches there.
# The nearest point alone missed a stage whose pin straddles a tile edge:
# the router had taken the pin into the tile below, and read_segments
# stopped on GRT-0263 (trial r21o, bit 129).
proc dsw_pins {net lines} {
  set tech [ord::get_db_tech]
  set lowest [dict create]
  foreach line $lines {
    lassign $line x0 y0 layer0 x1 y1 layer1
    foreach {x y layer} [list $x0 $y0 $layer0 $x1 $y1 $layer1] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {![dict exists $lowest [list $x $y]] || $level < [dict get $lowest [list $x $y]]} {
        dict set lowest [list $x $y] $level
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {2 * round($::dsw_gcell * $::dsw_dbu)}]
    set best ""
    dict for {point level} $lowest {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq ""} {
        set best [list $distance $x $y $level]
        continue
      }
      lassign $best best_distance best_x best_y best_level
      set near [expr {$distance <= $reach}]
      set best_near [expr {$best_distance <= $reach}]
      if {($near && !$best_near)
          || ($near == $best_near && $near && ($level < $best_level
              || ($level == $best_level && $distance < $best_distance)))
          || (!$near && !$best_near && $distance < $best_distance)} {
        set best [list $distance $x $y $level]
      }
    }
    lappend pins [lrange $best 1 end]
  }
  return $pins
}

proc dsw_route_bus {} {
  set block $::dsw_block
  set tech [ord::get_db_tech]
  set file_name $::results/dsw_segments.txt
  grt::write_segments $file_name

  # Stretches: the nets on the repeaters' pins
  set stretches [dict create]
  foreach inst [$block getInsts] {
    if {[string match dsw_repeater_* [$inst getName]]} {
      foreach pin {A Y} {
        dict set stretches [[[$inst findITerm $pin] getNet] getName] 1
      }
    }
  }

  # Segments by net, each stretch's replaced by the route of its row
  set in [open $file_name]
  set text [split [read $in] \n]
  close $in
  set out [open $file_name.new w]
  set replaced 0
  set routes [dict create]
  set index 0
  set count [llength $text]
  while {$index < $count} {
    set name [lindex $text $index]
    incr index
    if {$name eq "" || $name in {( )}} {
      continue
    }
    set lines {}
    while {$index < $count && [lindex $text $index] ne ")"} {
      if {[lindex $text $index] ne "("} {
        lappend lines [lindex $text $index]
      }
      incr index
    }
    incr index
    if {[dict exists $stretches $name]} {
      set net [$block findNet $name]
      set route [dsw_route $net [dsw_pins $net $lines]]
      dict set routes $name $route
      set lines [lmap segment $route {
        lassign $segment x0 y0 layer0 x1 y1 layer1
        list $x0 $y0 [[$tech findRoutingLayer $layer0] getName] \
          $x1 $y1 [[$tech findRoutingLayer $layer1] getName]
      }]
      incr replaced
    }
    puts $out $name
    puts $out "("
    foreach line $lines {
      puts $out [join $line " "]
    }
    puts $out ")"
  }
  close $out
  file rename -force $file_name.new $file_name
  grt::read_segments $file_name
  file delete $file_name

  # Guides, as the router writes them: a via as a box on its lower layer,
  # a wire as the tiles it crosses
  set tile [expr {round($::dsw_gcell * $::dsw_dbu)}]
  set half [expr {$tile / 2}]
  set die $::dsw_die
  dict for {name route} $routes {
    set net [$block findNet $name]
    $net clearGuides
    foreach segment $route {
      lassign $segment x0 y0 layer0 x1 y1 layer1
      set x_low [expr {min($x0, $x1) - $half}]
      set y_low [expr {min($y0, $y1) - $half}]
      set x_high [expr {max($x0, $x1) + $half}]
      set y_high [expr {max($y0, $y1) + $half}]
      if {([$die xMax] - $x_high) / $tile < 1} {
        set x_high [$die xMax]
      }
      if {([$die yMax] - $y_high) / $tile < 1} {
        set y_high [$die yMax]
      }
      set low [$tech findRoutingLayer [expr {min($layer0, $layer1)}]]
      set high [$tech findRoutingLayer [expr {max($layer0, $layer1)}]]
      set guide [odb::dbGuide_create $net $low $high \
        [odb::new_Rect $x_low $y_low $x_high $y_high] 0]
      if {$segment in [list [lindex $route 0] [lindex $route end]]} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  puts "die-switch bus: $replaced stretches routed in their rows"
}

if {$stage eq "8_detail_place"} {
  dsw_join_fences
} elseif {$stage eq "10_global_route"} {
  dsw_route_bus
} else {
  dsw_place_ports $dsw_in_name
  dsw_place_ports $dsw_out_name
  set dsw_rows [dsw_bus_rows]
  set dsw_master [dsw_master $dsw_repeater_cell]
  set dsw_repeaters 0
  set dsw_held_nets 0
  set held {}
  for {set bit 0} {$bit < $dsw_bits} {incr bit} {
    set west [dsw_find_inst [format $dsw_west_format $bit]]
    set east [dsw_find_inst [format $dsw_east_format $bit]]
    lassign [lindex $dsw_rows $bit] y_bus slot count

    # West stage and the cells between it and its port
    dsw_set_row $west $y_bus
    foreach driver [dsw_input_cells $west $bit] {
      dsw_join $driver $west
    }

    # East stage and the cells between it and its port
    dsw_set_row $east $y_bus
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
      dsw_place_repeater $repeater [expr {round($x * $dsw_dbu)}] $y_bus $slot $count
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

  # The repeaters are held as well, so that repair cannot resize them out of
  # their fixed places. Their supply pins are connected first, because the
  # global connection skips a held instance (ODB-0383).
  global_connect
  foreach repeater [$dsw_block getInsts] {
    if {[string match dsw_repeater_* [$repeater getName]]} {
      $repeater setDoNotTouch 1
    }
  }
  puts "die-switch bus: $dsw_bits bits in line with their ports, $dsw_repeaters repeaters,\
    $dsw_held_nets nets held"
}
