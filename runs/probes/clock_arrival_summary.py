#!/usr/bin/env python3
# ============================================================================
# clock_arrival_summary.py : figures from clock_arrival_probe.tcl output
# ============================================================================

import argparse
import statistics


def spread(values):
    return "%6d %8.1f %8.1f %8.1f" % (len(values), min(values), statistics.mean(values), max(values))


def main():
    parser = argparse.ArgumentParser(description="Clock arrival figures of one probe output.")
    parser.add_argument("tsv")
    parser.add_argument("--vault-latency", type=float, default=120.0,
                        help="source latency of clk_vault in the constraints, ps")
    parser.add_argument("--vault-pin", type=float, required=True,
                        help="arrival at the clk_vault pin after the clk_core pin, from the top's timing, ps")
    arguments = parser.parse_args()

    rows = []
    with open(arguments.tsv) as handle:
        next(handle)
        for line in handle:
            register, clock, arrival, gate, crossing, divider = line.rstrip("\n").split("\t")
            rows.append((register, clock, float(arrival), gate, crossing == "1", divider == "1"))

    # Vault registers from their port, and from the clk_core pin through the
    # divider path and the top's loop in place of the source latency
    core = [row for row in rows if row[1] == "clk_core" and not row[5]]
    port = [row[2] - arguments.vault_latency for row in rows if row[1] == "clk_vault"]
    offset = arguments.vault_pin - arguments.vault_latency
    vault = [row[:2] + (row[2] + offset,) + row[3:] for row in rows if row[1] == "clk_vault"]

    print("%-36s %6s %8s %8s %8s" % ("group", "count", "min", "mean", "max"))
    print("%-36s %s" % ("clk_core, every register", spread([row[2] for row in core])))
    print("%-36s %s" % ("clk_core, behind a clock gate", spread([row[2] for row in core if row[3] != "-"])))
    print("%-36s %s" % ("clk_core, no clock gate", spread([row[2] for row in core if row[3] == "-"])))
    print("%-36s %s" % ("clk_vault from its port", spread(port)))
    print("%-36s %s" % ("clk_vault from the clk_core pin", spread([row[2] for row in vault])))
    core_crossing = [row[2] for row in core if row[4]]
    vault_crossing = [row[2] for row in vault if row[4]]
    print("%-36s %s" % ("clk_core crossing registers", spread(core_crossing)))
    print("%-36s %s" % ("clk_vault crossing registers", spread(vault_crossing)))
    skew = max(max(vault_crossing) - min(core_crossing), max(core_crossing) - min(vault_crossing))
    print("crossing skew %.1f ps" % skew)


if __name__ == "__main__":
    main()
