# ============================================================================
# link_slack_probe.tcl : hold slack of a partition before hold repair
# ============================================================================
# A probe, not a flow stage. It reads a tree or global route database of the
# partition, takes every hold cell out (the kit's HB cells and the buffers
# that hold repair named hold*), times the functional constraints at the
# slow and fast corners on placement parasitics and writes the worst hold
# slack of each scan input (SI) and data input (D). Run with openroad and:
#   PROBE_ODB           database to read
#   PROBE_SDC           functional constraints
#   PROBE_SLOW_LIBERTY  slow-corner Liberty files
#   PROBE_FAST_LIBERTY  fast-corner Liberty files
#   PROBE_OUT           table of pin kind, pin and slack in ps
# Hold cells that drive a port are left in.

define_corners slow fast
foreach liberty $::env(PROBE_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(PROBE_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(PROBE_ODB)

# Hold cells out
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "hold cells taken out: $removed"

set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_timing_derate -early 0.95
set_timing_derate -late  1.05
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $::env(PROBE_OUT) w]
foreach kind {SI D} {
  foreach pin [get_pins -hierarchical */$kind] {
    puts $out "$kind\t[get_full_name $pin]\t[get_property $pin slack_min]"
  }
}
close $out
