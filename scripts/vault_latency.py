#!/usr/bin/env python3
# ============================================================================
# vault_latency.py : partition clk_vault latency from flat timing
# ============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CORNERS, PARTITIONS, flat_constraints, run_session, session_errors  # noqa: E402
from check_floorplan import ROOT  # noqa: E402

TEMPLATE = """\
# ============================================================================
# gsu_channel_vault_latency.sdc : clk_vault latency, written by vault_latency.py
# ============================================================================

# ----------------------------------------------------------------------------
# Measured latency
# ----------------------------------------------------------------------------

# Delay from the clk_core pin to the clk_vault pin, in ps, in flat timing of
# {run}.
# The path holds the root buffer, the divider, its wire to the south edge
# and the loop through the top. Each figure is the middle of the four
# partitions' range.
#
#   corner   late range       early range
{ranges}
set vault_latency {{
{table}
}}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Sign-off and the views time one corner a session. The flow's stages after
# the tree load the slow and fast corners together, where one latency serves
# both, and take the fast corner's figures so that hold is repaired at FF
# against the vault clock's own arrival there. The slow corner's late figure
# with the fast corner's early one put the vault clock 145 ps late at FF,
# and the tree stage then held each crossing into the vault domain with
# about 1.2 ns of hold cells at SS (run r21: setup -541 ps, 70 %
# utilization, global route overflow). At SS the flow sees the vault clock
# up to 145 ps early, which hides hold misses into the vault domain there.
# The hold stages and the ECO therefore load one corner a session and take
# that corner's own figures.
if {{[info exists ::SIGNOFF_ROLE]}} {{
  set vault_late  [dict get $vault_latency $::SIGNOFF_ROLE late]
  set vault_early [dict get $vault_latency $::SIGNOFF_ROLE early]
}} elseif {{[llength [get_scenes]] > 1}} {{
  set vault_late  [dict get $vault_latency fast late]
  set vault_early [dict get $vault_latency fast early]
}} elseif {{[info exists ::env(FLOW_CORNER)]}} {{
  set vault_late  [dict get $vault_latency $::env(FLOW_CORNER) late]
  set vault_early [dict get $vault_latency $::env(FLOW_CORNER) early]
}} else {{
  error "gsu_channel_vault_latency.sdc: no corner is set for the clk_vault latency"
}}

# The including file names the clock on the clk_vault port in vault_clock
set_clock_latency -source -late  $vault_late  [get_clocks $vault_clock]
set_clock_latency -source -early $vault_early [get_clocks $vault_clock]
"""


def main():
    parser = argparse.ArgumentParser(description="Measure the partition's clk_vault source latency in flat timing.")
    parser.add_argument("--run", required=True, help="the run and stage whose layout is measured, for the file's text")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--output", default=os.path.join(ROOT, "constraints", "gsu_channel_vault_latency.sdc"))
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out = os.path.join(os.path.abspath(arguments.out), "latency")
    os.makedirs(out, exist_ok=True)
    flat_constraints(arguments.constraints, "func", out)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {corner: pool.submit(run_session, build, out, "func", corner, "latency") for corner in CORNERS}
        sessions = {corner: job.result() for corner, job in jobs.items()}

    measured = {}
    for corner, session in sessions.items():
        if not session["complete"]:
            errors = session_errors(session["log"])
            sys.exit("vault_latency.py: %s session stopped (exit %d%s)"
                     % (corner, session["code"], ", " + errors[0] if errors else ""))
        for record in session["records"]:
            if record[0] == "latency":
                if "missing" in record[2:]:
                    sys.exit("vault_latency.py: %s %s: no arrival inside the clk_core or clk_vault pin"
                             % (corner, record[1]))
                measured[(corner, record[1])] = (float(record[2]), float(record[3]))
        found = [partition for partition in PARTITIONS if (corner, partition) in measured]
        if found != PARTITIONS:
            sys.exit("vault_latency.py: %s: latency found for %s only" % (corner, " ".join(found) or "no partition"))

    rows = []
    ranges = []
    print("%-8s %-10s %8s %8s" % ("corner", "partition", "late", "early"))
    for corner in CORNERS:
        figures = {}
        for side, index in (("late", 0), ("early", 1)):
            values = [measured[(corner, partition)][index] for partition in PARTITIONS]
            figures[side] = ((min(values) + max(values)) / 2.0, min(values), max(values))
        for partition in PARTITIONS:
            print("%-8s %-10s %8.1f %8.1f" % (CORNERS[corner], partition, *measured[(corner, partition)]))
        print("%-8s %-10s %8.1f %8.1f" % (CORNERS[corner], "middle", figures["late"][0], figures["early"][0]))
        rows.append("  %-8s {late %6.1f early %6.1f}" % (corner, figures["late"][0], figures["early"][0]))
        ranges.append("#   %-8s %5.1f to %5.1f   %5.1f to %5.1f" % (corner, figures["late"][1], figures["late"][2],
                                                                   figures["early"][1], figures["early"][2]))

    path = arguments.output
    with open(path, "w") as handle:
        handle.write(TEMPLATE.format(run=arguments.run, ranges="\n".join(ranges), table="\n".join(rows)))
    print("wrote %s" % path)


if __name__ == "__main__":
    main()
