# ============================================================================
# pdn.tcl : supply nets, rails, straps and macro grids
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 5_macros

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bands
# Horizontal straps can be kept to one band of the core: row is the band of
# the blocks named in grid_row_cells, strip the band above it, and core the
# whole core. A strap pair belongs to a band when both straps lie inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bands [dict create core [list [$core yMin] [$core yMax]]]
if {[info exists grid_row_cells]} {
  set row_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $grid_row_cells [[$inst getMaster] getName]] >= 0} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  dict set bands row   [list [$core yMin] $row_top]
  dict set bands strip [list $row_top [$core yMax]]
}

proc band_straps {band layer width spacing pitch offset} {
  if {$band eq "core"} {
    return [list -offset $offset]
  }
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "HORIZONTAL"} {
    error "power grid: $layer straps can be kept to a band only if horizontal"
  }
  lassign [dict get $::bands $band] low high
  set core_low [$::core yMin]
  set half [expr {round($width * $::dbu / 2)}]
  set pair [expr {round((2 * $width + $spacing) * $::dbu)}]
  set step [expr {round($pitch * $::dbu)}]
  set first ""
  set count 0
  for {set centre [expr {$core_low + round($offset * $::dbu)}]} \
      {$centre - $half + $pair <= $high} {incr centre $step} {
    if {$centre - $half >= $low} {
      if {$first eq ""} {
        set first $centre
      }
      incr count
    }
  }
  if {$count == 0} {
    error "power grid: no $layer strap pair fits the $band band"
  }
  return [list -offset [expr {double($first - $core_low) / $::dbu}] -number_of_straps $count]
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap band layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    {*}[band_straps $band $layer $width $spacing $pitch $offset] -extend_to_boundary
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macro grids
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells connects straps
  define_pdn_grid -macro -name $name -cells $cells -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $offset
  }
  foreach connect $connects {
    add_pdn_connect -grid $name -layers $connect
  }
}

pdngen

# Checks
# Cells are not legalized yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Supply feed points
# The die grid lands on the top straps on a fixed pitch. Each landing is the
# point of the nearest strap of that net, and the list goes to the IR-drop
# analysis as its sources.
if {$supply_feed_pitch > 0} {
  set die [$block getDieArea]
  set feeds [open $results/supply_sources.tsv w]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $grid_pin_layer} {
          lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
      }
    }
    set pitch [expr {round($supply_feed_pitch * $dbu)}]
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
        set best ""
        foreach strap $straps {
          lassign $strap strap_x low high
          if {$y < $low || $y > $high} {
            continue
          }
          set distance [expr {abs($strap_x - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $strap_x]
          }
        }
        if {$best ne ""} {
          puts $feeds [format "%s\t%s\t%.3f\t%.3f" $net_name $grid_pin_layer \
            [expr {double([lindex $best 1]) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
  close $feeds
}

save_stage
