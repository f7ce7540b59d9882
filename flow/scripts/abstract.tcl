# ============================================================================
# abstract.tcl : abstract LEF and one-corner timing model of a block
# ============================================================================

source [file dirname [info script]]/common.tcl

# A placed view lets the level above be checked early, and a view of the
# global-route database lets it be built, before the block is routed
set corner $::env(FLOW_CORNER)
set source $::env(FLOW_ABSTRACT_FROM)
set views  $::env(FLOW_ABSTRACT_DIR)
file mkdir $views
read_libraries
read_db $results/$source.odb

# Constraints without driving cells
# The model would otherwise count the clock port's driving cell into every
# arc, which makes hold at the level above look better than it is.
set sdc_text [read [open $::env(FLOW_SDC)]]
set model_sdc [open $views/abstract.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $model_sdc

set ::clock_tree_built 1
read_sdc $views/abstract.sdc

# Shift views
# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# so a chain that starts behind a gate would get no arc on its scan_in pin.
# The shift view releases scan_en and times it as a scan_clk input, as the
# flow's shift check does. The top takes only its scan_in pins
# (scripts/merge_views.py), whose arcs are the chains' own.
if {$::env(FLOW_VIEW_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
}
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
if {$source eq "12_finish"} {
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} elseif {$source eq "10_global_route"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

# Views
# One corner is loaded in this session, so the model's arcs are that
# corner's alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef.new
  file rename -force $views/abstract.lef.new $views/abstract.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/abstract_$corner.lib
