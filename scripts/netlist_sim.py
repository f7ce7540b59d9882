#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py : four-state and scan flush netlist simulations
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "netlist_sim"
TESTS = ROOT / "tests" / "netlist"
SRAM_MODELS = [ROOT / "tb" / "models" / f"{name}.sv"
               for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256")]

# First rising edge of every divided clock, counted in clk_core rising edges
# from the falling edge on which rst_core_n or scan_mode is released. Edge 1
# is the edge at which the released input is first sampled, edge 0 of the
# interface specification (section 3), where the divided clocks first rise on
# edge 6. The release passes two synchronizer stages (edges 1 and 2), the
# div_clear source (3), the port register (4) and the divider clear register
# (5), and the dividers then take two counts (6 and 7).
EXPECTED_FIRST_EDGE = 7

# The core reset is held until that same edge, so the link and vault domains
# take their first clock edge while the whole unit is still in reset. Output
# ports are judged from the edge on which core_rst is seen low.
RESET_END_EDGE = EXPECTED_FIRST_EDGE

# scan_clk edge after the rise of scan_mode on which every partition sees
# div_clear high: two synchronizer stages and the div_clear source, all on the
# muxed root
CLEAR_SCAN_EDGE = 3

# Clock-control registers kept off the chains. The top has the two
# synchronizers (2 flops each), the eight-stage clear delay, the div_clear
# source, the link port register, the link divider clear and the link divider.
# Each partition has its port register, the phase clear, the divider clear
# and the two divider bits.
UNSCANNED = {"gsu_top": 16, "gsu_channel": 6}
DIVIDER_BUFFER = "u_vault_clock.u_divider_root_buffer"

COMPILE_SECONDS = 900
# The top's flush took longer than 900 s beside a sign-off run (run r13), and
# 1,014 cycles through the placed unit took about 11 minutes (trial r21n)
RUN_SECONDS = 3600
JOBS = 4

FLOP = re.compile(r"^\s*((?:DFFHQN|SDFH)x\d_ASAP7_75t_[RL])\s+(\\\S+|\w+)\s*\(", re.M)
CHANNEL = re.compile(r"^\s*(gsu_channel\w*)\s+(\\\S+|\w+)\s*\(", re.M)

failed = False


def verdict(check, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)
    if not ok:
        failed = True


def run(command, seconds, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {seconds} s\n")
        return None
    log.write_text(result.stdout + result.stderr)
    return result


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models carry no delay outside their specify blocks, which Icarus
# does not apply. Each flop and latch output gets 10 ps here, so that no flop
# behind a clock mux or gate can capture a value launched on the same edge.
def prepare_cells():
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        return None, f"no ASAP7 cell models under {kit}"
    cells = SCRATCH / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    delayed = 0
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            delayed += count
        (cells / source.name).write_text(text)
        low_vt = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text)
        (cells / source.name.replace("_RVT_", "_LVT_")).write_text(low_vt)
    if delayed == 0:
        return None, "no flop output found to delay in the kit's sequential models"
    shutil.copy(kit / "empty.v", cells / "empty.v")
    return sorted(cells.glob("*.v")), ""


def work_folder(check, args):
    return SCRATCH / "_".join([check] + [part for part in (args.stage, args.inject) if part])


def need(paths):
    missing = [str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)
               for path in paths if not path.exists()]
    return missing


# ----------------------------------------------------------------------------
# Netlist edits for the bad-input runs
# ----------------------------------------------------------------------------

def cell_block(text, name):
    start = text.find(f" {name}  (")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        raise SystemExit(f"cell {name} not found in the netlist")
    start = text.rfind("\n", 0, start) + 1
    end = text.index(");", start) + 2
    return start, end


def inject_link_clear_register(text):
    start, end = cell_block(text, r"\u_clock_reset.noscan_link_divider_clear_reg")
    block = text[start:end]
    clock = re.search(r"\.CLK\(([^)]*)\)", block).group(1)
    data = re.search(r"\.D\(([^)]*)\)", block).group(1)
    extra = (f"  wire extra_clear_n;\n  wire extra_clear;\n"
             f"  DFFHQNx1_ASAP7_75t_R \\u_clock_reset.noscan_extra_clear_reg  (\n"
             f"    .CLK({clock}),\n    .D({data}),\n    .QN(extra_clear_n)\n  );\n"
             f"  INVx1_ASAP7_75t_R extra_clear_inverter (\n    .A(extra_clear_n),\n    .Y(extra_clear)\n  );\n")
    block = block.replace(f".D({data})", ".D(extra_clear)")
    return text[:start] + extra + block + text[end:]


