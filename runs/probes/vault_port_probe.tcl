# ============================================================================
# vault_port_probe.tcl : vault port slack of the top at one corner
# ============================================================================
# A probe, not a flow stage. Run from the project's root with the flow's
# environment of a stage of the top (FLOW_SETTINGS, FLOW_RESULTS,
# FLOW_LIBERTY, FLOW_MACRO_LIBERTY, FLOW_FAST_LIBERTY, FLOW_FAST_MACRO_LIBERTY,
# FLOW_PLATFORM_DIR) and:
#   PROBE_CORNER  "slow" or "fast"
#   PROBE_SDC     constraints to read, e.g. constraints/gsu_top_func.sdc
#   PROBE_ODB     database; parasitics are estimated from placement
# It prints the worst slack of each vault interface and direction, and the
# arrivals of each forwarded vault clock and its partition's clk_vault pin.

source $::env(FLOW_SETTINGS)
set corner $::env(PROBE_CORNER)
if {$corner eq "slow"} {
  set libraries [concat $::env(FLOW_LIBERTY) $::env(FLOW_MACRO_LIBERTY)]
} else {
  set libraries [concat $::env(FLOW_FAST_LIBERTY) $::env(FLOW_FAST_MACRO_LIBERTY)]
}
foreach liberty $libraries {
  read_liberty $liberty
}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

foreach n {0 1 2 3} {
  set reads [get_ports vault${n}_rd_*]
  set commands [get_ports "vault${n}_cmd_* vault${n}_wr_*"]
  puts "vault $n $corner read hold:     [worst -from $reads -path_delay min]"
  puts "vault $n $corner read setup:    [worst -from $reads -path_delay max]"
  puts "vault $n $corner command hold:  [worst -to $commands -path_delay min]"
  puts "vault $n $corner command setup: [worst -to $commands -path_delay max]"
  # A port has no arrival property, so the port buffer's output stands in
  set bterm [[ord::get_db_block] findBTerm clk_vault${n}_out]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [get_pins [$iterm getName]]
    }
  }
  foreach pin [list $port_driver [get_pins u_channel$n/clk_vault]] {
    puts [format "vault %s %s arrival at %s: %.1f ps" $n $corner [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
}
