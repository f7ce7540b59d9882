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
# from the falling edge on which rst_core_n or scan_mode is released: two
# synchronizer stages, the div_clear source, the divider clear register and
# two counts of the divider.
EXPECTED_FIRST_EDGE = 6

# The core reset is held until that same edge, so the link and vault domains
# take their first clock edge while the whole unit is still in reset. Output
# ports are judged from the edge on which core_rst is seen low.
RESET_END_EDGE = 6

COMPILE_SECONDS = 900
# The top's flush shifts about 2,000 cycles through some 200,000 cells, and
# took longer than 900 s beside a sign-off run (run r13); 40 cycles took 26 s
RUN_SECONDS = 3600
JOBS = 4

FLOP = re.compile(r"^\s*((?:DFFHQN|SDFH)x\d_ASAP7_75t_[RL])\s+(\\\S+|\w+)\s*\(", re.M)
CHANNEL = re.compile(r"^\s*gsu_channel\s+(\\\S+|\w+)\s*\(", re.M)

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
    start, end = cell_block(text, r"\u_clock_reset.noscan_link_div_clear_reg")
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
# Four-state simulation
# ----------------------------------------------------------------------------

def state_include(top_text, channel_text, path):
    top_flops = [name for _, name in FLOP.findall(top_text)]
    channel_flops = [name for _, name in FLOP.findall(channel_text)]
    channels = CHANNEL.findall(top_text)
    paths = [f"dut.{name}" for name in top_flops]
    for channel in channels:
        paths += [f"dut.{channel}.{name}" for name in channel_flops]
    scanned = [p for p in paths if "noscan_" not in p]
    noscan = [p for p in paths if "noscan_" in p]

    lines = []
    for kind, group in (("scanned", scanned), ("noscan", noscan)):
        width = 32 * ((len(group) + 31) // 32)
        lines.append(f"logic [{width - 1}:0] {kind}_bits;")
        lines.append(f"task automatic hold_{kind}_flops;")
        lines += [f"  force {p} .int_fwire_d = {kind}_bits[{i}];" for i, p in enumerate(group)]
        lines.append("endtask")
        lines.append(f"task automatic free_{kind}_flops;")
        lines += [f"  release {p} .int_fwire_d;" for p in group]
        lines.append("endtask")
    lines.append("task automatic randomize_state_bits;")
    for kind, group in (("scanned", scanned), ("noscan", noscan)):
        width = 32 * ((len(group) + 31) // 32)
        lines.append(f"  for (int i = 0; i < {width}; i += 32) {kind}_bits[i +: 32] = $random(seed);")
    lines.append("endtask")
    if channels:
        lines.append(f"`define FOURSTATE_CORE_RESET dut.{channel_path(channels[0])}.core_rst")
    path.write_text("\n".join(lines) + "\n")
    return len(scanned), noscan, channels


def channel_path(name):
    return name + " " if name.startswith("\\") else name


BUFFER = re.compile(r"^\s*(?:BUF|HB)\w*_ASAP7_75t_[RL]\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


# Clock tree and repair buffers are followed back to the net that feeds them
def buffer_sources(text):
    sources = {}
    for pins in BUFFER.findall(text):
        connections = dict(re.findall(r"\.(\w+)\(([^)]*)\)", pins))
        if "A" in connections and "Y" in connections:
            sources[connections["Y"].strip()] = connections["A"].strip()
    return sources


def clock_root(net, sources):
    seen = set()
    while net in sources and net not in seen:
        seen.add(net)
        net = sources[net]
    return net


# The registers that decide the divider phase run on the raw clk_core and
# must stay off the chains, which the scan swap decides by the noscan_ name.
def unscanned_names(top, top_text, channel, channel_text):
    problems = []
    for path, text in ((top, top_text), (channel, channel_text)):
        sources = buffer_sources(text)
        for name, clock in re.findall(r"^\s*(?:DFFHQN|SDFH)x\d_ASAP7_75t_[RL]\s+(\\\S+|\w+)\s*\(\s*"
                                      r"\.CLK\(([^)]*)\)", text, re.M):
            raw = clock_root(clock.strip(), sources) == "clk_core"
            if raw and "noscan_" not in name:
                problems.append(f"{path.name} {name.strip()} is on the raw clk_core without the noscan_ name")
            if "noscan_" in name and not raw:
                problems.append(f"{path.name} {name.strip()} is named noscan_ but clocked by {clock.strip()}")
    verdict("fourstate unscanned registers", not problems,
            "every flop on the raw clk_core is named noscan_, and only those" if not problems
            else "; ".join(problems[:6]))


FOURSTATE_RUNS = [
    # reset cycles, random start, seed, scan cycles
    (16, False, 1, 24),
    (16, True, 2, 24),
    (23, True, 3, 40),
    (37, True, 4, 13),
    (19, False, 5, 31),
]


def fourstate(args):
    work = SCRATCH / ("fourstate" + (f"_{args.inject}" if args.inject else ""))
    work.mkdir(parents=True, exist_ok=True)
    top = ROOT / args.top_netlist
    channel = ROOT / args.channel_netlist
    bench = TESTS / "gsu_fourstate_tb.sv"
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
    if args.inject == "link-clear-register":
        top_text = inject_link_clear_register(top_text)
    elif args.inject == "open-output":
        top_text = inject_open_output(top_text)
    if args.inject:
        top = work / "gsu_top.v"
        top.write_text(top_text)

    unscanned_names(top, top_text, channel, channel_text)

    scanned, noscan, channels = state_include(top_text, channel_text, work / "gsu_fourstate_state.svh")
    print(f"netlists {top.relative_to(ROOT)} and {channel.relative_to(ROOT)}, "
          f"{len(channels)} partitions, {scanned} scanned flops, {len(noscan)} unscanned", flush=True)
    if len(channels) != 4 or scanned == 0:
        verdict("fourstate", False, "the top netlist does not hold four partitions with flops")
        return

    binary = work / "fourstate.vvp"
    compiled = run(["iverilog", "-g2012", "-s", "gsu_fourstate_tb", "-I", str(work), "-o", str(binary),
                    str(bench), str(top), str(channel)] + [str(m) for m in SRAM_MODELS] + [str(c) for c in cells],
                   COMPILE_SECONDS, work / "compile.log")
    if compiled is None or compiled.returncode != 0:
        verdict("fourstate", False, f"compile failed, see {(work / 'compile.log').relative_to(ROOT)}")
        return

    def simulate(settings):
        reset_cycles, random_start, seed, scan_cycles = settings
        plusargs = [f"+reset_cycles={reset_cycles}", f"+seed={seed}", f"+scan_cycles={scan_cycles}"]
        if random_start:
            plusargs.append("+random_start")
        log = work / f"run_{seed}.log"
        result = run(["vvp", "-n", str(binary)] + plusargs, RUN_SECONDS, log)
        return settings, log, result

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(simulate, FOURSTATE_RUNS))

    events = ("start", "shift", "reset")
    unknown = []
    reset_ends = []
    incomplete = []
    phases = {event: [] for event in events}
    steady = {event: [] for event in events}
    print(f"{'run':<5}{'reset':>7}{'start':>8}{'shift':>7}   first rising edge of clk_link_out and clk_vault0..3_out")
    print(f"{'':<27}   {'after start':<14}{'after shift':<14}{'after reset':<14}unknown outputs")
    for (reset_cycles, random_start, seed, scan_cycles), log, result in results:
        text = log.read_text()
        if result is None or result.returncode != 0 or "FOURSTATE " not in text:
            incomplete.append(f"run {seed} ({log.relative_to(ROOT)})")
            continue
        firsts = {event: {} for event in events}
        for event, clock, first in re.findall(r"^PHASE (\w+) (\w+) first (\w+)", text, re.M):
            firsts[event][clock] = first
        for event in events:
            phases[event].append((seed, firsts[event]))
        for event, clock, message in re.findall(r"^STEADY (\w+) (\w+) (.*)$", text, re.M):
            steady[event].append(f"run {seed} {clock} {message}")
        for event, edge in re.findall(r"^RESET_END (\w+) (?:edge )?(\w+)$", text, re.M):
            reset_ends.append((seed, event, edge))
        run_unknown = re.findall(r"^UNKNOWN (\w+) (\w+) edges (\d+) to (\d+)$", text, re.M)
        unknown += [(random_start, event, f"run {seed} after {event} {port} at edges {first} to {last}")
                    for event, port, first, last in run_unknown]
        row = "".join(f"{','.join(firsts[event].get(c, '-') for c in clock_names()):<14}" for event in events)
        print(f"{seed:<5}{reset_cycles:>7}{'random' if random_start else 'X':>8}{scan_cycles:>7}   {row}{len(run_unknown)}")

    if incomplete:
        verdict("fourstate runs", False, "no result from " + ", ".join(incomplete))
    # A start from X and a start from random state are judged apart, because
    # only the first shows what the divided domains do before their clocks run.
    for label, from_x in (("fourstate outputs known, start from X", True),
                          ("fourstate outputs known, other releases", False)):
        found = [line for random_start, event, line in unknown
                 if (not random_start and event == "start") == from_x]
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
    for chosen, label in ((("start", "reset"), "fourstate phase after reset"),
                          (("shift",), "fourstate phase after scan shift")):
        found = [firsts for event in chosen for _, firsts in phases[event]]
        values = {first for firsts in found for first in firsts.values()}
        faults = [fault for event in chosen for fault in steady[event]]
        complete = found and all(len(firsts) == 5 for firsts in found) and not incomplete
        ok = bool(complete) and values == {str(EXPECTED_FIRST_EDGE)} and not faults
        if ok:
            detail = (f"all five divided clocks rise first on clk_core edge {EXPECTED_FIRST_EDGE} "
                      f"in {len(found)} releases, then every 2 and 4 edges")
        else:
            detail = f"first edges seen {sorted(values)}, expected {EXPECTED_FIRST_EDGE}"
            if faults:
                detail += "; " + "; ".join(faults[:4])
        verdict(label, ok, detail)


def clock_names():
    return ["clk_link_out"] + [f"clk_vault{v}_out" for v in range(4)]


# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# The listing keeps the database's escaped brackets and the netlist writes
# Verilog escaped names, so both are compared without backslashes.
def plain(name):
    return name.replace("\\", "")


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
    work = SCRATCH / ("scan_flush" + (f"_{args.inject}" if args.inject else ""))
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


def scan_flush(args):
    work = SCRATCH / ("scan_flush" + (f"_{args.inject}" if args.inject else ""))
    work.mkdir(parents=True, exist_ok=True)
    stage = args.stage

    # Partition alone
    channel_db = ROOT / "build" / "gsu_channel" / f"{stage}.odb"
    channel_tsv = ROOT / "build" / "gsu_channel" / "scan_chains.tsv"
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

    # Whole unit, top chains on scan_in[7:0] and partition k on bits 8k+8 to 8k+15
    top_db = ROOT / "build" / "gsu_top" / f"{stage}.odb"
    top_tsv = ROOT / "build" / "gsu_top" / "scan_chains.tsv"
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
            ports[8 + 8 * partition + index] = chain
    flush(args, "gsu_top", ports, [top_v, work / "gsu_channel.v"], TESTS / "gsu_top_scan_tb.sv", "gsu_top_scan_tb")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["fourstate", "scan-flush"])
    parser.add_argument("--top-netlist", default="build/gsu_top/final.v")
    parser.add_argument("--channel-netlist", default="build/gsu_channel/final.v")
    parser.add_argument("--stage", default="final", help="stitched database for the scan flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", choices=["link-clear-register", "open-output", "short-chain"],
                        help="edit a scratch copy of the netlist so that a check must fail")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp") + (("openroad",) if args.check == "scan-flush" else ()):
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
