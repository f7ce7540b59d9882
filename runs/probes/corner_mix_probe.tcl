# ============================================================================
# corner_mix_probe.tcl : hold at SS with one corner or two loaded
# ============================================================================
# A probe, not a flow stage. Run from the project's root with the flow's
# environment of the finish stage (FLOW_SETTINGS, FLOW_RESULTS, FLOW_LIBERTY,
# FLOW_MACRO_LIBERTY, FLOW_FAST_LIBERTY, FLOW_FAST_MACRO_LIBERTY) and:
#   PROBE_CORNERS  "slow", "fast" or "slow fast"; the first is reported
#   PROBE_SDC      constraints to read, e.g. constraints/gsu_top_func.sdc
#   PROBE_ODB      database, by default 12_finish.odb of the level
#   PROBE_SPEF     parasitics, by default final.spef of the level; "none"
#                  estimates them from placement
# It prints the worst hold paths and the worst slacks at the first corner.

source $::env(FLOW_SETTINGS)
set corners $::env(PROBE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  if {$corner eq "slow"} {
    set libraries [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)]
  } else {
    set libraries [concat $::env(FLOW_FAST_LIBERTY) $::env(FLOW_FAST_MACRO_LIBERTY)]
  }
  foreach liberty $libraries {
    read_liberty -corner $corner $liberty
  }
}
if {[info exists ::env(PROBE_ODB)]} {
  read_db $::env(PROBE_ODB)
} else {
  read_db $::env(FLOW_RESULTS)/12_finish.odb
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_propagated_clock [all_clocks]
set spef $::env(FLOW_RESULTS)/final.spef
if {[info exists ::env(PROBE_SPEF)]} {
  set spef $::env(PROBE_SPEF)
}
if {$spef eq "none"} {
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

set corner [lindex $corners 0]
report_checks -path_delay min -to [get_pins {link_rsp_data\[497\]_reg/D}] -corner $corner \
  -format full_clock_expanded
report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1
report_worst_slack -min
report_worst_slack -max
report_tns -min
