# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 3_floorplan

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Pin groups
# Each entry of pin_groups is {patterns edge from to}, in microns along the
# edge. Groups are placed as sets in the order given, so a bus stays together.
foreach group $pin_groups {
  lassign $group patterns edge from to
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "pin group $patterns matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}

# Strap keep-outs
# The grid stage later runs its straps to the top and bottom edges, and pins
# placed under or between a strap pair were left shorted or too close to
# them by the router (run r07), so those stretches of both edges are kept
# free of pins. The setting is one {first span pitch margin} or a list of
# them, one for each layer whose straps reach the edges: at the top, link
# ports on the M7 straps were shorted to the supplies (run r12).
set keepouts {}
if {[info exists pin_strap_keepout]} {
  set strap_sets $pin_strap_keepout
  if {[llength [lindex $strap_sets 0]] == 1} {
    set strap_sets [list $strap_sets]
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  foreach strap_set $strap_sets {
    lassign $strap_set first span pitch margin
    for {set x $first} {$x < $width} {set x [expr {$x + $pitch}]} {
      set from [format %.3f [expr {max(0.0, $x - $margin)}]]
      set to [format %.3f [expr {min($width, $x + $span + $margin)}]]
      foreach edge {top bottom} {
        lappend keepouts -exclude $edge:$from-$to
      }
    }
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -corner_avoidance $pin_corner_avoidance {*}$keepouts

# Every port must have a placed pin
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no placed pin"
  }
}

save_stage
