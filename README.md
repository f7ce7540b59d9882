# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** Both levels are synthesized at full size
and placed on the designed floorplan. Clock trees, routing, GDS and the
sign-off run are not done yet, and every open item stands in
`signoff/pending`.

![Placed top, run r03b](runs/gsu_top_placed.png)

## Targets and results

The figures below were measured on the commits named. Placement slack is at
SS with ideal clocks, 5% derates and the specified uncertainty, before any
clock tree, so it is an estimate of the routed result. SRAM timing rests on
the kit's typical-only views and is an estimate too.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Gather throughput, 8-byte strided | 32 GB/s | 32.00 GB/s | bench workload | 3a96ec9 |
| Scatter throughput, 8-byte strided | 32 GB/s | 32.00 GB/s | bench workload | 3a96ec9 |
| Gather at 64-byte interleave | measured | 14.23 GB/s | bench interleave64 | 3a96ec9 |
| Bench runs | all pass | 12 of 12 | `make test` | 3a96ec9 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | r04 | edeb622 |
| Partition instances | about 21,000 | 21,105 (depth 26) | r02b | 3a96ec9 |
| Top own instances | about 16,000 (limit 32,000) | 54,104 | r03b | 5d4c973 |
| clk_core slack, partition placed | 0 (trial: -50 ps) | -52.3 ps global, +2.0 ps detailed | r02b | 3a96ec9 |
| clk_core slack, top placed | 0 (trial: -50 ps) | -297.9 ps global, -589.1 ps detailed (die-switch outputs) | r03b | 5d4c973 |
| Partition utilization | 58% | 51.6% | r02b | 3a96ec9 |
| Top utilization | 52% | 48.6% | r03b | 5d4c973 |
| Outline | about 3:1 | 614.1 x 195.2 um, 3.15:1 | r03b | 5d4c973 |
| Channels between partitions | 12 um at most | 10.04 um | r03b | 5d4c973 |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r02, r03 | 3a96ec9 |
| Scan chains | 8 a level, 1,000 flops at most | 8, longest 1,221 (partition), 1,951 (top) | r02b, r03b | 3a96ec9, 5d4c973 |
| Divider phase after reset and shift | one fixed phase | edge 5 for all five | bench, `make fourstate` | edeb622 |
| Insertion delay, skew, crossing skew | 600/700 ps, 100 ps, 80 ps | not measured (no tree) | | |
| Static IR drop | 3% per rail | not measured | | |
| Hold at FF | met | not measured | | |

## Use

The tools are the installed ones: `signoff` (the project's sign-off
command, which the project needs and never changes), Verilator, Icarus,
Yosys, OpenROAD with OpenSTA, KLayout and, for `make model`, rumur from
Debian.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it): lock, design, bench and mutants, the partition flow to global placement, the floorplan check and the early sign-off runs of both levels |
| `make test` | Builds the testbench with Verilator and runs all twelve runs |
| `make model` | Runs the two Murphi ordering models (not in CI) |
| `make place-channel`, `make place-top` | Synthesis, scan swap, floorplan, pins, macros, grid and placement of each level |
| `make fourstate`, `make scan-flush` | Own netlist checks: four-state reset and divider phase, scan flush |
| `make check-floorplan` | Placed levels against the floorplan and scan targets |

`build/` holds every result and is never committed. The flow reruns a stage
when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `gsu_pkg`, cell and SRAM wrappers (`lib/`), the partition (`channel/`), the top (`top/`) |
| `tb/`, `model/`, `tests/` | Testbench, Python reference model and vector generator, vectors (`tests/cases/`), netlist benches (`tests/netlist/`) |
| `model/murphi/` | Ordering models |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | Stage scripts and per-level settings |
| `signoff/` | Locked limits, sign-off configurations, open items (`pending`) |
| `scripts/` | Own checks: floorplan, netlist simulations |
| `doc/` | Specification, interface, chapters by unit, flow, verification, review, integration |
| `runs/` | Run records and the layout picture |

## Open items

The main ones are listed below. `signoff/pending` holds every row.

- The top's own logic is about three times its planned size and above the
  sign-off bar of 48,000 cells.
- Eight chains a level cannot hold every scan flop within 1,000 flops.
- Placed top timing misses, mainly in the index regfile read into the index
  address add and in the core reset fanout.
- From an all-unknown start, the vault ports stay unknown for five cycles
  after the core reset ends.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run are
  not done.