def inject_open_output(text):
    # The first input of the cell that drives link_req_ready is left open
    port = text.find(".Y(link_req_ready)")
    if port < 0:
        raise SystemExit("driver of link_req_ready not found in the netlist")
    start = text.rfind(");", 0, port) + 2
    block = re.sub(r"\.(\w+)\(([^)]*)\)", r".\1(open_port_input)", text[start:port], count=1)
    return text[:start] + block + text[port:]


BYPASSED_PARTITION = "u_channel2"
BYPASSED_REGISTER = r"\u_vault_clock.noscan_divider_clear_reg"


def inject_clear_bypass(top_text, channel_text):
    # One partition gets its own copy of the module, in which the divider
    # clear register is a wire from D to Q. Its QN becomes an inverter.
    match = re.search(r"^module gsu_channel\b.*?^endmodule\b", channel_text, re.M | re.S)
    if match is None:
        raise SystemExit("module gsu_channel not found in the partition netlist")
    module = match.group(0)
    start, end = cell_block(module, BYPASSED_REGISTER)
    block = module[start:end]
    data = re.search(r"\.D\(([^)]*)\)", block).group(1)
    output = re.search(r"\.QN\(([^)]*)\)", block).group(1)
    wire = f"  INVx1_ASAP7_75t_R clear_bypass_inverter (\n    .A({data}),\n    .Y({output})\n  );"
    copy = module[:start] + wire + module[end:]
    copy = re.sub(r"^module gsu_channel\b", "module gsu_channel_bypass", copy, count=1, flags=re.M)
    instance = re.compile(rf"^(\s*)gsu_channel(\s+{BYPASSED_PARTITION}\s*\()", re.M)
    if not instance.search(top_text):
        raise SystemExit(f"{BYPASSED_PARTITION} not found in the top netlist")
    return instance.sub(r"\1gsu_channel_bypass\2", top_text, count=1), channel_text + "\n" + copy + "\n"


def inject_raw_clock_sync(text):
    # The scan_mode synchronizer is clocked by the clk_core port, ahead of the
    # root mux
    count = 0
    for name in [name for _, name in FLOP.findall(text) if "noscan_scan_mode_sync" in name]:
        start, end = cell_block(text, name.strip())
        block = re.sub(r"\.CLK\(([^)]*)\)", ".CLK(clk_core)", text[start:end])
        text = text[:start] + block + text[end:]
        count += 1
    if count != 2:
        raise SystemExit(f"{count} scan_mode synchronizer flops found, 2 expected")
    return text


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def inject_short_chain(text, chains):
    # Chain 3 bypasses its tenth flop
    skipped = verilog_name(chains[3][9])
    following = verilog_name(chains[3][10])
    skipped_si = scan_input(text, skipped)
    start, end = cell_block(text, following)
    block = text[start:end]
    block = re.sub(r"\.SI\(([^)]*)\)", f".SI({skipped_si})", block)
    return text[:start] + block + text[end:]


def scan_input(text, name):
    start, end = cell_block(text, name)
    return re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)


# ----------------------------------------------------------------------------
# Clock-control registers
# ----------------------------------------------------------------------------

BUFFER = re.compile(r"^\s*(?:BUF|HB)\w*_ASAP7_75t_[RL]\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
FLOP_PINS = re.compile(r"^\s*((?:DFFHQN|SDFH)x\d_ASAP7_75t_[RL])\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def flops_of(text):
    flops = {}
    for master, name, pins in FLOP_PINS.findall(text):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins))
        flops[name.strip()] = (master, connections)
    return flops


# A flop is a clock-control register when it is named noscan_ or is clocked
# through the partition's divider root buffer, which is the scan swap's rule.
# Synthesis can name a divider bit after the mux input that it drives.
def clock_control(text):
    drivers = {}
    for name, pins in BUFFER.findall(text):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins))
        if "A" in connections and "Y" in connections:
            drivers[connections["Y"]] = (plain(name.strip()), connections["A"])
    flops = flops_of(text)
    chosen = {}
    for name, (master, connections) in flops.items():
        behind_buffer = False
        net = connections.get("CLK")
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            buffer, net = drivers[net]
            if buffer == DIVIDER_BUFFER:
                behind_buffer = True
                break
        if "noscan_" in name or behind_buffer:
            chosen[name] = behind_buffer
    return flops, chosen


