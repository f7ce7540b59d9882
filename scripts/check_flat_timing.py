#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat timing and clock targets of both levels
# ============================================================================

import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ROOT, Report, read_pending  # noqa: E402

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TIMED_CORNERS = ["slow", "fast"]
KIT_KINDS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
KIT_VTS = ["RVT", "LVT"]
SRAMS = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256"]
DIVIDED = ["clk_link", "clk_vault0", "clk_vault1", "clk_vault2", "clk_vault3"]
PARTITIONS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
SESSION_TIMEOUT = 3600
# The shift constraints' cut of the partition model's clk_core arcs
VIEW_ARC_CUT = "set_disable_timing -from clk_core -to $name [get_cells $partition]"
# Constraint files of the top as sign-off reads them, by mode. Runs before
# the root scan mux also read a functional-mode file on the views, which
# held the partitions' scan_clk pins low.
VIEW_SDC = {"func": ["gsu_top_func.sdc", "gsu_top_func_views.sdc"], "shift": ["gsu_top_shift.sdc"]}
VIEW_SDC_REQUIRED = {"gsu_top_func.sdc", "gsu_top_shift.sdc"}
# Partition pins left out of the view comparison: clocks, which have no
# slack of their own, and the static and asynchronous ports, whose bound of
# 1 ns ends at the pin in the views and at the partition's flops in flat
# timing
CLOCK_PINS = {"clk_core", "clk_vault", "clk_vault_out", "scan_clk"}
STATIC_PINS = re.compile(r"^(scan_|vault_rst_n$)")

# Limits in ps, the specification's
CORE_INSERTION = 600.0
VAULT_INSERTION = 700.0
DOMAIN_SKEW = 100.0
CROSSING_SKEW = 80.0
# Limits in ps, the plan's
LATENCY_MATCH = 10.0
VIEW_MATCH = 10.0

# Clock-generation registers
# The dividers and the clear register beside each make clocks: their outputs
# are clocks, not data, so they are left out of the clk_core skew. Every other
# register counts, the div_clear port registers on the balanced trees too.
# Both the names before and after the port registers were added are matched.
CLOCK_GENERATION = {
    "partition divider": re.compile(r"^(u_channel\d+)/u_vault_clock\.noscan_count\[\d+\]_reg/CLK$"),
    "partition clear": re.compile(r"^(u_channel\d+)/u_vault_clock\.noscan_(divider_clear|clear)_reg/CLK$"),
    "link divider": re.compile(r"^()u_clock_reset\.noscan_link_divider_reg/CLK$"),
    "link clear": re.compile(r"^()u_clock_reset\.noscan_link_(divider_clear|div_clear)_reg/CLK$"),
}
CLOCK_GENERATION_COUNT = {"partition divider": 2, "partition clear": 1, "link divider": 1, "link clear": 1}


def liberty_files(build, corner):
    lib = os.path.join(build, "gsu_top", "lib")
    files = []
    for kind in KIT_KINDS:
        for vt in KIT_VTS:
            found = sorted(glob.glob(os.path.join(lib, "asap7sc7p5t_%s_%s_%s_nldm_*.lib" % (kind, vt, CORNERS[corner]))))
            if len(found) != 1:
                raise RuntimeError("expected one %s %s %s Liberty in %s, found %d" % (kind, vt, corner, lib, len(found)))
            files += found
    for sram in SRAMS:
        path = os.path.join(lib, sram + ".lib")
        if not os.path.exists(path):
            raise RuntimeError("%s not found" % path)
        files.append(path)
    return files


def view_liberty(views, corner):
    path = os.path.join(views, "signoff_%s.lib" % corner)
    if not os.path.exists(path):
        raise RuntimeError("%s not found" % path)
    return path


