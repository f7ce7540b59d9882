# ============================================================================
# hold_cell_census.tcl : hold cells of a partition database by origin
# ============================================================================
# A probe, not a flow stage. Run with openroad on one database:
#   PROBE_ODB   database to read
#   PROBE_OUT   summary file
# A hold cell is one of the kit's HB delay cells or a buffer that hold repair
# named hold*. Each chain of them is followed back through buffers and delay
# cells to the port or cell output that feeds it, and forward to the pins it
# feeds, which tells input chains from scan links.

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [string match hold* [$inst getName]]}
}

proc repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Origin of a chain: a port, a register output or other logic
proc origin {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      regsub {\[.*} $port {} port
      return port:$port
    }
    set next [driver $net]
    if {$next eq ""} {
      return open
    }
    if {![repeater $next]} {
      return [expr {[[$next getMaster] isSequential] ? "register" : "logic"}]
    }
    set inst $next
  }
}

# Kind of pin at the end of a chain
proc reaches {inst} {
  set kinds {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set net [[$cell findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[repeater $load]} {
          lappend next $load
        } else {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            dict set kinds scan_link 1
            dict incr ::padded_links [$load getName]
          } else {
            dict set kinds data 1
          }
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        dict set kinds output 1
      }
    }
    set front $next
  }
  join [lsort [dict keys $kinds]] +
}

set padded_links {}
set count 0
set area 0.0
array set masters {}
array set classes {}
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr masters([$master getName])
  set class "[origin $inst] [reaches $inst]"
  if {![info exists classes($class)]} {
    set classes($class) 0
  }
  incr classes($class)
}

set out [open $::env(PROBE_OUT) w]
puts $out [format "%-32s %8d" "hold cells" $count]
puts $out [format "%-32s %8.1f um2" "hold cell area" $area]
foreach name [lsort [array names masters]] {
  puts $out [format "  %-30s %8d" $name $masters($name)]
}
set deepest 0
dict for {name cells} $padded_links {
  set deepest [expr {max($deepest, $cells)}]
}
puts $out [format "%-32s %8d" "scan links padded" [dict size $padded_links]]
puts $out [format "%-32s %8d" "most cells on one link" $deepest]
puts $out "by origin and load"
foreach class [lsort [array names classes]] {
  puts $out [format "  %-40s %8d" $class $classes($class)]
}
close $out