def unscanned_registers(levels):
    problems = []
    notes = []
    for level, text in levels:
        flops, chosen = clock_control(text)
        stitched = any(master.startswith("SDFH") for master, _ in flops.values())
        if len(chosen) != UNSCANNED[level]:
            problems.append(f"{level} has {len(chosen)} clock-control flops, {UNSCANNED[level]} expected")
        scanned = [name for name in chosen if flops[name][0].startswith("SDFH")]
        if scanned:
            problems.append(f"{level} clock-control flop {plain(scanned[0])} is a scan flop")
        if stitched:
            plain_flops = [name for name, (master, _) in flops.items()
                           if master.startswith("DFFHQN") and name not in chosen]
            if plain_flops:
                problems.append(f"{level} has {len(plain_flops)} other flops left unscanned, "
                                f"such as {plain(plain_flops[0])}")
            notes.append(f"{level} {len(chosen)} kept, {len(flops) - len(chosen)} scanned")
        else:
            notes.append(f"{level} {len(chosen)} kept, not yet stitched")
    verdict("fourstate unscanned registers", not problems,
            ", ".join(notes) if not problems else "; ".join(problems[:6]))


# Registers printed at the end of each shift, with the value that a held
# clear gives: every clear register high, every divider bit low
def held_value(name, behind_buffer):
    if re.search(r"noscan_(div|port|phase|divider|link_port|link_divider)_clear", name):
        return 1
    if behind_buffer or "noscan_link_divider_reg" in name:
        return 0
    return None


# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# Registers that start random in the unknown start, beside the
# clock-control registers. Each divider clear reads link_quiet or vault_quiet,
# which are known only while the registers behind link_req_ready,
# link_rsp_valid and every vault_cmd_* and vault_wr_* bit are. A vault clock
# edge can come before the core reset reaches beat_valid and the vault reset
# hold and synchronizer, which decide whether a command beat is empty, so
# those start random too. Each group gives its exact count, or none where
# synthesis trims constant bits.
POWER_UP_GROUPS = {
    "gsu_top": [
        ("link port", r"link_rst_reg|u_link_ingress\.link_ready_reg_reg|u_link_egress\.line_valid_reg", 3),
    ],
    "gsu_channel": [
        ("vault command", r"vault_(cmd|wr)_\w+\[\d+\]_reg", None),
        ("beat decision", r"(\S+\.)?beat_valid\[\d\]_reg|u_vault_clock\.u_vault_reset_sync\.\w+_reg", 7),
    ],
}


def power_up_registers(level, flops):
    chosen = set()
    problems = []
    for group, pattern, count in POWER_UP_GROUPS[level]:
        found = {name for name in flops if re.fullmatch(pattern, plain(name))}
        if (count is not None and len(found) != count) or not found:
            problems.append(f"{level} has {len(found)} {group} registers" + (f", {count} expected" if count else ""))
        chosen |= found
    return chosen, problems


