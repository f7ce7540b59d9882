# ============================================================================
# view_timing.tcl : top timed on the partition views, pin slack
# ============================================================================

set build   $::env(CHECK_BUILD)
set out     $::env(CHECK_OUT)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set figures [open $out/view_${mode}_$corner.tsv w]

# Netlist and parasitics
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $build/gsu_top/final.v
link_design gsu_top
read_spef $build/gsu_top/final.spef

# Constraints
# The committed files, read from the project's root with the corner
# variables that sign-off sets
set ::clock_tree_built 1
foreach {name value} $::env(CHECK_SDC_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(CHECK_ROOT)
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

puts $figures "setup_wns\t[sta::worst_slack -max]"
puts $figures "hold_wns\t[sta::worst_slack -min]"

# Interface pins
# A partition input is a check of its view, so its own slack is read. An
# output is read on the cells that it feeds, as in flat timing.
set partitions [get_cells -quiet -filter "ref_name==gsu_channel" *]
puts $figures "partitions\t[llength $partitions]"
foreach partition $partitions {
  foreach pin [get_pins -quiet -of_objects $partition] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set loads [list $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set loads [get_ports -quiet -of_objects $net -filter "direction==output"]
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property [$load instance] ref_name] ne "gsu_channel"} {
          lappend loads $load
        }
      }
    }
    set setup Inf
    set hold  Inf
    foreach load $loads {
      set setup [expr {min($setup, [get_property $load slack_max])}]
      set hold  [expr {min($hold, [get_property $load slack_min])}]
    }
    puts $figures "pin\t[get_full_name $pin]\t$direction\t$setup\t$hold"
  }
}

puts $figures "end\t$corner"
close $figures
