#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : stand-alone hand-off constraints of one level and mode
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import textwrap
import tkinter
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
HELPER = "/opt/signoff/sdc.tcl"
SESSION_TIMEOUT = 3600
HANDLE = re.compile(r"_[0-9a-f]{8,}_p_\w+")
# Largest difference allowed between the two readings' WNS and TNS, and
# for TNS each failing endpoint's share (ps)
SLACK_MATCH = 0.1
ENDPOINT_MATCH = 0.001


class ResolveError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

def read_configuration(root, level):
    with open(os.path.join(root, "signoff", level + ".toml"), "rb") as handle:
        return tomllib.load(handle)


def mode_entry(configuration, mode):
    for entry in configuration.get("mode", []):
        if entry["name"] == mode:
            return entry
    raise ResolveError("signoff configuration has no mode %s" % mode)


# Kit and SRAM Liberty of the level, then each hardened block's view by its
# [[macro]] entry, as sign-off reads it
def liberty_files(configuration, build, level, corner):
    lib = os.path.join(build, level, "lib")
    files = sorted(glob.glob(os.path.join(lib, "asap7sc7p5t_*_%s_nldm_*.lib" % CORNERS[corner])))
    if not files:
        raise ResolveError("no %s Liberty in %s" % (corner, lib))
    files += sorted(path for path in glob.glob(os.path.join(lib, "*.lib"))
                    if not os.path.basename(path).startswith("asap7sc7p5t_"))
    variables = configuration.get("vars", {})
    for macro in configuration.get("macro", []):
        if "lib" not in macro:
            continue
        path = macro["lib"][corner]
        for name, value in variables.items():
            path = path.replace("$" + name, value)
        if path.startswith("build/"):
            path = os.path.join(build, path[len("build/"):])
        if not os.path.exists(path):
            raise ResolveError("%s not found" % path)
        files.append(path)
    return files


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def read_records(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def run_session(arguments, configuration, sdc, variables, helper, work, name, corner):
    record = os.path.join(work, name + ".tsv")
    log = os.path.join(work, name + ".log")
    if arguments.reuse and "_working_" in name and os.path.exists(record):
        records = read_records(record)
        if records and records[-1][0] == "end":
            return records
    if os.path.exists(record):
        os.remove(record)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_RECORD": record,
        "HANDOFF_SDC": " ".join(sdc),
        "HANDOFF_VARS": " ".join("%s %s" % item for item in variables.items()),
        "HANDOFF_HELPER": helper,
        "HANDOFF_ROOT": arguments.root,
        "HANDOFF_LIBERTY": " ".join(liberty_files(configuration, arguments.build, arguments.level, corner)),
        "HANDOFF_ODB": os.path.join(arguments.build, arguments.level, "final.odb"),
        "HANDOFF_SPEF": os.path.join(arguments.build, arguments.level, "final.spef"),
    })
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                 os.path.join(ROOT, "scripts", "handoff_sdc.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=SESSION_TIMEOUT)
    records = read_records(record)
    if result.returncode != 0 or not records or records[-1][0] != "end":
        raise ResolveError("session %s ended early (exit %d), see %s" % (name, result.returncode, log))
    return records


def run_sessions(arguments, configuration, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, arguments, configuration, *job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


# ----------------------------------------------------------------------------
# Working file
# ----------------------------------------------------------------------------

TCL = tkinter.Tcl()


def complete(text):
    return TCL.call("info", "complete", text) and not text.endswith("\\")


# The command's name and, for source and set, its plain arguments
def command_words(text):
    words = text.replace("\\\n", " ").split()
    if words[0] in ("source", "set") and all(re.match(r"^[\w./:-]+$", word) for word in words[1:]):
        return words
    return words[:1]


# Blank lines, comment lines and commands, each with its first line number
def statements(path):
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    found = []
    at = 0
    while at < len(lines):
        text = lines[at].strip()
        if not text:
            found.append(("blank", at + 1, [lines[at]]))
            at += 1
            continue
        if text.startswith("#"):
            found.append(("comment", at + 1, [lines[at]]))
            at += 1
            continue
        end = at
        while not complete("\n".join(lines[at:end + 1])):
            end += 1
            if end == len(lines):
                raise ResolveError("%s:%d: command does not end" % (path, at + 1))
        found.append(("command", at + 1, lines[at:end + 1]))
        at = end + 1
    return found


def is_ruler(line):
    return re.match(r"^#\s*[-=]{20,}\s*$", line.strip()) is not None


def references(text, name):
    return re.search(r"\$(::)?(%s\b|\{%s\})" % (re.escape(name), re.escape(name)), text) is not None


# ----------------------------------------------------------------------------
# Values by corner
# ----------------------------------------------------------------------------

def by_corner(values):
    if len(set(values.values())) == 1:
        return next(iter(values.values()))
    return "[dict get {%s} $::timing_corner]" % " ".join("%s %s" % (corner, values[corner]) for corner in CORNERS)


# Written to 0.000001 ps, below the timer's single precision at these
# times, so that a group of ports rounded alike adds no error to TNS
def value(number):
    return ("%.6f" % float(number)).rstrip("0").rstrip(".")


def session_delays(records):
    delays = {}
    for record in records:
        if record[0] == "delay":
            file, line, kind, side, clock, pin, budget, at_pin, at_source, written = record[1:]
            delays.setdefault((file, int(line)), []).append(
                {"kind": kind, "side": side, "clock": clock, "pin": pin, "budget": budget, "value": written})
    return delays


def session_arrivals(records):
    return {record[1]: {"pin": record[2], "registers": record[3], "mean": float(record[4]),
                        "late": float(record[5]), "early": float(record[6])}
            for record in records if record[0] == "arrival"}


def session_calls(records):
    calls = {}
    for record in records:
        if record[0] == "call":
            calls.setdefault(record[1], []).append((int(record[2]), record[3], record[4]))
    return calls


def slack_figures(records):
    return {record[1]: float(record[2]) for record in records if record[0] == "slack"}


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 76)]


