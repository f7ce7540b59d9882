#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile
import tkinter
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 0.5

# Limits of the final layout, the specification's
FINAL_UTILIZATION = {"gsu_channel": 58.0, "gsu_top": 52.0}
CHANNEL_WIDTH = 12.0
SLVT_SHARE = 25.0
SLVT_SUFFIX = "_SL"

# Facts of the database, one record a line
DUMP = r"""
read_db [lindex $argv 0]
set out [open [lindex $argv 1] w]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
proc plain {name} { return [string map {\\ ""} $name] }
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "port:[plain [$net getName]]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [plain [$inst getName]]
    }
  }
  return open
}
# Repair buffers on a chain are looked through
proc driver_of {net} {
  if {$net eq "NULL"} { return open }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [driver_of [[$inst findITerm A] getNet]]
      }
      return "[plain [$inst getName]]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port:[plain [$bterm getName]]" }
  }
  return open
}
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  puts $out "inst\t$name\t[$master getName]\t[box [$inst getBBox]]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[$master isBlock]\t[$master getType]"
  if {[regexp {^(SDFH|DLL)} [$master getName]]} {
    set data_pin [expr {[string match SDFH* [$master getName]] ? "SI" : "D"}]
    puts $out "scan\t$name\t[driver_of [[$inst findITerm $data_pin] getNet]]\t[clock_root [$inst findITerm CLK]]"
  }
  if {[string match DFFHQN* [$master getName]]} {
    puts $out "plain\t$name\t[clock_root [$inst findITerm CLK]]"
  }
}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin\t$name\t[[$shape getTechLayer] getName]\t[box $shape]\t[$bterm getSigType]"
    }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    puts $out "output\t$name\t[driver_of [$bterm getNet]]"
  }
}
# Flops that a clock comes from
# Walks back from every clock pin of a register, a latch and a clock gate
# through the cells that drive it, a clock gate through its clock input
# alone; and from every output port named clk_* through every input, since
# a gate that makes a forwarded clock is enabled by a divider. A flop met on
# the way makes a clock; a port or a block ends the walk.
set todo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend todo [list [$clock getNet] 0] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match clk_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend todo [list [$bterm getNet] 1]
  }
}
set seen [dict create]
set sources [dict create]
while {[llength $todo] > 0} {
  lassign [lindex $todo end] net forwarded
  set todo [lrange $todo 0 end-1]
  if {[dict exists $seen [$net getId],$forwarded]} { continue }
  dict set seen [$net getId],$forwarded 1
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"} {
      dict set sources [plain [$inst getName]] [$master getName]
      continue
    }
    if {[string match ICG* [$master getName]] && !$forwarded} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [list [$input getNet] $forwarded] }
    }
  }
}
dict for {name master} $sources {
  puts $out "clock_source\t$name\t$master"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
    }
  }
  puts $out "supply\t[$net getName]\t[dict keys $layers]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage\t[box [$blockage getBBox]]\t[$blockage isSoft]"
}
close $out
"""


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval("source {%s}" % path)
    settings = {}
    # Values are taken as strings: getvar hands back a list built by lappend
    # as nested tuples, whose text no longer splits into the list's elements
    for name in interpreter.splitlist(interpreter.eval("info vars")):
        if interpreter.eval("array exists %s" % name) == "0":
            settings[name] = interpreter.eval("set {%s}" % name)
    settings["_tcl"] = interpreter
    return settings


def tcl_list(settings, name):
    return [str(item) for item in settings["_tcl"].splitlist(settings[name])]


def dump_database(database):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        facts = os.path.join(scratch, "facts.tsv")
        with open(script, "w") as handle:
            handle.write(DUMP)
        wrapper = os.path.join(scratch, "run.tcl")
        with open(wrapper, "w") as handle:
            handle.write("set argv [list {%s} {%s}]\nsource {%s}\n" % (database, facts, script))
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", wrapper],
            capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(facts):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError("database dump failed for %s" % database)
        with open(facts) as handle:
            return [line.split() for line in handle]


def read_pending():
    keys = set()
    path = os.path.join(ROOT, "signoff", "pending")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not line.startswith("#"):
                    keys.add(fields[0])
    return keys


