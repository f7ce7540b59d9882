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

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_boundary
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
  lassign $macro_grid name cells lower upper
  define_pdn_grid -macro -name $name -cells $cells -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid $name -layers [list $lower $upper]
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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
