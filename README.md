# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** The partition `gsu_channel` is carried
through clock tree, routing, extraction and GDS, and one sign-off run of it
was made (run r05d, result OPEN and FAIL items in `signoff/pending`). The
top `gsu_top` is placed on the partition's views, and its clock tree is not
yet closed (runs r06), so the top has no routing, GDS or sign-off run. The RTL is frozen at commit d59f651: later RTL
changes need a reason from a report, a review or a failing test. Every open
item stands in `signoff/pending`, and `runs/index.rst` lists every run.

![Placed top, run r06a](runs/gsu_top_placed.png)

The routed partition of run r05d is in `runs/gsu_channel_routed.png`.

## Targets and results

The figures below were measured on the commits named. Slack is at SS with
5% derates and the specified uncertainty, with ideal clocks at placement and
propagated clocks from the clock tree on. SRAM timing rests on the kit's
typical-only views and is an estimate.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Gather throughput, 8-byte strided | 32 GB/s | 32.00 GB/s | bench workload | d59f651 |
| Scatter throughput, 8-byte strided | 32 GB/s | 32.00 GB/s | bench workload | d59f651 |
| Gather at 64-byte interleave | measured | 14.23 GB/s | bench interleave64 | d59f651 |
| Bench runs | all pass | 12 of 12 | `make test` | d59f651 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | CI | a962744 |
| Coverage, lines and branches | 90% | passes (signoff coverage, 3 of 3 items) | CI | a962744 |
| Partition instances | about 21,000 | 21,105 after scan (depth 26) | r02b | 3a96ec9 |
| Top own instances | about 16,000 (limit 32,000) | 54,104 | r03b | 5d4c973 |
| clk_core setup slack, partition | 0 | -23.4 ps at SS in sign-off, extracted (`rsp_ready` input) | r05d | 05fa664 |
| Hold slack, partition | 0 | -16.6 ps at FF in sign-off (gearbox scan links) | r05d | 05fa664 |
| Router violations, partition | 0 | 58 after six passes | r05d | 05fa664 |
| clk_core setup slack, top | 0 | -154.5 ps placed (index regfile read), tree not closed | r06a | 591db8b |
| Partition utilization | 58% | 64.0% final (`check_floorplan.py --stage final`) | r05d | 05fa664 |
| Top utilization | 52% | 48% placed (design area) | r06a | 591db8b |
| Outline | about 3:1 | 614.1 x 195.2 um, 3.15:1 | r03b | 5d4c973 |
| Channels between partitions | 12 um at most | 10.04 um | r03b | 5d4c973 |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r05, r06 | 05fa664 |
| Scan chains | 8 a level, 1,000 flops at most | 8, longest 1,221 (partition), 1,951 (top) | r05d, r06a | 05fa664 |
| Divider phase after reset and shift | one fixed phase | edge 5 for all five | `make fourstate-synth` | d59f651 |
| Control outputs after reset | known | known from the end of the core reset | `make fourstate-synth` | d59f651 |
| Insertion delay, skew, crossing skew | 600/700 ps, 100 ps, 80 ps | not measured on a routed top | | |
| Static IR drop | 3% per rail | not measured | | |

## Use

The tools are the installed ones: `signoff` (the project's sign-off
command, which the project needs and never changes), Verilator, Icarus,
Yosys, OpenROAD with OpenSTA, KLayout and, for `make model`, rumur from
Debian.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it): lock, design, bench, mutants and coverage, the partition flow to global placement, the floorplan check and the early sign-off runs of both levels |
| `make test` | Builds the testbench with Verilator and runs all twelve runs |
| `make model` | Runs the two Murphi ordering models (not in CI) |
| `make place-channel`, `make place-top` | Synthesis, scan swap, floorplan, pins, macros, grid and placement of each level |
| `make route-channel`, `make gds-channel`, `make abstract-channel` | The partition through clock tree, routing, fill and extraction, its GDS and its LEF and Liberty views (one corner a session) |
| `make route-top`, `make gds-top` | The same for the top, on the partition's views (`BLOCK_VIEWS_FROM=early` takes the partition's global-route views) |
| `make signoff` | Every level from RTL to GDS, `signoff run` of both levels, the own checks, the netlist simulations and the hand-off views; it fails at the end if any part failed |
| `make handoff` | GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each level in `build/handoff` |
| `make own-checks` | Own final checks: utilization by the specification's definition, SLVT share, channels, flat timing of the hierarchy at SS and FF with insertion delay, skew and crossing skew |
| `make fourstate`, `make fourstate-synth`, `make scan-flush` | Own netlist checks on the final (or synthesized) netlists: four-state reset and divider phase, scan flush |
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

- The top's clock tree is not closed. The stock tree builder balances the top
  to the partitions' 405 ps insertion and leaves the top's registers at about
  800 ps, with thousands of hold endpoints (r06). A trunk of the top's own to
  the four partition pins is the next step. The top is therefore not routed,
  and no GDS, extraction or sign-off run of the top exists.
- The partition is over its 58% utilization target, mainly through hold
  cells on every input (minimum input delay 0 against the mean register
  arrival) and on scan links between gated branches.
- The partition's sign-off run (r05d) leaves open items: setup -23.4 ps at SS
  and hold -16.6 ps at FF, an unbuffered `scan_en`, the dividers without a
  tree (design review D9), 58 router violations with one short, crossings,
  scan insertion and constant outputs not yet declared in its configuration.
- The top's own logic is about three times its planned size and above the
  sign-off bar of 48,000 cells.
- Eight chains a level cannot hold every scan flop within 1,000 flops.
- Detailed routing is capped at six passes, so a few router violations can
  remain.
- `make signoff` has not been run from a clean checkout; its parts were run
  one by one as the runs record.
