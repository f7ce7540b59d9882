# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH scan flop swap
# ============================================================================

source [file dirname [info script]]/common.tcl

read_views
read_verilog $results/1_synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Clock-control flops
# Only flops named noscan_ stay off the chains. Synthesis names a flop after
# the net it drives, so the RTL keeps that name with an attribute where such
# a flop drives a port.

# Swap
# SDFH has CLK, D and QN like DFFHQN, plus SE and SI. swapMaster needs equal
# pin lists, so each flop is rebuilt under its own name. SI stays open until
# the chains are stitched by placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Report
set report [open $results/reports/2_scan.txt w]
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set flops 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach {master count} $counts {
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    incr flops $count
  }
  if {[string match *_SL $master]} {
    incr slvt $count
  }
}
set instances [llength [$block getInsts]]
puts $report [format "%-24s %8d" instances $instances]
puts $report [format "%-24s %8d" "scan flops" $swapped]
puts $report [format "%-24s %8d" "flops kept off chains" [llength $kept]]
puts $report [format "%-24s %8d" "all sequential cells" $flops]
puts $report [format "%-24s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $instances}]]
puts $report [format "%-24s %8.1f um2" "cell area" $area]
puts $report "\nFlops kept off the chains:"
foreach name [lsort $kept] {
  puts $report "  $name"
}
puts $report "\nCells by master:"
foreach master [lsort [dict keys $counts]] {
  puts $report [format "  %-32s %6d" $master [dict get $counts $master]]
}
close $report
puts "instances $instances, scan flops $swapped, kept [llength $kept]"

save_stage
