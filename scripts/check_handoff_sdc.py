#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : hand-off constraints read nothing outside themselves
# ============================================================================

import argparse
import re
import sys
import tkinter

CORNERS = ["slow", "typical", "fast"]

# SDC 2.1 commands, which every reader of the hand-off provides. Any other
# command must be a Tcl command or a procedure that the file defines.
SDC_COMMANDS = """
  all_clocks all_inputs all_outputs all_registers current_design current_instance
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  set_hierarchy_separator set_units
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
""".split()

# Commands that read another file
READERS = ("source", "read_sdc", "include")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\[\"'(=])(~?/[A-Za-z0-9_.+-][A-Za-z0-9_.+/-]*)")


def text_faults(path, text):
    faults = []
    for number, line in enumerate(text.split("\n"), 1):
        code = "" if line.strip().startswith("#") else line
        for word in re.findall(r"(?:^|[\[;{])\s*(%s)\b" % "|".join(READERS), code):
            faults.append("%s:%d: calls %s" % (path, number, word))
        for found in ABSOLUTE_PATH.findall(line):
            faults.append("%s:%d: names the absolute path %s" % (path, number, found))
    return faults


# The file is run at each corner in a safe interpreter that holds only Tcl's
# own commands and stubs of the SDC ones, so that any other call, a file read
# or a variable that the file does not set stops it
def run_faults(path, text):
    found = {}
    for corner in CORNERS:
        tcl = tkinter.Tcl()
        tcl.eval("interp create -safe reader")
        for command in SDC_COMMANDS:
            tcl.call("interp", "eval", "reader", "proc %s {args} {return [list %s {*}$args]}" % (command, command))
        tcl.call("interp", "eval", "reader", """
          set ::unknown_calls {}
          proc unknown {name args} {
            set line ?
            catch {set line [dict get [info frame -1] line]}
            lappend ::unknown_calls [list $name $line]
            return {}
          }
        """)
        tcl.call("interp", "eval", "reader", "set ::timing_corner %s" % corner)
        tcl.call("interp", "eval", "reader", ["set", "::script", text])
        result = tcl.call("interp", "eval", "reader",
                          "if {[catch {eval $::script} message]} {return [list error $message $::errorInfo]}")
        words = tcl.splitlist(result) if result else ()
        if words and words[0] == "error":
            line = re.search(r"line (\d+)\)", str(words[2]))
            fault = "%s:%s: stops: %s" % (path, line.group(1) if line else "?", words[1])
            found.setdefault(fault, []).append(corner)
        for call in tcl.splitlist(tcl.call("interp", "eval", "reader", "set ::unknown_calls")):
            name, line = tcl.splitlist(call)
            fault = "%s:%s: calls %s, which it does not define" % (path, line, name)
            if corner not in found.setdefault(fault, []):
                found[fault].append(corner)
    return ["%s%s" % (fault, "" if len(corners) == len(CORNERS) else " (%s)" % ", ".join(corners))
            for fault, corners in sorted(found.items())]


def main():
    parser = argparse.ArgumentParser(description="Check that hand-off SDC files stand alone.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        with open(path) as handle:
            text = handle.read()
        faults = text_faults(path, text) + run_faults(path, text)
        for fault in faults:
            print(fault)
        if faults:
            failed += 1
        print("%s: %s" % (path, "stands alone" if not faults else "%d faults" % len(faults)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
