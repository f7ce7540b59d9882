# ============================================================================
# macros.tcl : partition and SRAM placement, halos and taps
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 4_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Placement
# Each entry of macro_places is {master {x y orientation} ...}, taken by the
# instances of that master in name order.
set placed {}
foreach entry $macro_places {
  lassign $entry master spots
  set names [instances_of $master]
  if {[llength $names] != [llength $spots]} {
    error "$master has [llength $names] instances for [llength $spots] places"
  }
  foreach name $names spot $spots {
    lassign $spot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend placed $name
  }
}

# Every block instance must be placed by the list above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "macro [$inst getName] has no place"
  }
}
foreach name $placed {
  [$block findInst $name] setPlacementStatus FIRM
}

# Hold buffer rows
# Logic is kept out of a strip along each SRAM pin edge during global
# placement, so that hold buffers can be legalized next to the pins later.
foreach name $placed {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[lsearch -exact $hold_rows_masters [$master getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $hold_rows_width}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $hold_rows_width}] $y0 $x0 $y1] -soft
  }
}

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage
