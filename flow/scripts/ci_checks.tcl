# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

set failures {}

# Constraints
# read_sdc reports objects that match nothing as warnings, which make
# collects from this log. The rest is counted here.
open_stage 7_global_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With scan_en held at 1, OpenSTA passes no clock edge through an ICG, which
# leaves every gated register unclocked in shift mode. The check releases
# scan_en and times it as a scan_clk input instead.
if {$stage eq "ci_shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
}

check_setup -verbose -unconstrained_endpoints > $results/reports/$stage.unconstrained.rpt
set text [read [open $results/reports/$stage.unconstrained.rpt]]
if {[regexp {(\d+) unconstrained endpoints} $text -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# Verdict
set report [open $results/reports/$stage.txt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
if {[llength $failures] > 0} {
  exit 1
}