def state_include(top_text, channel_texts, path):
    top_flops, top_control = clock_control(top_text)
    top_ports, problems = power_up_registers("gsu_top", top_flops)
    module_flops = {}
    for module, text in channel_texts.items():
        flops, control = clock_control(text)
        ports, module_problems = power_up_registers("gsu_channel", flops)
        module_flops[module] = (flops, control, ports)
        problems += module_problems
    channels = [(module, name.strip()) for module, name in CHANNEL.findall(top_text)]
    paths = [(f"dut.{name} ", name in top_control, top_control.get(name, False), name, name in top_ports)
             for name in top_flops]
    for module, channel in channels:
        flops, control, ports = module_flops[module]
        paths += [(f"dut.{channel_path(channel)}.{name} ", name in control, control.get(name, False),
                   f"{plain(channel)}.{name}", name in ports) for name in flops]
    scanned = [(p, port) for p, kept, _, _, port in paths if not kept]
    noscan = [(p, True) for p, kept, _, _, _ in paths if kept]
    port_counts = {"gsu_top": len(top_ports)}
    port_counts.update({module: len(ports) for module, (_, _, ports) in module_flops.items()})

    # The unknown start holds the clock-control and power-up registers to
    # random values and every other flop to X.
    lines = []
    for kind, group in (("scanned", scanned), ("noscan", noscan)):
        width = 32 * ((len(group) + 31) // 32)
        lines.append(f"logic [{width - 1}:0] {kind}_bits;")
        lines.append(f"task automatic hold_{kind}_flops;")
        lines += [f"  force {p}.int_fwire_d = {kind}_bits[{i}];" for i, (p, _) in enumerate(group)]
        lines.append("endtask")
        lines.append(f"task automatic hold_{kind}_powerup;")
        lines += [f"  force {p}.int_fwire_d = {f'{kind}_bits[{i}]' if known else chr(39) + 'x'};"
                  for i, (p, known) in enumerate(group)]
        lines.append("endtask")
        lines.append(f"task automatic hold_{kind}_unknown;")
        lines += [f"  force {p}.int_fwire_d = {chr(39)}x;" for p, _ in group]
        lines.append("endtask")
        lines.append(f"task automatic free_{kind}_flops;")
        lines += [f"  release {p}.int_fwire_d;" for p, _ in group]
        lines.append("endtask")
    lines.append("task automatic randomize_state_bits;")
    for kind, group in (("scanned", scanned), ("noscan", noscan)):
        width = 32 * ((len(group) + 31) // 32)
        lines.append(f"  for (int i = 0; i < {width}; i += 32) {kind}_bits[i +: 32] = $random(seed);")
    lines.append("endtask")
    held = []
    lines.append("task automatic report_clock_control;")
    for p, kept, behind_buffer, label, _ in paths:
        value = held_value(label, behind_buffer) if kept else None
        if value is not None:
            held.append(label)
            lines.append(f'  $display("HELD %s {plain(label)} %b {value}", event_name, ~{p}.QN);')
    lines.append("endtask")
    if channels:
        lines.append(f"`define FOURSTATE_CORE_RESET dut.{channel_path(channels[0][1])}.core_rst")
        clears = ", ".join(f"dut.{channel_path(name)}.div_clear" for _, name in channels)
        lines.append(f"`define FOURSTATE_DIV_CLEAR {{{clears}}}")
    path.write_text("\n".join(lines) + "\n")
    return len(scanned), noscan, channels, held, port_counts, problems


def channel_path(name):
    return name + " " if name.startswith("\\") else name


FOURSTATE_RUNS = [
    # reset cycles, start, seed, scan cycles
    (16, "unknown", 1, 24),
    (16, "random", 2, 24),
    (23, "random", 3, 40),
    (37, "random", 4, 13),
    (19, "unknown", 5, 31),
    (27, "unknown", 6, 20),
    (16, "unknown", 7, 36),
    (20, "all X", 8, 24),
]

# Releases of each run, in the order in which the testbench makes them
EVENTS = {
    "start": "after power-up reset",
    "shift": "after shift with clk_core running",
    "stopped": "after shift with clk_core stopped",
    "reset": "after reset in operation",
}


def stage_netlists(args, work):
    if args.stage is None:
        return ROOT / args.top_netlist, ROOT / args.channel_netlist, []
    databases = [ROOT / "build" / level / f"{args.stage}.odb" for level in ("gsu_top", "gsu_channel")]
    missing = need(databases)
    if missing:
        return None, None, missing
    written = []
    for level, database in zip(("gsu_top", "gsu_channel"), databases):
        target = work / f"{level}.v"
        if not write_netlist(database, target, work / f"{level}_write.log"):
            return None, None, [f"netlist of {database.relative_to(ROOT)}"]
        written.append(target)
    return written[0], written[1], []


def fourstate(args):
    work = work_folder("fourstate", args)
    work.mkdir(parents=True, exist_ok=True)
    bench = TESTS / "gsu_fourstate_tb.sv"
    top, channel, missing = stage_netlists(args, work)
    if not missing:
        missing = need([top, channel, bench] + SRAM_MODELS)
    if missing:
        verdict("fourstate", False, "missing " + ", ".join(missing))
        return
    cells, problem = prepare_cells()
    if cells is None:
        verdict("fourstate", False, problem)
        return

    top_text = top.read_text()
    channel_text = channel.read_text()
    unscanned_registers([("gsu_top", top_text), ("gsu_channel", channel_text)])

    if args.inject == "link-clear-register":
        top_text = inject_link_clear_register(top_text)
    elif args.inject == "open-output":
        top_text = inject_open_output(top_text)
    elif args.inject == "clear-bypass":
        top_text, channel_text = inject_clear_bypass(top_text, channel_text)
    elif args.inject == "raw-clock-sync":
        top_text = inject_raw_clock_sync(top_text)
    if args.inject:
        top = work / "gsu_top_edited.v"
        top.write_text(top_text)
        channel = work / "gsu_channel_edited.v"
        channel.write_text(channel_text)
    modules = {match.group(1): match.group(0) for match in
               re.finditer(r"^module (gsu_channel\w*)\b.*?^endmodule\b", channel_text, re.M | re.S)}

    scanned, noscan, channels, held, port_counts, problems = state_include(top_text, modules,
                                                                           work / "gsu_fourstate_state.svh")
    print(f"netlists {top.relative_to(ROOT)} and {channel.relative_to(ROOT)}, "
          f"{len(channels)} partitions, {scanned} scanned flops, {len(noscan)} unscanned, power-up registers "
          + ", ".join(f"{module} {count}" for module, count in port_counts.items()), flush=True)
    if len(channels) != 4 or scanned == 0:
        verdict("fourstate", False, "the top netlist does not hold four partitions with flops")
        return
    if problems:
        verdict("fourstate", False, "power-up registers not found: " + "; ".join(problems))
        return

    binary = work / "fourstate.vvp"
    compiled = run(["iverilog", "-g2012", "-s", "gsu_fourstate_tb", "-I", str(work), "-o", str(binary),
                    str(bench), str(top), str(channel)] + [str(m) for m in SRAM_MODELS] + [str(c) for c in cells],
                   COMPILE_SECONDS, work / "compile.log")
    if compiled is None or compiled.returncode != 0:
        verdict("fourstate", False, f"compile failed, see {(work / 'compile.log').relative_to(ROOT)}")
        return

    def simulate(settings):
        reset_cycles, start, seed, scan_cycles = settings
        plusargs = [f"+reset_cycles={reset_cycles}", f"+seed={seed}", f"+scan_cycles={scan_cycles}"]
        if start == "random":
            plusargs.append("+random_start")
        elif start == "all X":
            plusargs.append("+all_x_start")
        log = work / f"run_{seed}.log"
        result = run(["vvp", "-n", str(binary)] + plusargs, RUN_SECONDS, log)
        return settings, log, result

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(simulate, FOURSTATE_RUNS))

    unknown = []
    reset_ends = []
    incomplete = []
    phases = {event: [] for event in EVENTS}
    steady = {event: [] for event in EVENTS}
    clears = {event: [] for event in ("shift", "stopped")}
    print(f"{'run':<5}{'reset':>7}{'start':>8}{'shift':>7}   first rising edge of clk_link_out and clk_vault0..3_out")
    print(f"{'':<27}   " + "".join(f"{'after ' + event:<16}" for event in EVENTS) + "unknown outputs")
    for (reset_cycles, start, seed, scan_cycles), log, result in results:
        text = log.read_text()
        if result is None or result.returncode != 0 or "FOURSTATE " not in text:
            incomplete.append(f"run {seed} ({log.relative_to(ROOT)})")
            continue
        firsts = {event: {} for event in EVENTS}
        for event, clock, first in re.findall(r"^PHASE (\w+) (\w+) first (\w+)", text, re.M):
            firsts[event][clock] = first
        for event in EVENTS:
            phases[event].append((seed, firsts[event]))
        for event, clock, message in re.findall(r"^STEADY (\w+) (\w+) (.*)$", text, re.M):
            steady[event].append(f"run {seed} {clock} {message}")
        for event, edge in re.findall(r"^RESET_END (\w+) (?:edge )?(\w+)$", text, re.M):
            reset_ends.append((seed, event, edge))
        for event, edge, edges, state, core_edges in re.findall(
                r"^CLEAR (\w+) scan_clk edge (-?\d+) of (\d+),\s+(\w+), clk_core edges (\d+)$", text, re.M):
            wrong = [f"{name} {value}" for name, value, due in
                     re.findall(rf"^HELD {event} (\S+) (\w) (\d)$", text, re.M) if value != due]
            count = len(re.findall(rf"^HELD {event} ", text, re.M))
            clears[event].append((seed, int(edge), int(edges), state, int(core_edges), wrong, count))
        run_unknown = re.findall(r"^UNKNOWN (\w+) (\w+) edges (\d+) to (\d+)$", text, re.M)
        unknown += [(start, event, f"run {seed} after {event} {port} at edges {first} to {last}")
                    for event, port, first, last in run_unknown]
        row = "".join(f"{','.join(firsts[event].get(c, '-') for c in clock_names()):<16}" for event in EVENTS)
        print(f"{seed:<5}{reset_cycles:>7}{start:>8}{scan_cycles:>7}   "
              f"{row}{len(run_unknown)}")

    if incomplete:
        verdict("fourstate runs", False, "no result from " + ", ".join(incomplete))
    # A start from X and a start from random state are judged apart, because
    # only the first shows what the divided domains do before their clocks run.
    # The all-X start holds every register unknown, the clock-control and
    # power-up registers too.
    for label, kinds in (("fourstate outputs known, start from all-X state", ("all X",)),
                         ("fourstate outputs known, start from unknown state", ("unknown",)),
                         ("fourstate outputs known, other releases", ())):
        found = [line for start, event, line in unknown
                 if (event == "start" and start in kinds) or (not kinds and (event != "start" or start == "random"))]
        verdict(label, not found and not incomplete,
                "no X or Z on any judged output from the end of the core reset on" if not found
                else f"{len(found)} unknown, " + "; ".join(found[:8]))
    late = [f"run {seed} after {event} edge {edge}" for seed, event, edge in reset_ends
            if edge != str(RESET_END_EDGE)]
    complete = len(reset_ends) == 2 * len(FOURSTATE_RUNS) and not incomplete
    verdict("fourstate core reset end", complete and not late,
            f"core_rst falls on clk_core edge {RESET_END_EDGE} in {len(reset_ends)} releases" if complete and not late
            else f"{len(reset_ends)} of {2 * len(FOURSTATE_RUNS)} releases seen, expected edge {RESET_END_EDGE}; "
            + "; ".join(late[:6]))

    # div_clear in shift, raised by scan_clk and held with every divider
    for event in clears:
        faults = []
        for seed, edge, edges, state, core_edges, wrong, count in clears[event]:
            if edge < 0:
                faults.append(f"run {seed} div_clear never high in {edges} scan_clk edges")
            elif edge != CLEAR_SCAN_EDGE or state != "held":
                faults.append(f"run {seed} div_clear high from scan_clk edge {edge}, {state}")
            if event == "stopped" and core_edges != 0:
                faults.append(f"run {seed} {core_edges} clk_core edges during the shift")
            if count != len(held):
                faults.append(f"run {seed} {count} of {len(held)} clock-control registers printed")
            if wrong:
                faults.append(f"run {seed} not held clear: " + ", ".join(wrong[:3]))
        complete = len(clears[event]) == len(FOURSTATE_RUNS) and not incomplete
        verdict(f"fourstate div_clear {EVENTS[event].replace('after ', 'in ')}", complete and not faults,
                f"every partition sees div_clear from scan_clk edge {CLEAR_SCAN_EDGE} to the end of the shift, "
                f"{len(held)} clear and divider registers held, in {len(clears[event])} shifts"
                + (", with no clk_core edge" if event == "stopped" else "")
                if complete and not faults else "; ".join(faults[:4]) or "no result")

    for event, label in EVENTS.items():
        found = [firsts for _, firsts in phases[event]]
        values = {first for firsts in found for first in firsts.values()}
        faults = steady[event]
        complete = found and all(len(firsts) == 5 for firsts in found) and not incomplete
        ok = bool(complete) and values == {str(EXPECTED_FIRST_EDGE)} and not faults
        if ok:
            detail = (f"all five divided clocks rise first on clk_core edge {EXPECTED_FIRST_EDGE} "
                      f"in {len(found)} releases, then every 2 and 4 edges")
        else:
            seen = sorted({f"{clock} {first}" for firsts in found for clock, first in firsts.items()
                           if first != str(EXPECTED_FIRST_EDGE)})
            detail = f"first edges seen {sorted(values)}, expected {EXPECTED_FIRST_EDGE}"
            if seen:
                detail += " (" + ", ".join(seen[:5]) + ")"
            if faults:
                detail += "; " + "; ".join(faults[:4])
        verdict(f"fourstate phase {label}", ok, detail)


def clock_names():
    return ["clk_link_out"] + [f"clk_vault{v}_out" for v in range(4)]


# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# The listing keeps the database's escaped brackets and the netlist writes
# Verilog escaped names, so both are compared without backslashes.
def plain(name):
    return name.replace("\\", "")


# The tree stage re-orders the chains and lists them again, so a placed
# netlist is judged by the listing of global placement
def chain_listing(level, stage):
    number = stage.split("_")[0]
    placed = number.isdigit() and int(number) < 9
    return ROOT / "build" / level / ("scan_chains_placed.tsv" if placed else "scan_chains.tsv")


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 3:
            continue
        chains.setdefault(int(fields[0]), []).append(plain(fields[2]))
    return chains


PHYSICAL_CELLS = "FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_R"


def write_netlist(database, target, log):
    script = target.with_suffix(".tcl")
    # Fill and tap cells have no function and no simulation model
    script.write_text(f"read_db {database}\nwrite_verilog -remove_cells {{{PHYSICAL_CELLS}}} {target}\n")
    result = run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(script)], 900, log)
    return result is not None and result.returncode == 0 and target.exists()


