# ============================================================================
# bus_guide_probe.tcl : die-switch stretches and M6 use after global route
# ============================================================================
# A probe, not a flow stage. It reads a top database that holds global-route
# guides (PROBE_ODB) and writes each die-switch stretch's span and guide
# length by layer to PROBE_OUT.tsv. It prints how many stretches run on M6
# over the partition row for at least 95 % of their span with no guide
# outside the row, the M6 guides of the bus in the busiest tile over a
# partition, and the router's M6 use over the partition row: its tile usage
# against capacity (blockages and the halving over blocks included) and the
# length of signal guides there. Guide length counts each wire box along its
# layer's direction, and via boxes are left out. Needs only openroad, no
# libraries.

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# Partition row
set row_low  [[$block getDieArea] yMax]
set row_high 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsu_channel"} {
    set box [$inst getBBox]
    set row_low  [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
    lappend partitions [list [$box xMin] [$box xMax]]
  }
}
proc over_partition {x} {
  foreach span $::partitions {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Stretches: the nets on the repeaters' pins
set stretch_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match dsw_repeater_* [$inst getName]]} {
    foreach pin {A Y} {
      dict set stretch_nets [[[$inst findITerm $pin] getNet] getName] 1
    }
  }
}
set out [open $::env(PROBE_OUT).tsv w]
puts $out "net\tspan\tM6 in row\tM2\tM3\tM4\tM5\tM6\tM7\toutside"
set stretches 0
set kept 0
set m6_lengths {}
set guide_bus 0
set guide_other 0
set tile_bus [dict create]
foreach net [$block getNets] {
  set bus [dict exists $stretch_nets [$net getName]]
  set length [dict create M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
  set in_row 0
  set outside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {![dict exists $length $layer] || [$guide getViaLayer] ne [$guide getLayer]} {
      continue
    }
    set row [expr {[$box yMin] >= $row_low && [$box yMax] <= $row_high + [$box dy]}]
    if {$layer eq "M6" && $row} {
      if {$bus} {
        incr guide_bus [$box dx]
        incr in_row [$box dx]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$box dy]} {
          if {[over_partition $x]} {
            dict set tile_bus [list $x [$box yMin]] [$net getName] 1
          }
        }
      } else {
        incr guide_other [$box dx]
      }
    }
    if {!$row} {
      incr outside
    }
    dict incr length $layer [expr {$layer in {M2 M4 M6} ? [$box dx] : [$box dy]}]
  }
  if {!$bus} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  incr stretches
  if {$in_row >= 0.95 * $span && $outside == 0} {
    incr kept
  }
  lappend m6_lengths [expr {double($in_row) / $dbu}]
  puts $out "[$net getName]\t[format %.2f [expr {double($span) / $dbu}]]\t[format %.2f [expr {double($in_row) / $dbu}]]\t[join [lmap v [dict values $length] {format %.2f [expr {double($v) / $dbu}]}] \t]\t$outside"
}
close $out
set m6_lengths [lsort -real $m6_lengths]
set busiest 0
dict for {tile nets} $tile_bus {
  set busiest [expr {max($busiest, [dict size $nets])}]
}
puts [format "stretches %d, on M6 over the partition row for at least 95 %% of their span %d, median %.1f um" \
  $stretches $kept [lindex $m6_lengths [expr {[llength $m6_lengths] / 2}]]]
puts [format "M6 signal guides over the partition row: bus %.1f mm, other nets %.1f mm; busiest tile over a partition %d bus guides" \
  [expr {$guide_bus / 1000.0 / $dbu}] [expr {$guide_other / 1000.0 / $dbu}] $busiest]

# Router's M6 tiles over the partition row
set grid [$block getGCellGrid]
set ys [$grid getGridY]
set columns [llength [$grid getGridX]]
set capacity 0.0
set usage 0.0
set full 0
for {set j 0} {$j < [llength $ys]} {incr j} {
  set y [lindex $ys $j]
  if {$y < $row_low || $y >= $row_high} {
    continue
  }
  for {set i 0} {$i < $columns} {incr i} {
    set tile_capacity [$grid getCapacity $m6 $i $j]
    set tile_usage [$grid getUsage $m6 $i $j]
    set capacity [expr {$capacity + $tile_capacity}]
    set usage [expr {$usage + $tile_usage}]
    if {$tile_usage > $tile_capacity} {
      incr full
    }
  }
}
puts [format "M6 tiles over the partition row: usage %.1f %% of capacity, %d tiles over" \
  [expr {100.0 * $usage / $capacity}] $full]