# The partition's own shift constraints cut the functional input of its
# clock muxes, which the top's file cannot name. Its cuts are copied with
# each partition's instance name in front, whatever cells they name.
def partition_cuts(constraints):
    path = os.path.join(constraints, "gsu_channel_shift.sdc")
    cuts = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("set_disable_timing"):
                continue
            found = re.match(r"^(set_disable_timing .*)\[get_cells (\{[^}]*\}|\S+)\]$", line)
            if not found:
                raise RuntimeError("%s: a set_disable_timing in a form this script does not read: %s" % (path, line))
            cells = found.group(2).strip("{}").split()
            for partition in PARTITIONS:
                cuts.append("%s[get_cells {%s}]" % (found.group(1), " ".join(partition + "/" + cell for cell in cells)))
    return cuts


# The top's constraints name the partition's timing model, which the flat
# netlist does not have, and one exception ends on a partition pin, which is
# no endpoint once the partition is flat
def flat_constraints(constraints, mode, out):
    source = os.path.join(constraints, "gsu_top_%s.sdc" % mode)
    with open(source) as handle:
        lines = handle.read().split("\n")
    kept = []
    dropped = 0
    for line in lines:
        # The derates on the partition's model, and in shift mode the cut of
        # the model's functional clk_core arcs: in the flat netlist the
        # partition's scan flops take scan_clk through its clock tree, and a
        # partition instance is no library cell to cut arcs on
        if "partition_cells" in line or VIEW_ARC_CUT in line:
            dropped += 1
            continue
        kept.append(line.replace("-to [get_pins u_channel*/vault_rst_n]", "-through [get_pins u_channel*/vault_rst_n]"))
    header = [
        "# Generated by check_flat_timing.py from constraints/gsu_top_%s.sdc for flat timing." % mode,
        "# Lines on the partition's timing model are left out (%d), because no */gsu_channel" % dropped,
        "# library cell exists when the partition is linked from its netlist. Its cells",
        "# carry the 5% derates of every other cell. Bounds that end on a partition pin",
        "# pass through it instead.",
        "",
    ]
    if mode == "shift":
        cuts = partition_cuts(constraints)
        if cuts:
            kept += ["", "# Partition clock muxes, from constraints/gsu_channel_shift.sdc"] + cuts
    path = os.path.join(out, "gsu_top_%s_flat.sdc" % mode)
    with open(path, "w") as handle:
        handle.write("\n".join(header + kept) + "\n")
    return path, dropped


def read_records(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def run_sta(script, environment, log, figures, threads):
    if os.path.exists(figures):
        os.remove(figures)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 os.path.join(ROOT, "scripts", script)],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=SESSION_TIMEOUT)
    records = read_records(figures)
    complete = result.returncode == 0 and bool(records) and records[-1][0] == "end"
    return {"records": records, "complete": complete, "log": log, "code": result.returncode}


def run_session(build, out, mode, corner, items="all"):
    environment = dict(os.environ)
    environment.update({
        "CHECK_BUILD": build,
        "CHECK_OUT": out,
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_ITEMS": items,
        "CHECK_SDC": os.path.join(out, "gsu_top_%s_flat.sdc" % mode),
        "CHECK_LIBERTY": " ".join(liberty_files(build, corner)),
    })
    return run_sta("flat_timing.tcl", environment, os.path.join(out, "flat_%s_%s.log" % (mode, corner)),
                   os.path.join(out, "flat_%s_%s.tsv" % (mode, corner)), 1)


# The top as sign-off times it: its own netlist and parasitics, the
# partitions by their views for both modes, the committed constraints
def run_view_session(build, views, constraints, out, mode, corner):
    environment = dict(os.environ)
    environment.update({
        "CHECK_BUILD": build,
        "CHECK_OUT": out,
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_ROOT": os.path.dirname(os.path.abspath(constraints)),
        "CHECK_SDC": " ".join(os.path.join(os.path.abspath(constraints), name) for name in VIEW_SDC[mode]
                              if name in VIEW_SDC_REQUIRED
                              or os.path.exists(os.path.join(constraints, name))),
        "CHECK_SDC_VARS": "SIGNOFF_CORNER %s SIGNOFF_ROLE %s SIGNOFF_MODE %s" % (CORNERS[corner], corner, mode),
        "CHECK_LIBERTY": " ".join(liberty_files(build, corner) + [view_liberty(views, corner)]),
    })
    return run_sta("view_timing.tcl", environment, os.path.join(out, "view_%s_%s.log" % (mode, corner)),
                   os.path.join(out, "view_%s_%s.tsv" % (mode, corner)), 1)