class Report:
    def __init__(self, design, pending, prefix="floorplan_"):
        self.design = design
        self.pending = pending
        self.prefix = prefix
        self.failures = []
        self.missed = set()
        self.lines = []
        self.count = 0

    def row(self, key):
        return key if self.design is None else "%s_%s" % (key, self.design)

    # A miss listed in signoff/pending under its key is reported and carried
    def check(self, passed, text, key=None):
        self.count += 1
        listed = key is not None and self.row(key) in self.pending
        if passed:
            self.lines.append("PASS " + text)
        elif listed:
            self.lines.append("OPEN " + text)
            self.missed.add(self.row(key))
        else:
            self.lines.append("FAIL " + text)
            self.failures.append(text)

    # A listed key under which nothing failed must leave the list
    def stale_rows(self, other_stage=None):
        for key in sorted(self.pending):
            ours = key.startswith(self.prefix) and (self.design is None or key.endswith("_" + self.design))
            if other_stage and key.startswith(other_stage):
                ours = False
            if ours and key not in self.missed:
                self.lines.append("FAIL %s is listed in signoff/pending but nothing under it failed" % key)
                self.failures.append(key)

    def note(self, text):
        self.lines.append("     " + text)


def floats(fields):
    return [float(value) for value in fields]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(settings, facts, report):
    core = floats(facts["core"][0][1:5])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for record in facts["inst"]:
        x0, y0, x1, y1 = floats(record[3:7])
        area = (x1 - x0) * (y1 - y0)
        if record[9] == "1":
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    low, high = floats(tcl_list(settings, "utilization_band"))
    report.note("core %.1f um2, standard cells %.1f um2, macros and partitions %.1f um2"
                % (core_area, cells, macros))
    report.check(low <= utilization <= high,
                 "utilization %.1f%% within %.1f%% to %.1f%%" % (utilization, low, high))


# Fillers are left out of the final figures. Taps stay in, because they hold
# sites that no logic can use, as they do in the placed utilization.
def physical_kind(record):
    if record[10] == "CORE_SPACER":
        return "filler"
    if record[10] == "CORE_WELLTAP":
        return "tap"
    return None


def check_final_utilization(settings, facts, report):
    core = floats(facts["core"][0][1:5])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {"cells": 0.0, "taps": 0.0, "fillers": 0.0, "macros": 0.0}
    for record in facts["inst"]:
        x0, y0, x1, y1 = floats(record[3:7])
        area = (x1 - x0) * (y1 - y0)
        if record[9] == "1":
            areas["macros"] += area
        elif physical_kind(record) == "filler":
            areas["fillers"] += area
        elif physical_kind(record) == "tap":
            areas["taps"] += area
        else:
            areas["cells"] += area
    limit = FINAL_UTILIZATION[report.design]
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    report.note("core %.1f um2, standard cells %.1f um2, taps %.1f um2, macros and partitions %.1f um2, "
                "fillers %.1f um2 left out" % (core_area, areas["cells"], areas["taps"], areas["macros"], areas["fillers"]))
    report.check(areas["cells"] > 0 and utilization <= limit,
                 "final utilization %.1f%%, limit %.1f%%" % (utilization, limit), key="floorplan_final_utilization")


def check_channels(settings, facts, report):
    partitions = sorted((floats(record[3:7]), record[1]) for record in facts["inst"]
                        if record[9] == "1" and record[2] == "gsu_channel")
    if len(partitions) != 4:
        report.check(False, "four gsu_channel instances in a row (%d found)" % len(partitions))
        return
    for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
        width = east[0] - west[2]
        beside = west[1] < east[3] and east[1] < west[3]
        report.check(beside and 0.0 < width <= CHANNEL_WIDTH,
                     "channel %s to %s: %.3f um, limit %.1f um%s"
                     % (west_name, east_name, width, CHANNEL_WIDTH, "" if beside else ", not side by side"),
                     key="floorplan_final_channels")


def check_slvt(settings, facts, report):
    cells = [record for record in facts["inst"] if record[9] != "1" and physical_kind(record) is None]
    slvt = [record for record in cells if record[2].endswith(SLVT_SUFFIX)]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    report.check(bool(cells) and share <= SLVT_SHARE, "SLVT share %.1f%% (%d of %d cells), limit %.0f%%"
                 % (share, len(slvt), len(cells), SLVT_SHARE), key="floorplan_final_slvt")