def membership(level, text, chains):
    listed = [name for chain in chains.values() for name in chain]
    flops = {plain(name) for master, name in FLOP.findall(text) if master.startswith("SDFH")}
    problems = []
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    unlisted = flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops on no chain, such as {sorted(unlisted)[0]}")
    absent = set(listed) - flops
    if absent:
        problems.append(f"{len(absent)} listed flops not in the netlist, such as {sorted(absent)[0]}")
    unscanned = [name for name in listed if "noscan_" in name]
    if unscanned:
        problems.append(f"unscanned register {unscanned[0]} on a chain")
    all_flops, control = clock_control(text)
    left_off = [plain(name) for name, (master, _) in all_flops.items()
                if master.startswith("DFFHQN") and name not in control]
    if left_off:
        problems.append(f"{len(left_off)} flops neither scanned nor clock-control, such as {left_off[0]}")
    for index in sorted(chains):
        port = re.escape(f"scan_out[{index}]")
        drivers = len(re.findall(rf"\.(?:Y|QN|Q|L|H|GCLK)\({port}\)", text))
        drivers += len(re.findall(rf"^\s*assign {port} =", text, re.M))
        if drivers != 1:
            problems.append(f"scan_out[{index}] has {drivers} drivers")
    verdict(f"scan chains {level}", not problems,
            f"{len(flops)} scan flops on {len(chains)} chains" if not problems else "; ".join(problems))