def session_errors(log):
    with open(log) as handle:
        return [line.strip() for line in handle if re.match(r"^(Error|\[ERROR)", line)]


# The kit's Liberty gives hundreds of two warnings on reading (1212, 1140),
# which the flow's logs show too. Every other warning counts.
def session_warnings(log):
    with open(log) as handle:
        return [line.strip() for line in handle
                if re.match(r"^(Warning|\[WARNING)", line) and not re.match(r"^(Warning |\[WARNING STA-)(1212|1140)", line)]


def judge_session(report, session, what):
    if not session["complete"]:
        errors = session_errors(session["log"]) if os.path.exists(session["log"]) else []
        report.check(False, "%s ran to its end (exit %d%s)" % (what, session["code"], ", " + errors[0] if errors else ""))
        return False
    warnings = session_warnings(session["log"])
    report.check(not warnings, "session %s: %d warnings%s" % (what, len(warnings),
                 ", first " + warnings[0] if warnings else ""), key="flat_warnings_%s" % what.replace(" ", "_"))
    return True


def annotation(out, mode, corner):
    path = os.path.join(out, "flat_%s_%s.annotation.rpt" % (mode, corner))
    text = open(path).read() if os.path.exists(path) else ""
    missing = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not missing or not partial:
        return None
    return int(missing.group(1)), int(partial.group(1))


def judge_parasitics(report, session, mode, corner, out):
    figures = {record[0]: record[1] for record in session["records"] if len(record) == 2}
    counts = annotation(out, mode, corner)
    unloaded = int(figures.get("unloaded_unannotated", -1))
    if counts is None or unloaded < 0:
        report.check(False, "parasitics %s %s: annotation report unreadable" % (mode, corner))
        return
    missing, partial = counts
    report.check(missing == unloaded and partial == 0,
                 "parasitics %s %s: every loaded driver annotated (%d unannotated, %d of them without load, %d partly)"
                 % (mode, corner, missing, unloaded, partial), key="flat_parasitics_%s_%s" % (mode, corner))


