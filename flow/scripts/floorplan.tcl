# ============================================================================
# floorplan.tcl : die, rows, tracks, taps and tie cells
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_scan

# Die and rows
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep-outs before taps, so that rows beside macros still get them
foreach box $placement_blockages {
  create_blockage -region $box
}

# Tie cells
# Synthesis leaves one tie cell of each kind. Each load gets its own copy
# now, placed beside it later, so no constant net spans the block.
foreach tie [list $tie_high_cell $tie_low_cell] {
  repair_tie_fanout -separation 2 $tie
}

save_stage