def check_keepouts(settings, facts, report):
    halo = float(settings["macro_halo"])
    macros = [record for record in facts["inst"] if record[9] == "1"]
    cells = [record for record in facts["inst"] if record[9] != "1"]
    for macro in macros:
        x0, y0, x1, y1 = floats(macro[3:7])
        zone = (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)
        inside = [cell[1] for cell in cells if overlap(floats(cell[3:7]), zone)]
        report.check(not inside, "no standard cell in the %.1f um halo of %s (%d found)"
                     % (halo, macro[1], len(inside)))
    hard = [floats(record[1:5]) for record in facts.get("blockage", []) if record[5] == "0"]
    for wanted in tcl_list(settings, "placement_blockages"):
        box = floats(settings["_tcl"].splitlist(wanted))
        report.check(any(all(abs(a - b) < 0.3 for a, b in zip(box, have)) for have in hard),
                     "placement blockage %s present" % wanted)
        inside = [cell[1] for cell in cells if overlap(floats(cell[3:7]), box)
                  and cell[8] not in ("FIRM", "LOCKED")]
        report.check(not inside, "no standard cell in blockage %s (%d found)" % (wanted, len(inside)))
    soft = [floats(record[1:5]) for record in facts.get("blockage", []) if record[5] == "1"]
    width = float(settings["hold_rows_width"])
    hold_masters = tcl_list(settings, "hold_rows_masters")
    for macro in macros:
        if macro[2] not in hold_masters:
            continue
        x0, y0, x1, y1 = floats(macro[3:7])
        pin_x = x1 if macro[7] == "MY" else x0
        found = any(abs(box[0] - pin_x) < 0.1 or abs(box[2] - pin_x) < 0.1 for box in soft
                    if box[2] - box[0] >= width - 0.01 and box[1] <= y0 + 0.01 and box[3] >= y1 - 0.01)
        report.check(found, "%.1f um hold buffer rows at the pin edge of %s" % (width, macro[1]))


def check_pins(settings, facts, report):
    die = floats(facts["die"][0][1:5])
    allowed = set(tcl_list(settings, "pin_layers_vertical") + tcl_list(settings, "pin_layers_horizontal"))
    pins = {}
    for record in facts.get("pin", []):
        if record[7] in ("POWER", "GROUND"):
            continue
        pins.setdefault(record[1], []).append((record[2], floats(record[3:7])))
    ports = sorted({record[1] for record in facts.get("pin", [])} |
                   {record[1] for record in facts.get("output", [])})
    signal_ports = [port for port in ports if port not in ("VDD", "VSS")]
    unplaced = [port for port in signal_ports if port not in pins]
    report.check(not unplaced, "every port has a pin (%d without)" % len(unplaced))
    wrong_layer = [port for port, shapes in pins.items() if any(layer not in allowed for layer, _ in shapes)]
    report.check(not wrong_layer, "pins only on %s (%d elsewhere)" % (" ".join(sorted(allowed)), len(wrong_layer)))
    claimed = set()
    for group in tcl_list(settings, "pin_groups"):
        patterns, edge, start, end = settings["_tcl"].splitlist(group)
        patterns = [str(pattern) for pattern in settings["_tcl"].splitlist(patterns)]
        start, end = float(start), float(end)
        # A bus bit is named exactly, since fnmatch reads its brackets as a set
        members = [port for port in signal_ports
                   if any(port == pattern or fnmatch.fnmatchcase(port, pattern)
                          or fnmatch.fnmatchcase(port.split("[")[0], pattern)
                          for pattern in patterns)]
        members = [port for port in members if port not in claimed]
        claimed.update(members)
        misplaced = []
        for port in members:
            for _, (x0, y0, x1, y1) in pins.get(port, []):
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                on_edge = {
                    "top": abs(y1 - die[3]) < EDGE_TOLERANCE and start - 0.1 <= x - die[0] <= end + 0.1,
                    "bottom": abs(y0 - die[1]) < EDGE_TOLERANCE and start - 0.1 <= x - die[0] <= end + 0.1,
                    "left": abs(x0 - die[0]) < EDGE_TOLERANCE and start - 0.1 <= y - die[1] <= end + 0.1,
                    "right": abs(x1 - die[2]) < EDGE_TOLERANCE and start - 0.1 <= y - die[1] <= end + 0.1,
                }[edge]
                if not on_edge:
                    misplaced.append(port)
        report.check(members and not misplaced,
                     "%d ports of %s on the %s edge from %.1f to %.1f um (%d elsewhere%s)"
                     % (len(members), " ".join(patterns), edge, start, end, len(misplaced),
                        ", first " + misplaced[0] if misplaced else ""))
    unclaimed = [port for port in signal_ports if port not in claimed]
    report.check(not unclaimed, "every port belongs to a pin group (%d do not%s)"
                 % (len(unclaimed), ", first " + unclaimed[0] if unclaimed else ""))