def analyse_flush(level, text, expected):
    streams = {}
    for kind, chain, bits in re.findall(r"^SCAN_(IN|OUT) (\d+) ([01xz]+)$", text, re.M):
        streams[(kind, int(chain))] = bits
    problems = []
    for chain, length in sorted(expected.items()):
        source = streams.get(("IN", chain))
        seen = streams.get(("OUT", chain))
        if source is None or seen is None:
            problems.append(f"chain {chain} not recorded")
            continue
        inversion = length % 2
        measured = None
        for delay in range(1, len(seen) - 32):
            for polarity in (0, 1):
                if all(seen[t] == str(int(source[t - delay]) ^ polarity) for t in range(delay, len(seen))):
                    measured = (delay, polarity)
                    break
            if measured:
                break
        if measured != (length, inversion):
            got = f"length {measured[0]}, {'inverted' if measured[1] else 'true'}" if measured else "no match"
            problems.append(f"chain {chain} expected length {length}, "
                            f"{'inverted' if inversion else 'true'}, seen {got}")
    lengths = sorted(set(expected.values()))
    verdict(f"scan flush {level}", not problems,
            f"{len(expected)} chains, lengths {lengths[0]} to {lengths[-1]}, each with its expected length and inversion"
            if not problems else "; ".join(problems[:6]))


