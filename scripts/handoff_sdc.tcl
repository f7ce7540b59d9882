# ============================================================================
# handoff_sdc.tcl : constraints read as sign-off reads them, one corner
# ============================================================================

# The session's own state stays in its namespace, apart from the globals
# that the constraint files set
namespace eval ::handoff {
  variable record [open $::env(HANDOFF_RECORD) w]
  variable root [file normalize $::env(HANDOFF_ROOT)]
  variable sdc_files [lmap file $::env(HANDOFF_SDC) {file normalize $file}]
  variable sources $sdc_files
  variable calls {}
  variable delays {}

  proc emit {args} {
    variable record
    puts $record [join [lmap word $args {string map {\t { } \n { }} $word}] \t]
  }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Recorded commands
# ----------------------------------------------------------------------------

# Every SDC command that a constraint file calls is logged with its line and
# its text after variable substitution. Port delays are parsed as well, so
# that a reference pin can be replaced by its arrival.
namespace eval ::handoff {
  variable commands {
    create_clock create_generated_clock set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_input_delay set_output_delay set_input_transition set_driving_cell set_load
    set_case_analysis set_disable_timing set_false_path set_multicycle_path
    set_max_delay set_min_delay set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_units set_sense
  }

  # File, line and text of the innermost command of a constraint file
  proc call_site {} {
    variable sources
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $sources} {
        return [list [dict get $frame file] [dict get $frame line] [dict get $frame cmd]]
      }
    }
    return {}
  }

  proc parse_delay {arguments} {
    set sides {max min}
    set clock ""
    set reference ""
    set values {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      switch -- $word {
        -max { set sides max }
        -min { set sides min }
        -clock { set clock [get_name [sta::get_clock_error clock [lindex $arguments [incr at]]]] }
        -reference_pin { set reference [lindex $arguments [incr at]] }
        default {
          if {![string match -* $word] || [string is double -strict $word]} {
            lappend values $word
          }
        }
      }
    }
    return [list $sides $clock $reference [lindex $values 0]]
  }

  proc recorded {command arguments} {
    variable calls
    variable delays
    set site [call_site]
    if {$site eq ""} {
      return
    }
    lassign $site file line text
    set resolved [uplevel #0 [list subst -nocommands -nobackslashes $text]]
    lappend calls [list $file $line $command $resolved]
    if {$command in {set_input_delay set_output_delay}} {
      set kind [string range $command 4 end-6]
      lassign [parse_delay $arguments] sides clock reference value
      if {$reference ne ""} {
        foreach side $sides {
          lappend delays [list $file $line $kind $side $clock $reference $value]
        }
      }
    }
  }

  # Project files that a constraint file sources are recorded too
  proc track_source {file} {
    variable root
    variable sources
    set path [file normalize $file]
    if {[string match $root/* $path] && $path ni $sources} {
      lappend sources $path
    }
  }
}

rename ::source ::handoff::real_source
proc ::source {args} {
  ::handoff::track_source [lindex $args end]
  uplevel 1 [list ::handoff::real_source {*}$args]
}

# The timer names an exception's file and line by reading every frame's
# command as a list, which the wrappers' own text is not
proc ::sta::sdc_filename {} {
  return [lindex [::handoff::call_site] 0]
}
proc ::sta::sdc_file_line {} {
  return [lindex [::handoff::call_site] 1]
}

foreach command $::handoff::commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    ::handoff::recorded %s $args
    uplevel 1 [list ::handoff::real_%s {*}$args]
  } $command $command]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The working files are read from the project's root, with the variables
# that sign-off sets, after its port budget helper. A stand-alone file is
# read with its corner variable alone.
if {$::env(HANDOFF_HELPER) ne ""} {
  source $::env(HANDOFF_HELPER)
}
set ::clock_tree_built 1
foreach {name value} $::env(HANDOFF_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::handoff::root
foreach sdc $::handoff::sdc_files {
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    puts $::errorInfo
    error $message
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A net's reduced model is kept from the first arrival that the constraints
# asked for, so the parasitics are read again, as sign-off does
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Reference pin arrivals
# ----------------------------------------------------------------------------

set_cmd_units -time ps
sta::worst_slack_cmd max

namespace eval ::handoff {
  # Arrival of the clock's rising edge at a pin, counted from the edge (ps)
  proc arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        return [sta::time_sta_ui $seconds]
      }
    }
    error "[get_full_name $pin] has no $side arrival of $clock"
  }

  proc clock_source {clock} {
    return [lindex [[get_clocks $clock] sources] 0]
  }
}

# A port delay without a reference pin counts from the clock's edge plus its
# insertion, which is the clock's arrival at its own source pin: the source
# latency of a clock on a port, or the path from the master clock of a
# generated one. The tree from there to the reference register is what the
# written value adds. The timer takes the reference pin's arrival on the
# delay's own side, late for -max and early for -min, at outputs as well as
# inputs.
foreach entry $::handoff::delays {
  lassign $entry file line kind side clock pin budget
  set at_pin [::handoff::arrival $pin $clock $side]
  set at_source [::handoff::arrival [::handoff::clock_source $clock] $clock $side]
  set tree [expr {$at_pin - $at_source}]
  set value [expr {$kind eq "input" ? $budget + $tree : $budget - $tree}]
  ::handoff::emit delay [file tail $file] $line $kind $side $clock [get_full_name $pin] $budget \
    [format %.6f $at_pin] [format %.6f $at_source] [format %.6f $value]
}

set references {}
foreach entry $::handoff::delays {
  dict set references [lindex $entry 4] [lindex $entry 5] 1
}
dict for {clock pins} $references {
  lassign [::clock_arrival::measure $clock] name sinks means
  set source [::handoff::clock_source $clock]
  set source_late  [::handoff::arrival $source $clock max]
  set source_early [::handoff::arrival $source $clock min]
  set mean [expr {[sta::time_sta_ui [lindex [dict values $means] 0]] - ($source_late + $source_early) / 2.0}]
  foreach pin [dict keys $pins] {
    set late  [expr {[::handoff::arrival $pin $clock max] - $source_late}]
    set early [expr {[::handoff::arrival $pin $clock min] - $source_early}]
    ::handoff::emit arrival $clock [get_full_name $pin] [dict size $sinks] [format %.6f $mean] \
      [format %.6f $late] [format %.6f $early]
  }
}

foreach entry $::handoff::calls {
  lassign $entry file line command resolved
  ::handoff::emit call [file tail $file] $line $command $resolved
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Every failing endpoint, so that two readings can be compared path by path
foreach {side check} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max 0] {
    ::handoff::emit endpoint $check [get_full_name [$end pin]] [format %.4f [sta::time_sta_ui [$end slack]]]
  }
}

::handoff::emit slack setup_wns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
::handoff::emit slack setup_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
::handoff::emit slack hold_wns  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
::handoff::emit slack hold_tns  [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

::handoff::emit end
close $::handoff::record