def check_macros(settings, facts, report):
    macros = {}
    for record in facts["inst"]:
        if record[9] == "1":
            macros.setdefault(record[2], []).append(record)
    planned = set()
    for entry in tcl_list(settings, "macro_places"):
        master, spots = settings["_tcl"].splitlist(entry)
        master = str(master)
        planned.add(master)
        spots = [settings["_tcl"].splitlist(spot) for spot in settings["_tcl"].splitlist(spots)]
        instances = sorted(macros.get(master, []), key=lambda record: record[1])
        report.check(len(instances) == len(spots), "%d instances of %s for %d places"
                     % (len(instances), master, len(spots)))
        for record, (x, y, orientation) in zip(instances, spots):
            x0, y0 = floats(record[3:5])
            placed = abs(x0 - float(x)) < 0.01 and abs(y0 - float(y)) < 0.01
            report.check(placed and record[7] == str(orientation) and record[8] in ("FIRM", "LOCKED"),
                         "%s at %s %s %s, fixed (found %.3f %.3f %s %s)"
                         % (record[1], x, y, orientation, x0, y0, record[7], record[8]))
    stray = [master for master in macros if master not in planned]
    report.check(not stray, "every macro master has planned places (%s)" % (" ".join(stray) or "none left"))
    # Pin edges of each staging pair face outwards, to the logic beside it
    pairs = tcl_list(settings, "sram_pairs") if "sram_pairs" in settings else []
    for pair in pairs:
        west, east = [str(name) for name in settings["_tcl"].splitlist(pair)]
        records = {record[1]: record for master in macros.values() for record in master}
        if west in records and east in records:
            report.check(float(records[west][3]) < float(records[east][3])
                         and records[west][7] == "R0" and records[east][7] == "MY",
                         "pair %s (R0, pins west) and %s (MY, pins east)" % (west, east))
        else:
            report.check(False, "pair %s and %s found" % (west, east))


def check_layers(settings, facts, limits, report):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(settings["max_routing_layer"] == top_layer,
                 "routing layers end at %s as the limits do (%s)" % (settings["max_routing_layer"], top_layer))
    highest = LAYERS.index(top_layer)
    high_pins = sorted({record[1] for record in facts.get("pin", [])
                        if record[7] not in ("POWER", "GROUND") and LAYERS.index(record[2]) > highest})
    report.check(not high_pins, "no signal pin above %s (%d found)" % (top_layer, len(high_pins)))
    highest_supply = LAYERS.index(supply_layer)
    for record in facts.get("supply", []):
        layers = record[2:]
        above = [layer for layer in layers if LAYERS.index(layer) > highest_supply]
        report.check(not above, "supply %s on %s, none above %s" % (record[1], " ".join(sorted(layers)), supply_layer))
    report.check(LAYERS.index(settings["grid_pin_layer"]) <= highest_supply,
                 "supply pins on %s" % settings["grid_pin_layer"])


