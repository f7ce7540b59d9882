#!/usr/bin/env python3
# ============================================================================
# fourstate_cone_probe.py : which registers in a register's input cone are
# unknown in a four-state run
# ============================================================================
# Reads the partition netlist that scripts/netlist_sim.py wrote for a
# four-state stage, walks the combinational cone behind one register of
# partition u_channel0 back to registers, latches and ports, and writes a
# monitor module that prints every one of them that is X or Z at the given
# times (ps). Run it, compile the monitor beside the four-state testbench
# and run one of its runs, for example for run 4 of the placed stage:
#
#   W=build/netlist_sim/fourstate_8_detail_place
#   python3 runs/probes/fourstate_cone_probe.py $W/gsu_channel.v \
#       'vault_cmd_addr[66]_reg' 515,1015,1215 > /tmp/mon.sv
#   iverilog -g2012 -s gsu_fourstate_tb -s mon -I $W -o /tmp/mon.vvp \
#       tests/netlist/gsu_fourstate_tb.sv /tmp/mon.sv $W/gsu_top.v \
#       $W/gsu_channel.v tb/models/fakeram_256x128.sv \
#       tb/models/fakeregfile_128x64.sv tb/models/fakeram7_64x256.sv \
#       build/netlist_sim/cells/*.v
#   vvp -n /tmp/mon.vvp +reset_cycles=37 +seed=4 +scan_cycles=13 +random_start
#
# Each line XREG <time> <register> <cell> or XPORT <time> <net> names an
# unknown cone input. The whole cone of the divider clear's D pin is taken
# with the register name u_vault_clock.noscan_divider_clear_reg.
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "CON", "SN")
STATE = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fourstate_cone_probe.py <partition netlist> <register> <times in ps, comma separated>")
    netlist, register, times = sys.argv[1], sys.argv[2], [int(t) for t in sys.argv[3].split(",")]
    text = open(netlist).read()
    driver, cells = {}, {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        cells[name.strip()] = (cell, pins)
        for pin, net in pins:
            if pin in OUTPUTS:
                driver[net] = (cell, name.strip(), pins, pin)
    key = "\\" + register
    if key not in cells:
        sys.exit(f"no register {register} in {netlist}")
    state, ports, seen = set(), set(), set()
    stack = [net for pin, net in cells[key][1] if pin not in OUTPUTS and pin != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            ports.add(net)
            continue
        cell, name, pins, pin = driver[net]
        if any(kind in cell for kind in STATE):
            state.add((name, pin, cell))
            continue
        stack += [other for p, other in pins if p not in OUTPUTS]
    lines = ["`timescale 1ps/1ps", "module mon;", "  task show(input int tm);"]
    for name, pin, cell in sorted(state):
        lines.append(f'    if ($isunknown(gsu_fourstate_tb.dut.u_channel0.{name} .{pin})) '
                     f'$display("XREG %0d {name.lstrip(chr(92))} {cell}", tm);')
    for net in sorted(ports):
        lines.append(f'    if ($isunknown(gsu_fourstate_tb.dut.u_channel0.{net})) $display("XPORT %0d {net}", tm);')
    lines.append("  endtask")
    waits, last = [], 0
    for t in times:
        waits.append(f"#{t - last} show({t});")
        last = t
    lines.append("  initial begin " + " ".join(waits) + " end")
    lines.append("endmodule")
    print("\n".join(lines))
    print(f"// {len(state)} registers and latches, {len(ports)} ports in the cone of {register}", file=sys.stderr)


if __name__ == "__main__":
    main()
