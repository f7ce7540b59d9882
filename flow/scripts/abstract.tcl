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
# arc, which makes hold at the level above look better than it is. The
# slews at the ports are set below instead.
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

# Abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef.new
  file rename -force $views/abstract.lef.new $views/abstract.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# write_timing_model gives every arc one value, taken at the slews that the
# session puts on the ports, and the level above reads that value at any
# slew it drives. In run r20 the top drove u_channel3/req_addr[6] with a
# 956 ps edge and the clk_core pins with about 200 ps, and its views read up
# to 300 ps more setup slack than flat timing, most of it in the hold
# buffers behind the inputs. The model is therefore written at a grid of
# clock and data slews (ps) and merged into tables of both. One corner is
# loaded in this session, so every arc is that corner's alone. A level whose
# views no level above reads (the top's, for hand-off alone) is written at
# the session's slews.
if {[llength $abstract_clock_slews] == 0} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/abstract_$corner.lib
  exit
}
set clock_slews $abstract_clock_slews
set data_slews  $abstract_data_slews

set data_ports [all_inputs -no_clocks]
set data_names [lmap port $data_ports {get_full_name $port}]
set clock_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_names} {
    lappend clock_ports $port
  }
}

set parts {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew $clock_ports
    set_input_transition $data_slew $data_ports
    set part $views/abstract_$corner.c${clock_slew}_d$data_slew.part
    write_timing_model -library_name ${design}_$corner -cell_name $design $part
    set file [open $part]
    lappend parts [split [read $file] "\n"]
    close $file
    file delete $part
  }
}

# Merge
# Checks take both slews, clocked outputs the clock slew and the load, the
# clock tree insertion the clock slew, and combinational arcs the data slew
# and the load. Every other line is the same in all the models.
proc slew_list {values} {
  return [join [lmap value $values {format %.1f $value}] ", "]
}

proc value_at {parts clock data columns line} {
  set part [lindex $parts [expr {$clock * $columns + $data}]]
  regexp {values\("([^"]*)"\)} [lindex $part $line] -> text
  return $text
}

set base [lindex $parts 0]
foreach part $parts {
  if {[llength $part] != [llength $base]} {
    error "timing models at different slews differ in length"
  }
}
set columns [llength $data_slews]
set templates [list \
  "  lu_table_template(slew_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"[slew_list $clock_slews]\");" \
  "    index_2(\"[slew_list $data_slews]\");" \
  "  \}" \
  "  lu_table_template(slew_tree) \{" \
  "    variable_1 : input_net_transition;" \
  "    index_1(\"[slew_list $clock_slews]\");" \
  "  \}"]

set merged {}
set timing_type ""
set kind ""
set loads ""
set placed 0
for {set line 0} {$line < [llength $base]} {incr line} {
  set text [lindex $base $line]
  if {!$placed && [regexp {^\s*(type|cell) \(} $text]} {
    lappend merged {*}$templates
    set placed 1
  }
  regexp {timing_type : (\w+);} $text -> timing_type
  if {[regexp {^(\s*)(\w+)\((scalar|template_\d+)\) \{$} $text -> indent table template]} {
    set kind ""
    if {$template eq "scalar" && [regexp {^(setup|hold|recovery|removal)_} $timing_type]} {
      set kind check
      lappend merged "$indent$table\(slew_check\) \{"
    } elseif {$template eq "scalar" && [string match *_clock_tree_path $timing_type]} {
      set kind tree
      lappend merged "$indent$table\(slew_tree\) \{"
    } elseif {$template ne "scalar" && $timing_type in {rising_edge falling_edge combinational}} {
      set kind [expr {$timing_type eq "combinational" ? "data" : "clock"}]
      lappend merged "$indent$table\(slew_${kind}_$template\) \{"
    } else {
      lappend merged $text
    }
    continue
  }
  if {$kind ne "" && [regexp {^(\s*)index_1\("([^"]*)"\);$} $text -> indent loads]} {
    set slews [expr {$kind eq "data" ? $data_slews : $clock_slews}]
    lappend merged "${indent}index_1(\"[slew_list $slews]\");" "${indent}index_2(\"$loads\");"
    continue
  }
  if {$kind ne "" && [regexp {^(\s*)values\(} $text -> indent]} {
    set rows {}
    if {$kind eq "check"} {
      for {set clock 0} {$clock < [llength $clock_slews]} {incr clock} {
        set row {}
        for {set data 0} {$data < $columns} {incr data} {
          lappend row [value_at $parts $clock $data $columns $line]
        }
        lappend rows "\"[join $row ", "]\""
      }
    } elseif {$kind eq "tree"} {
      set row {}
      for {set clock 0} {$clock < [llength $clock_slews]} {incr clock} {
        lappend row [value_at $parts $clock 0 $columns $line]
      }
      lappend rows "\"[join $row ", "]\""
    } elseif {$kind eq "clock"} {
      for {set clock 0} {$clock < [llength $clock_slews]} {incr clock} {
        lappend rows "\"[value_at $parts $clock 0 $columns $line]\""
      }
    } else {
      for {set data 0} {$data < $columns} {incr data} {
        lappend rows "\"[value_at $parts 0 $data $columns $line]\""
      }
    }
    lappend merged "${indent}values([join $rows ", "]);"
    continue
  }
  foreach part [lrange $parts 1 end] {
    if {[lindex $part $line] ne $text} {
      error "timing models at different slews differ at line [expr {$line + 1}]: $text"
    }
  }
  lappend merged $text
}

# The load templates are used as the second axis of the clocked and
# combinational tables
set load_templates {}
foreach text $base {
  if {[regexp {^\s*lu_table_template\((template_\d+)\) \{$} $text -> template]} {
    lappend load_templates $template
  }
}
set index [lsearch -regexp $merged {^\s*(type|cell) \(}]
foreach template $load_templates {
  set first [lsearch -regexp $base "^\\s*lu_table_template\\($template\\) \\\{\$"]
  regexp {index_1\("([^"]*)"\)} [lindex $base [expr {$first + 2}]] -> loads
  foreach {name slews} [list clock $clock_slews data $data_slews] {
    set merged [linsert $merged $index \
      "  lu_table_template(slew_${name}_$template) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[slew_list $slews]\");" \
      "    index_2(\"$loads\");" \
      "  \}"]
  }
}

set model [open $views/abstract_$corner.lib.new w]
puts -nonewline $model [join $merged "\n"]
close $model
file rename -force $views/abstract_$corner.lib.new $views/abstract_$corner.lib