def check_chains(settings, facts, report):
    exclude = settings["scan_exclude"]
    chains = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    lockup = settings["scan_lockup_cell"]
    instances = {record[1]: record for record in facts["inst"]}
    plain_flops = [name for name, record in instances.items()
                   if record[2].startswith("DFFHQN") and not fnmatch.fnmatchcase(name, exclude)]
    report.check(not plain_flops, "every flop outside %s is a scan flop (%d are not%s)"
                 % (exclude, len(plain_flops), ", first " + plain_flops[0] if plain_flops else ""))
    scanned_excluded = [name for name, record in instances.items()
                        if record[2].startswith("SDFH") and fnmatch.fnmatchcase(name, exclude)]
    report.check(not scanned_excluded, "no %s flop is scanned (%d are)" % (exclude, len(scanned_excluded)))
    # A flop that a clock comes from is a divider or a clock select: it stays
    # off the chains, and its name says so, since the scan swap and the
    # clock checks find it by name
    sources = sorted(record[1] for record in facts.get("clock_source", []))
    report.check(bool(sources), "flops that a clock comes from found (%d)" % len(sources))
    unnamed = [name for name in sources if not fnmatch.fnmatchcase(name, exclude)]
    report.check(not unnamed, "every flop that a clock comes from is named %s (%d are not%s)"
                 % (exclude, len(unnamed), ", first " + unnamed[0] if unnamed else ""))
    scanned_sources = [name for name in sources if instances[name][2].startswith("SDFH")]
    report.check(not scanned_sources, "no flop that a clock comes from is scanned (%d are%s)"
                 % (len(scanned_sources), ", first " + scanned_sources[0] if scanned_sources else ""))
    scan = {record[1]: record for record in facts.get("scan", [])}
    next_of = {}
    for name, record in scan.items():
        next_of.setdefault(record[2], []).append(name)
    outputs = {record[1]: record[2] for record in facts.get("output", [])}
    seen = set()
    for index in range(chains):
        start = "port:scan_in[%d]" % index
        order = []
        current = start
        while True:
            followers = next_of.get(current, [])
            if len(followers) != 1:
                break
            current = followers[0]
            if current in seen:
                break
            seen.add(current)
            order.append(current)
        flops = [name for name in order if instances[name][2].startswith("SDFH")]
        latches = [name for name in order if instances[name][2] == lockup]
        ends = order and outputs.get("scan_out[%d]" % index) == order[-1]
        report.check(bool(flops) and ends,
                     "chain %d from scan_in[%d] to scan_out[%d]" % (index, index, index))
        report.check(len(flops) <= limit,
                     "chain %d length: %d flops (limit %d), %d lockup latches"
                     % (index, len(flops), limit, len(latches)), key="floorplan_chain_length")
        crossings = 0
        for previous, following in zip(order, order[1:]):
            if scan[previous][3] != scan[following][3] and instances[following][2] != lockup \
                    and instances[previous][2] != lockup:
                crossings += 1
        report.check(crossings == 0, "chain %d changes clock tree only through a lockup latch (%d bare changes)"
                     % (index, crossings))
    orphans = [name for name in scan if name not in seen and instances[name][2].startswith("SDFH")]
    report.check(not orphans, "every scan flop is on a chain (%d are not%s)"
                 % (len(orphans), ", first " + orphans[0] if orphans else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed or final level against its floorplan and scan targets.")
    parser.add_argument("design", choices=["gsu_channel", "gsu_top"])
    parser.add_argument("--stage", default="8_detail_place", help="a stage's database, or final")
    parser.add_argument("--settings")
    parser.add_argument("--results")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"))
    arguments = parser.parse_args()

    settings_path = arguments.settings or os.path.join(ROOT, "flow", arguments.design + ".tcl")
    results = arguments.results or os.path.join(ROOT, "build", arguments.design)
    database = os.path.join(results, arguments.stage + ".odb")
    with open(os.path.join(ROOT, "signoff", arguments.design + ".limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    if not os.path.exists(database):
        print("FAIL %s not found" % database)
        return 1
    settings = read_settings(settings_path)
    facts = {}
    for record in dump_database(database):
        facts.setdefault(record[0], []).append(record)

    report = Report(arguments.design, read_pending())
    final = arguments.stage == "final"
    checks = [check_keepouts, check_pins, check_macros, check_chains]
    if final:
        checks = [check_final_utilization, check_slvt] + checks
        if arguments.design == "gsu_top":
            checks.insert(1, check_channels)
    else:
        checks = [check_utilization] + checks
    for check in checks:
        check(settings, facts, report)
    check_layers(settings, facts, limits, report)
    report.stale_rows(None if final else "floorplan_final_")

    summary = "%s: %d checks, %d failed" % (arguments.design, report.count, len(report.failures))
    print("\n".join(report.lines))
    print(summary)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "floorplan_%s_%s.rpt" % (arguments.design, arguments.stage)), "w") as handle:
        handle.write("database %s\n%s\n%s\n" % (database, "\n".join(report.lines), summary))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL %s" % error)
        sys.exit(1)