def flush(args, level, chains_by_port, netlists, bench, top_module):
    work = work_folder("scan_flush", args)
    cells, problem = prepare_cells()
    if cells is None:
        verdict(f"scan flush {level}", False, problem)
        return
    longest = max(len(chain) for chain in chains_by_port.values())
    cycles = longest + 64
    binary = work / f"{level}_flush.vvp"
    compiled = run(["iverilog", "-g2012", "-s", top_module, "-o", str(binary), str(bench)]
                   + [str(n) for n in netlists] + [str(m) for m in SRAM_MODELS] + [str(c) for c in cells],
                   COMPILE_SECONDS, work / f"{level}_compile.log")
    if compiled is None or compiled.returncode != 0:
        verdict(f"scan flush {level}", False, f"compile failed, see {(work / f'{level}_compile.log').relative_to(ROOT)}")
        return
    log = work / f"{level}_flush.log"
    result = run(["vvp", "-n", str(binary), f"+shift_cycles={cycles}", f"+seed={args.seed}"], RUN_SECONDS, log)
    if result is None or result.returncode != 0 or "FLUSH DONE" not in log.read_text():
        verdict(f"scan flush {level}", False, f"simulation did not finish, see {log.relative_to(ROOT)}")
        return
    analyse_flush(level, log.read_text(), {port: len(chain) for port, chain in chains_by_port.items()})


