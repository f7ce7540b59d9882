# ============================================================================
# detail_place.tcl : placement repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 7_global_place

# Fences
# Each entry of fences is {name pattern box}. Legalization moves the
# registers that match into the box. Global placement runs without them,
# because a narrow region made it diverge (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach fence $fences {
  lassign $fence name pattern box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  set followers 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      lassign [$inst getLocation] x y
      set x [expr {max($x0, min($x, $x1 - [[$inst getMaster] getWidth]))}]
      set y [expr {max($y0, min($y, $y1 - [[$inst getMaster] getHeight]))}]
      $inst setLocation $x $y
      foreach follower [fence_followers $inst] {
        $group addInst $follower
        $follower setLocation $x $y
        incr followers
      }
      incr members
    }
  }
  if {$members == 0} {
    error "fence $name: no instance matches $pattern"
  }
  puts "fence $name holds $members registers and $followers cells that they drive"
}

# Cells that a level places itself
# The script named in a level's settings for global placement runs here too,
# to put the cells that it placed into the fences.
if {[info exists placement_prepare_script]} {
  source [file join [file dirname [info script]] $placement_prepare_script]
}

# First legalization
# Moves the fenced registers into their boxes before repair, so that repair
# buffers the die-switch nets from where the stages really stand.
detailed_placement -max_displacement {2000 400}

# Repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization_percent \
  -skip_last_gasp

# Legalization
# Repair buffers on the die-switch nets land inside the fences, which they do
# not belong to, and need more than the default reach to leave them.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Timing
report_placed_timing

save_stage
write_def $results/8_detail_place.def