def judge_slack(report, session, mode, corner):
    figures = {record[0]: float(record[1]) for record in session["records"]
               if len(record) == 2 and record[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
    if len(figures) != 4:
        report.check(False, "slack %s %s: %d of the 4 slack figures written" % (mode, corner, len(figures)))
        return
    report.check(figures["setup_wns"] >= 0.0, "setup %s %s: WNS %.1f ps, TNS %.1f ps"
                 % (mode, corner, figures["setup_wns"], figures["setup_tns"]), key="flat_setup_%s_%s" % (mode, corner))
    report.check(figures["hold_wns"] >= 0.0, "hold %s %s: WNS %.1f ps, TNS %.1f ps"
                 % (mode, corner, figures["hold_wns"], figures["hold_tns"]), key="flat_hold_%s_%s" % (mode, corner))


def spread(values):
    return max(values) - min(values)


def clock_generation(report, corner, arrivals, dividers):
    left_out = {}
    for pin in arrivals.get("clk_core", {}):
        for kind, pattern in CLOCK_GENERATION.items():
            found = pattern.match(pin)
            if found:
                left_out.setdefault((kind, found.group(1)), []).append(pin)
    places = {"partition divider": PARTITIONS, "partition clear": PARTITIONS, "link divider": [""], "link clear": [""]}
    for kind, owners in places.items():
        for owner in owners:
            count = len(left_out.get((kind, owner), []))
            if count != CLOCK_GENERATION_COUNT[kind]:
                report.check(False, "skew %s clk_core: %d %s registers found%s on clk_core, expected %d"
                             % (corner, count, kind, " in " + owner if owner else "", CLOCK_GENERATION_COUNT[kind]))
    pins = set(pin for group in left_out.values() for pin in group)
    unnamed = sorted(dividers - pins)
    if unnamed:
        report.check(False, "skew %s clk_core: %d registers feed a generated clock's source but match no "
                     "clock-generation name (%s)" % (corner, len(unnamed), " ".join(unnamed)))
    return pins


def judge_clocks(report, session, corner):
    arrivals = {}
    by_instance = {}
    dividers = set()
    crossings = {}
    for record in session["records"]:
        if record[0] == "arrival":
            clock, pin, late = record[1], record[2], float(record[3])
            arrivals.setdefault(clock, {})[pin] = late
            by_instance[(clock, pin.rsplit("/", 1)[0])] = late
        elif record[0] == "divider":
            dividers.add(record[2])
        elif record[0] in ("launch", "capture"):
            divided = record[2] if record[1] == "clk_core" else record[1]
            clock = record[1] if record[0] == "launch" else record[2]
            crossings.setdefault(divided, {}).setdefault(clock, set()).add(record[3])

    # Insertion delay at partition registers
    core = {pin: late for pin, late in arrivals.get("clk_core", {}).items() if pin.startswith("u_channel")}
    if core:
        pin = max(core, key=core.get)
        report.check(core[pin] <= CORE_INSERTION, "insertion %s clk_core at partition registers: %.1f ps, limit %.0f (%s)"
                     % (corner, core[pin], CORE_INSERTION, pin), key="flat_insertion_core_%s" % corner)
    else:
        report.check(False, "insertion %s clk_core: no partition register found on clk_core" % corner)
    vault = {(clock, pin): late for clock in DIVIDED[1:] for pin, late in arrivals.get(clock, {}).items()}
    if len(set(clock for clock, _ in vault)) == 4:
        worst = max(vault, key=vault.get)
        report.check(vault[worst] <= VAULT_INSERTION, "insertion %s clk_vault0..3: %.1f ps, limit %.0f (%s %s)"
                     % (corner, vault[worst], VAULT_INSERTION, worst[0], worst[1]), key="flat_insertion_vault_%s" % corner)
    else:
        report.check(False, "insertion %s clk_vault0..3: registers found on %d of the 4 vault clocks"
                     % (corner, len(set(clock for clock, _ in vault))))

    # Skew within each domain, clock-generation registers left out
    left_out = clock_generation(report, corner, arrivals, dividers)
    for clock in ["clk_core"] + DIVIDED:
        sinks = {pin: late for pin, late in arrivals.get(clock, {}).items() if pin not in left_out}
        if not sinks:
            report.check(False, "skew %s %s: no registers found" % (corner, clock))
            continue
        early, late = min(sinks, key=sinks.get), max(sinks, key=sinks.get)
        report.check(spread(sinks.values()) <= DOMAIN_SKEW, "skew %s %s: %.1f ps over %d registers, limit %.0f (%s to %s)"
                     % (corner, clock, spread(sinks.values()), len(sinks), DOMAIN_SKEW, early, late),
                     key="flat_skew_%s_%s" % (clock, corner))
    report.note("%s: %d clock-generation registers left out of skew (%s)"
                % (corner, len(left_out), " ".join(sorted(left_out))))

    # Skew between clk_core and each divided clock at the crossing registers
    for clock in DIVIDED:
        registers = crossings.get(clock, {})
        core_side = [by_instance[("clk_core", name)] for name in registers.get("clk_core", ())
                     if ("clk_core", name) in by_instance]
        divided_side = [by_instance[(clock, name)] for name in registers.get(clock, ()) if (clock, name) in by_instance]
        where = "top" if clock == "clk_link" else "partition " + clock[-1]
        if not core_side or not divided_side:
            report.check(False, "crossing %s clk_core and %s (%s): registers found on %d and %d sides"
                         % (corner, clock, where, len(core_side), len(divided_side)))
            continue
        skew = max(max(divided_side) - min(core_side), max(core_side) - min(divided_side))
        report.check(skew <= CROSSING_SKEW, "crossing %s clk_core and %s (%s): %.1f ps over %d and %d registers, limit %.0f"
                     % (corner, clock, where, skew, len(core_side), len(divided_side), CROSSING_SKEW),
                     key="flat_crossing_%s_%s" % (clock, corner))


# In shift mode every scan flop of both levels runs on scan_clk, and the
# specification's insertion and skew targets are stated for the functional
# clocks, so only the spread is printed. Shift setup and hold slack carry it,
# but only for registers that the timer gives a scan_clk edge: it passes no
# rising edge through a clock gate whose test enable is held at 1, and the
# registers behind one are not timed at all.
def judge_shift_clocks(report, session, corner):
    times = [float(record[3]) for record in session["records"] if record[0] == "arrival" and record[1] == "scan_clk"]
    arrivals = [time for time in times if math.isfinite(time)]
    if not arrivals:
        report.check(False, "shift %s: no register found on scan_clk" % corner)
        return
    report.check(len(arrivals) == len(times), "shift %s: %d of %d registers on scan_clk reached by its rising edge, "
                 "the rest untimed in shift" % (corner, len(arrivals), len(times)), key="flat_shift_clocked_%s" % corner)
    report.note("shift %s: scan_clk reaches them from %.1f to %.1f ps (spread %.1f ps, not judged)"
                % (corner, min(arrivals), max(arrivals), spread(arrivals)))


# The partition's constraints are read as Tcl, with every timing command
# stubbed, so that the latency on clk_vault is found as sign-off would set
# it at the corner
def carried_latency(constraints, corner):
    root = os.path.dirname(os.path.abspath(constraints))
    interp = tkinter.Tcl()
    calls = []
    interp.createcommand("carried_latency", lambda *words: calls.append(words))
    interp.eval(r"""
        rename source real_source
        proc source {file} {
            if {[string match /* $file]} { return }
            uplevel #0 [list real_source $file]
        }
        proc unknown {args} { return "" }
        foreach command {get_clocks get_ports get_pins get_cells get_nets} {
            proc $command {args} { return [lindex $args end] }
        }
        proc set_clock_latency {args} { carried_latency {*}$args }
    """)
    interp.eval("cd {%s}" % root)
    for name, value in (("SIGNOFF_CORNER", CORNERS[corner]), ("SIGNOFF_ROLE", corner), ("SIGNOFF_MODE", "func")):
        interp.eval("set ::%s %s; set ::env(%s) %s" % (name, value, name, value))
    interp.eval("uplevel #0 {real_source {%s}}" % os.path.join(os.path.abspath(constraints), "gsu_channel_func.sdc"))
    latency = {}
    for words in calls:
        words = list(words)
        if "-source" not in words or words[-1] != "clk_vault":
            continue
        values = [word for word in words[:-1] if re.match(r"^-?[0-9.]+$", word)]
        if len(values) != 1:
            raise RuntimeError("set_clock_latency %s: no single value" % " ".join(words))
        sides = [side for side in ("late", "early") if "-" + side in words] or ["late", "early"]
        for side in sides:
            latency[side] = float(values[0])
    return latency


def judge_latency(report, session, corner, constraints):
    measured = {}
    for record in session["records"]:
        if record[0] == "latency":
            measured[record[1]] = record[2:]
    try:
        carried = carried_latency(constraints, corner)
    except (RuntimeError, tkinter.TclError) as error:
        report.check(False, "latency %s: the partition's constraints could not be read (%s)" % (corner, error))
        return
    if set(carried) != {"late", "early"}:
        report.check(False, "latency %s: the partition's constraints set no source latency on clk_vault" % corner)
        return
    for partition in PARTITIONS:
        values = measured.get(partition)
        if not values or len(values) != 2 or "missing" in values:
            report.check(False, "latency %s %s: no clk_core or clk_vault arrival found inside the partition's pins"
                         % (CORNERS[corner], partition))
            continue
        late, early = float(values[0]), float(values[1])
        difference = max(abs(late - carried["late"]), abs(early - carried["early"]))
        report.check(difference <= LATENCY_MATCH,
                     "latency %s %s: clk_core pin to clk_vault pin %.1f ps late, %.1f ps early; constraints %.1f and "
                     "%.1f ps; difference %.1f ps, limit %.0f" % (CORNERS[corner], partition, late, early,
                                                                 carried["late"], carried["early"], difference,
                                                                 LATENCY_MATCH),
                     key="flat_latency_%s" % corner)


def pin_slacks(session):
    slacks = {}
    for record in session["records"]:
        if record[0] != "pin":
            continue
        if len(record) != 5:
            raise RuntimeError("unreadable pin record in %s: %s" % (session["log"], "\t".join(record)))
        name = pin_group(record[1])
        if name not in CLOCK_PINS and not STATIC_PINS.match(name):
            slacks[record[1]] = (record[2], float(record[3]), float(record[4]))
    return slacks


def pin_group(pin):
    name = pin.split("/", 1)[1]
    return re.sub(r"\[\d+\]$", "", name)


# Slack that the top's view-based timing reads at each partition pin, against
# the flat slack through the same pin
def judge_views(report, flat, view, mode, corner, out):
    flat_pins = pin_slacks(flat)
    view_pins = pin_slacks(view)
    if not flat_pins or not view_pins:
        report.check(False, "views %s %s: %d partition pins read in flat timing, %d in the view-based timing"
                     % (mode, corner, len(flat_pins), len(view_pins)))
        return
    rows = []
    worst = {}
    only_flat = []
    for pin in sorted(flat_pins):
        if pin not in view_pins:
            only_flat.append(pin)
            continue
        direction, flat_setup, flat_hold = flat_pins[pin]
        _, view_setup, view_hold = view_pins[pin]
        rows.append("%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" % (pin, direction, view_setup, flat_setup, view_hold, flat_hold))
        for check, ours, theirs in (("setup", view_setup, flat_setup), ("hold", view_hold, flat_hold)):
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours) or math.isinf(theirs):
                worst.setdefault(check + " unmatched", []).append(pin)
                continue
            difference = ours - theirs
            key = (check, pin_group(pin))
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, pin, ours, theirs)
    with open(os.path.join(out, "views_%s_%s.tsv" % (mode, corner)), "w") as handle:
        handle.write("pin\tdirection\tsetup_view\tsetup_flat\thold_view\thold_flat\n" + "\n".join(rows) + "\n")
    if only_flat:
        report.check(False, "views %s %s: %d partition pins missing from the view-based timing (%s)"
                     % (mode, corner, len(only_flat), only_flat[0]))
    for check in ("setup", "hold"):
        unmatched = worst.get(check + " unmatched", [])
        report.check(not unmatched, "views %s %s %s: %d pins timed at one side only%s"
                     % (mode, corner, check, len(unmatched), " (%s)" % unmatched[0] if unmatched else ""),
                     key="flat_views_%s_%s" % (mode, corner))
        groups = {key[1]: value for key, value in worst.items() if key[0] == check}
        if not groups:
            report.check(False, "views %s %s %s: no partition pin timed at both sides" % (mode, corner, check))
            continue
        largest = max(groups.values(), key=lambda value: abs(value[0]))
        report.check(abs(largest[0]) <= VIEW_MATCH,
                     "views %s %s %s: view-based slack less flat slack up to %+.1f ps at %s (view %.1f, flat %.1f), "
                     "limit %.0f" % (mode, corner, check, largest[0], largest[1], largest[2], largest[3], VIEW_MATCH),
                     key="flat_views_%s_%s" % (mode, corner))
        report.note("views %s %s %s by pin group: %s" % (mode, corner, check, ", ".join(
            "%s %+.1f" % (group, groups[group][0]) for group in sorted(groups))))