TOP_CHAINS = 16
PARTITION_CHAINS = 10


def scan_flush(args):
    work = work_folder("scan_flush", args)
    work.mkdir(parents=True, exist_ok=True)
    stage = args.stage or "final"

    # Partition alone
    channel_db = ROOT / "build" / "gsu_channel" / f"{stage}.odb"
    channel_tsv = chain_listing("gsu_channel", stage)
    channel_text = None
    missing = need([channel_db, channel_tsv, TESTS / "gsu_channel_scan_tb.sv"] + SRAM_MODELS)
    if missing:
        verdict("scan flush gsu_channel", False, "missing " + ", ".join(missing))
    else:
        channel_v = work / "gsu_channel.v"
        if not write_netlist(channel_db, channel_v, work / "gsu_channel_write.log"):
            verdict("scan flush gsu_channel", False, "netlist not written from " + str(channel_db.relative_to(ROOT)))
        else:
            chains = read_chains(channel_tsv)
            channel_text = channel_v.read_text()
            if args.inject == "short-chain":
                channel_text = inject_short_chain(channel_text, chains)
                channel_v.write_text(channel_text)
            membership("gsu_channel", channel_text, chains)
            flush(args, "gsu_channel", chains, [channel_v], TESTS / "gsu_channel_scan_tb.sv", "gsu_channel_scan_tb")

    # Whole unit, top chains on scan_in[15:0] and partition k on bits 10k+16 to 10k+25
    top_db = ROOT / "build" / "gsu_top" / f"{stage}.odb"
    top_tsv = chain_listing("gsu_top", stage)
    missing = need([top_db, top_tsv, TESTS / "gsu_top_scan_tb.sv"])
    if missing:
        verdict("scan flush gsu_top", False, "missing " + ", ".join(missing))
        return
    if channel_text is None:
        verdict("scan flush gsu_top", False, "no partition netlist")
        return
    top_v = work / "gsu_top.v"
    if not write_netlist(top_db, top_v, work / "gsu_top_write.log"):
        verdict("scan flush gsu_top", False, "netlist not written from " + str(top_db.relative_to(ROOT)))
        return
    top_chains = read_chains(top_tsv)
    membership("gsu_top", top_v.read_text(), top_chains)
    channel_chains = read_chains(channel_tsv)
    ports = dict(top_chains)
    for partition in range(4):
        for index, chain in channel_chains.items():
            ports[TOP_CHAINS + PARTITION_CHAINS * partition + index] = chain
    flush(args, "gsu_top", ports, [top_v, work / "gsu_channel.v"], TESTS / "gsu_top_scan_tb.sv", "gsu_top_scan_tb")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["fourstate", "scan-flush"])
    parser.add_argument("--top-netlist", default="build/gsu_top/final.v")
    parser.add_argument("--channel-netlist", default="build/gsu_channel/final.v")
    parser.add_argument("--stage", help="database stage to write the netlists from, final for the scan flush "
                                         "if not given; the four-state run then takes the two netlist options")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=JOBS, help="four-state runs at a time")
    parser.add_argument("--inject", choices=["link-clear-register", "clear-bypass", "raw-clock-sync", "open-output",
                                             "short-chain"],
                        help="edit a scratch copy of the netlist so that a check must fail")
    args = parser.parse_args()

    needs_openroad = args.check == "scan-flush" or args.stage is not None
    for tool in ("iverilog", "vvp") + (("openroad",) if needs_openroad else ()):
        if shutil.which(tool) is None:
            verdict(args.check, False, f"{tool} not installed")
            return 1
    if args.check == "fourstate":
        fourstate(args)
    else:
        scan_flush(args)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