class Writer:
    def __init__(self, sessions, root, run, commit):
        self.root = root
        self.run = run
        self.commit = commit
        self.delays = {corner: session_delays(records) for corner, records in sessions.items()}
        self.arrivals = {corner: session_arrivals(records) for corner, records in sessions.items()}
        self.calls = {corner: session_calls(records) for corner, records in sessions.items()}
        self.arrival_names = {}

    # Delay commands whose budget counts from a reference register
    def rewrite_delay(self, path, number, text):
        name = os.path.basename(path)
        entries = {corner: self.delays[corner].get((name, number), []) for corner in CORNERS}
        words = text.strip()
        match = re.search(r"\{\*\}\$(\w+)", words)
        if not match or match.group(1) not in self.arrival_names:
            if any(entries.values()):
                raise ResolveError("%s:%d: a reference pin that does not come from at_mean_arrival" % (path, number))
            return None
        words = words.replace(match.group(0), "-clock %s" % self.arrival_names[match.group(1)])
        found = re.search(r"-(max|min)\s+(\S+)", words)
        if not found:
            raise ResolveError("%s:%d: a port delay without -max or -min" % (path, number))
        values = {}
        for corner in CORNERS:
            if len(entries[corner]) > 1 or any(entry["side"] != found.group(1) for entry in entries[corner]):
                raise ResolveError("%s:%d: one line gives several port delays, as in a loop" % (path, number))
            if entries[corner]:
                values[corner] = value(entries[corner][0]["value"])
            elif re.match(r"^-?[0-9.]+$", found.group(2)):
                values[corner] = found.group(2)
            else:
                raise ResolveError("%s:%d: a budget that is not a number" % (path, number))
        return [re.sub(r"\s+", " ", words[:found.start(2)] + by_corner(values) + words[found.end(2):])]

    def arrival_comment(self, clock):
        arrivals = {corner: self.arrivals[corner][clock] for corner in CORNERS if clock in self.arrivals[corner]}
        if not arrivals:
            return comment("%s reaches no register in this layout, so its port budgets count from the clock's "
                           "edge at every corner." % clock)
        pins = {arrival["pin"] for arrival in arrivals.values()}
        registers = " and ".join(sorted({arrival["registers"] for arrival in arrivals.values()}))
        run = " of run %s" % self.run if self.run else ""
        if len(pins) == 1:
            where = "at %s, the register nearest the mean arrival of its %s registers" % (next(iter(pins)), registers)
        else:
            where = "at the register nearest the mean arrival of its %s registers, named below" % registers
        lines = comment("Port budgets on %s count from its arrival %s. An input delay below is its budget plus "
                        "that arrival and an output delay its budget less it, late for -max and early for -min, "
                        "as the timer takes a reference pin. The arrivals are counted from the clock's "
                        "source, so its source latency is left to the timer, and were measured on the routed "
                        "layout%s at each corner (ps)." % (clock, where, run))
        lines += ["#", "#   corner    mean      late      early"]
        for corner in CORNERS:
            if corner not in arrivals:
                lines.append("#   %-9s no register, the clock's edge" % corner)
                continue
            arrival = arrivals[corner]
            lines.append("#   %-9s %-9.3f %-9.3f %.3f" % (corner, arrival["mean"], arrival["late"], arrival["early"]))
        if len(pins) > 1:
            lines.append("#")
            for corner, arrival in arrivals.items():
                lines.append("#   %-9s %s" % (corner, arrival["pin"]))
        return lines

    # Commands of a file that the working file sources, one for each call,
    # with the values of every corner
    def inline(self, path):
        name = os.path.basename(path)
        calls = {corner: self.calls[corner].get(name, []) for corner in CORNERS}
        if len({len(found) for found in calls.values()}) != 1:
            raise ResolveError("%s: corners make different calls" % path)
        lines = ["# From %s" % os.path.relpath(path, self.root)]
        block = []
        for kind, number, text in statements(path):
            if kind == "comment" and not is_ruler(text[0]):
                block.append(text[0])
            elif kind == "command" and block:
                lines += ["#"] + block
                break
            else:
                block = []
        for at, (number, command, resolved) in enumerate(calls["slow"]):
            texts = {corner: calls[corner][at][2] for corner in CORNERS}
            if any(HANDLE.search(text) for text in texts.values()):
                raise ResolveError("%s:%d: an object in a variable, which this script cannot write out" % (path, number))
            tokens = {corner: text.split() for corner, text in texts.items()}
            if len({len(found) for found in tokens.values()}) != 1:
                raise ResolveError("%s:%d: the command differs by corner" % (path, number))
            words = []
            for place, word in enumerate(tokens["slow"]):
                values = {corner: tokens[corner][place] for corner in CORNERS}
                if len(set(values.values())) > 1 and not all(re.match(r"^-?[0-9.]+$", item) for item in values.values()):
                    raise ResolveError("%s:%d: a word other than a number differs by corner" % (path, number))
                words.append(by_corner(values))
            lines.append(" ".join(words))
        for kind, number, text in statements(path):
            if kind != "command":
                continue
            head = command_words("\n".join(text))[0]
            if head not in ("set", "if") and number not in [call[0] for call in calls["slow"]]:
                raise ResolveError("%s:%d: %s is neither recorded nor a variable" % (path, number, head))
        return lines

    def resolve(self, path):
        root = self.root
        items = statements(path)
        out = []
        carried = []

        for kind, number, text in items:
            if kind != "command":
                out.append(("text", None, text))
                continue
            words = command_words("\n".join(text))
            head = words[0]

            if head == "source":
                target = words[-1]
                if os.path.normpath(target) == os.path.normpath(HELPER):
                    out.append(("drop", None, text))
                    continue
                full = os.path.normpath(os.path.join(root, target))
                if not full.startswith(os.path.normpath(root) + os.sep) or not os.path.exists(full):
                    raise ResolveError("%s:%d: sources %s, which is not a project file" % (path, number, target))
                out.append(("command", None, self.inline(full)))
                continue

            found = re.match(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$", "\n".join(text).strip())
            if found:
                self.arrival_names[found.group(1)] = found.group(2)
                out.append(("command", None, self.arrival_comment(found.group(2))))
                continue

            written = self.rewrite_delay(path, number, "\n".join(text))
            if written is not None:
                out.append(("command", None, written))
                continue

            full = "\n".join(text)
            if re.search(r"at_mean_arrival|mean_clock_arrival", full):
                raise ResolveError("%s:%d: a clock arrival asked for in a loop or an expression, which this script "
                                   "cannot write out" % (path, number))
            if re.search(r"::SIGNOFF_|::env\(", full):
                raise ResolveError("%s:%d: a sign-off or flow variable, which this script cannot write out"
                                   % (path, number))
            variable = re.match(r"^set\s+(\w+)\s", text[0])
            out.append(("set", variable.group(1), text) if variable else ("command", None, text))

        # Variables that no later line reads
        changed = True
        while changed:
            changed = False
            for at, (kind, name, text) in enumerate(out):
                if kind != "set":
                    continue
                later = "\n".join("\n".join(item[2]) for item in out[at + 1:] if item[0] in ("set", "command"))
                if not references(later, name):
                    out[at] = ("drop", None, text)
                    changed = True

        # A dropped line's comment goes with the next line written
        lines = []
        for kind, name, text in out:
            if kind == "drop":
                while lines and lines[-1].strip().startswith("#") and not is_ruler(lines[-1]):
                    carried.insert(0, lines.pop())
                continue
            if kind == "command" and lines and text[0].strip().startswith("#"):
                if lines[-1].strip().startswith("#") and not is_ruler(lines[-1]):
                    lines.append("#")
                elif lines[-1].strip():
                    lines.append("")
            if kind in ("set", "command") and carried:
                block = []
                while lines and lines[-1].strip().startswith("#") and not is_ruler(lines[-1]):
                    block.insert(0, lines.pop())
                lines += carried + (["#"] if block or text[0].strip().startswith("#") else []) + block
                carried = []
            if kind == "text" and is_ruler(text[0]) and carried:
                lines += carried
                carried = []
            lines += text
        lines += carried

        # Blank lines left by dropped ones
        tidy = []
        for line in lines:
            if not line.strip() and tidy and not tidy[-1].strip():
                continue
            tidy.append(line)
        return tidy

    def header(self, level, mode, working):
        run = " of run %s" % self.run if self.run else ""
        commit = " at commit %s" % self.commit if self.commit != "unknown" else ""
        lines = comment("Written by handoff_sdc.py from %s%s, on the routed layout%s. Every value that the working "
                        "file computes from the layout or reads from another file is written out for each corner, "
                        "and the file reads nothing else." % (", ".join(working), commit, run))
        lines += ["", "# " + "-" * 76, "# Corner", "# " + "-" * 76, ""]
        lines += comment("The clock latencies and port delays below differ by corner. Set timing_corner to slow, "
                         "typical or fast, the corner of the Liberty views in the session, before this file is read.")
        lines += ["if {![info exists ::timing_corner] || $::timing_corner ni {%s}} {" % " ".join(CORNERS),
                  "  error \"%s_%s.sdc: set timing_corner to %s or %s\"" % (
                      level, mode, ", ".join(list(CORNERS)[:-1]), list(CORNERS)[-1]),
                  "}"]
        return lines


# After the banner, the first three lines
def place_header(lines, header):
    if len(lines) >= 3 and all(is_ruler(lines[at]) for at in (0, 2)):
        return lines[:3] + [""] + header + lines[3:]
    return header + lines


# The checkout's commit, read without taking the index lock, since the
# working files may be read from another checkout
def commit_name(root):
    git = ["git", "--no-optional-locks", "-C", root]
    try:
        name = subprocess.run(git + ["rev-parse", "--short=7", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return name + (" with local changes" if changed else "")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def endpoint_slacks(records):
    return {(record[1], record[2]): float(record[3]) for record in records if record[0] == "endpoint"}


# The failing endpoints whose slack differs most, at either reading
def endpoint_differences(working, handoff, count):
    rows = []
    for corner in CORNERS:
        before = endpoint_slacks(working[corner])
        after = endpoint_slacks(handoff[corner])
        for key in set(before) | set(after):
            difference = after.get(key, 0.0) - before.get(key, 0.0)
            rows.append((abs(difference), corner, key[0], key[1], before.get(key), after.get(key)))
    rows.sort(reverse=True)
    return [row for row in rows[:count] if row[0] > 0.0]


# TNS is a sum over the failing endpoints, each of which can differ by a few
# units of the timer's single precision (about 0.0001 ps at 1 ns), so its
# bound grows with their count
def compare(working, handoff):
    rows = []
    failed = False
    for corner in CORNERS:
        before = slack_figures(working[corner])
        after = slack_figures(handoff[corner])
        counts = {}
        for check, pin in endpoint_slacks(working[corner]):
            counts[check] = counts.get(check, 0) + 1
        for figure in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            check, kind = figure.split("_")
            bound = SLACK_MATCH if kind == "wns" else max(SLACK_MATCH, ENDPOINT_MATCH * counts.get(check, 0))
            difference = abs(before[figure] - after[figure])
            failed = failed or difference > bound
            rows.append((corner, figure, before[figure], after[figure], difference, bound))
    return rows, failed


def main():
    parser = argparse.ArgumentParser(description="Write a level's constraints of one mode as a stand-alone SDC.")
    parser.add_argument("level")
    parser.add_argument("mode")
    parser.add_argument("--out", required=True, help="the stand-alone SDC to write")
    parser.add_argument("--run", default="", help="name of the run whose layout is read, for the file's text")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--root", default=ROOT, help="project root that the working files are read from")
    parser.add_argument("--work", help="folder for the sessions' records and logs")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--reuse", action="store_true", help="take the records of an earlier call where they are whole")
    parser.add_argument("--compare", action="store_true",
                        help="time the written file at each corner and compare its slack with the working file's")
    arguments = parser.parse_args()
    arguments.build = os.path.realpath(arguments.build)
    arguments.root = os.path.realpath(arguments.root)
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "work"))
    os.makedirs(work, exist_ok=True)
    tag = "%s_%s" % (arguments.level, arguments.mode)

    try:
        configuration = read_configuration(arguments.root, arguments.level)
        entry = mode_entry(configuration, arguments.mode)
        sdc = [os.path.join(arguments.root, path) for path in entry["sdc"]]
        jobs = {}
        for corner, name in CORNERS.items():
            variables = {"SIGNOFF_CORNER": name, "SIGNOFF_ROLE": corner, "SIGNOFF_MODE": arguments.mode}
            variables.update(entry.get("vars", {}))
            jobs[corner] = (sdc, variables, HELPER, work, "%s_working_%s" % (tag, corner), corner)
        working = run_sessions(arguments, configuration, jobs)

        writer = Writer(working, arguments.root, arguments.run, commit_name(arguments.root))
        lines = []
        for path in sdc:
            lines += writer.resolve(path)
        lines = place_header(lines, writer.header(arguments.level, arguments.mode,
                                                  [os.path.relpath(path, arguments.root) for path in sdc]))
        with open(arguments.out + ".new", "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        os.replace(arguments.out + ".new", arguments.out)
        print("%s: written from %s" % (arguments.out, ", ".join(entry["sdc"])))

        if arguments.compare:
            jobs = {corner: ([os.path.abspath(arguments.out)], {"timing_corner": corner}, "", work,
                             "%s_handoff_%s" % (tag, corner), corner) for corner in CORNERS}
            handoff = run_sessions(arguments, configuration, jobs)
            rows, failed = compare(working, handoff)
            print("%-8s %-10s %14s %14s %10s %8s" % ("corner", "figure", "working", "hand-off", "difference", "bound"))
            for corner, figure, before, after, difference, bound in rows:
                print("%-8s %-10s %14.4f %14.4f %10.4f %8.3f" % (corner, figure, before, after, difference, bound))
            worst = max(row[4] for row in rows)
            if failed:
                print("endpoints that differ most (a failing endpoint of one reading only counts as 0 in the other):")
                for difference, corner, check, pin, before, after in endpoint_differences(working, handoff, 10):
                    print("  %-8s %-6s %-40s %12s %12s" % (corner, check, pin, before, after))
                print("%s: hand-off slack differs from the working file's by up to %.4f ps, over its bound"
                      % (tag, worst))
                return 1
            print("%s: hand-off slack equals the working file's within %.4f ps" % (tag, worst))
    except ResolveError as error:
        print("%s: %s" % (tag, error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