# The requirements ask for clock-path slew only where an SDC limits it
def judge_clock_slew(report, constraints):
    files = sorted(glob.glob(os.path.join(constraints, "*.sdc")))
    limited = [os.path.basename(path) for path in files
               if re.search(r"set_max_transition[^\n]*-clock_path", open(path).read())]
    if not files:
        report.check(False, "clock-path slew: no constraint files found")
    elif limited:
        report.check(False, "clock-path slew: a clock-path limit stands in %s, and this check has no measurement for it"
                     % " ".join(limited))
    else:
        report.check(True, "clock-path slew: none of the %d constraint files sets set_max_transition -clock_path, "
                     "so nothing is measured" % len(files))


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock targets of gsu_top with its partitions.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--corners", default="slow,typical,fast",
                        help="slow and fast are timed in full, typical for the vault clock latency only")
    parser.add_argument("--views", help="folder of the partition's signoff_CORNER.lib views (default BUILD/gsu_channel)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    views = os.path.abspath(arguments.views or os.path.join(build, "gsu_channel"))
    out = os.path.join(os.path.abspath(arguments.out), "flat")
    os.makedirs(out, exist_ok=True)
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    timed = [corner for corner in TIMED_CORNERS if corner in corners]

    report = Report(None, read_pending(), prefix="flat_")
    needed = [os.path.join(build, level, "final." + kind) for level in ("gsu_channel", "gsu_top") for kind in ("v", "spef")]
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        report.check(False, "%s missing" % path)

    if not missing:
        for mode in modes:
            path, dropped = flat_constraints(arguments.constraints, mode, out)
            report.note("%s: %s, %d lines on the partition model left out" % (mode, os.path.relpath(path, build), dropped))

        # Sessions, two at a time
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode in modes:
                for corner in timed:
                    jobs[("flat", mode, corner)] = pool.submit(run_session, build, out, mode, corner)
                    jobs[("view", mode, corner)] = pool.submit(run_view_session, build, views, arguments.constraints,
                                                               out, mode, corner)
            if "func" in modes and "typical" in corners:
                jobs[("flat", "latency", "typical")] = pool.submit(run_session, build, out, "func", "typical", "latency")
            sessions = {}
            for key, job in jobs.items():
                try:
                    sessions[key] = job.result()
                except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                    report.check(False, "%s timing %s %s: %s" % (key[0], key[1], key[2], error))

        for mode in modes:
            for corner in timed:
                flat = sessions.get(("flat", mode, corner))
                if flat and judge_session(report, flat, "%s %s" % (mode, corner)):
                    judge_parasitics(report, flat, mode, corner, out)
                    judge_slack(report, flat, mode, corner)
                    if mode == "func":
                        judge_clocks(report, flat, corner)
                        judge_latency(report, flat, corner, arguments.constraints)
                    else:
                        judge_shift_clocks(report, flat, corner)
                view = sessions.get(("view", mode, corner))
                if view and judge_session(report, view, "views %s %s" % (mode, corner)) \
                        and flat and flat["complete"]:
                    judge_views(report, flat, view, mode, corner, out)
        typical = sessions.get(("flat", "latency", "typical"))
        if typical and judge_session(report, typical, "func typical"):
            judge_parasitics(report, typical, "func", "typical", out)
            judge_latency(report, typical, "typical", arguments.constraints)
    judge_clock_slew(report, arguments.constraints)
    report.stale_rows()

    text = "\n".join(report.lines + ["flat timing: %d checks, %d failed" % (report.count, len(report.failures))])
    print(text)
    with open(os.path.join(os.path.dirname(out), "flat_timing.rpt"), "w") as handle:
        handle.write("build %s\nviews %s\n%s\n" % (build, views, text))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s" % error)
        sys.exit(1)
