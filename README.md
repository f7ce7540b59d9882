# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** Run r18 rebuilt both levels from a
clean checkout of commit 9df0b8f with one `make -j2 signoff` (run record
r18): both levels to GDS in 3 hours 1 minute, then both sign-off runs, the
own checks and the hand-off views in the same target, 5 hours 37 minutes
in all. The partition
`gsu_channel`, now with its hold and slew ECO on the routed database, ends
SIGNOFF OPEN (21 checks passed; open: slack, clocks, electrical, sdc, each
in `signoff/pending`): setup -31.6 ps at SS on configuration inputs
through hold cells, functional hold and the slew limit met, shift-mode
hold -53 ps on `scan_in`, and the dividers clocked from the port without a
tree (design review D9). The top `gsu_top` routed with six router
violations left after its capped passes on twelve threads, two of them
shorts, so its lvs check fails; its other misses are setup -284 ps at SS
(index-buffer clock-gate enables behind the steer crossbar), hold -231 ps
at SS on the vault read-data ports (partition views against the top's port
budget; flat timing reads -119 ps), shift-mode hold -181 ps at SS, 404 slew
pins on the die-switch bus and elsewhere, port skew, IR drop and its size,
and its run ends `SIGNOFF FAIL gsu_top (not signed off): 20 passed; failed:
routing, lvs; open: size, ir, slack, clocks, electrical, levels`.
The top's router cap is now twelve passes. The steer crossbar change that
followed run r18 takes the top's setup at global route from -338 to
-273 ps and its TNS to a tenth (trial r18a); the next run routes it.
The RTL is frozen at commit d59f651: later RTL changes need a reason from a
report, a review or a failing test. One change since: the steer crossbar
takes a new lane group only into a group register that is empty at the
start of the cycle, with a third register to keep the full rate, because
1,207 of the 1,445 endpoints that missed setup after the tree in run r17
lay in the cone of its age register through the ready to address_gen
(run record r18a: tree-stage setup -136.3 ps against -333.8 ps). Every open item stands in
`signoff/pending`, and `runs/index.rst` lists every run.

![Routed top, run r18 (flow/scripts/picture.py)](runs/gsu_top_r18_routed.png)

The routed top of run r18 is above. That of run r17 is in `runs/gsu_top_r17_routed.png`, that of run r14, the layout of sign-off run r15, in `runs/gsu_top_r14_routed.png`, and that of run r13 in `runs/gsu_top_routed.png`.

The placed top of run r13 is in `runs/gsu_top_placed.png`.

The routed partition of run r08 is in `runs/gsu_channel_routed.png`.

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
| Bench runs | all pass | 12 of 12, and 2 of 2 of the partition testbench | `make test` | a5dfab9 |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run signoff/gsu_top.toml --only bench,mutants` | a5dfab9 |
| Mutants, partition | 85% | 29 of 30 (97%), 18 of 20 | `signoff run signoff/gsu_channel.toml --only bench,mutants` | a5dfab9 |
| Coverage, lines and branches | 90% | passes (signoff coverage, 3 of 3 items) | CI | a962744 |
| Partition instances | about 21,000 | 21,105 after scan (depth 26) | r02b | 3a96ec9 |
| Top own instances | about 16,000 (limit 32,000) | 54,104 | r03b | 5d4c973 |
| Setup slack, partition | 0 | -57.6 ps at SS in sign-off, extracted (clk_core to clk_vault crossing with hold cells) | r08 | 05a3437 |
| Hold slack, partition | 0 | -26.7 ps at FF in sign-off (gearbox stage links), the same rebuilt in r17; met at every corner with the routed-database ECO, setup then -31.6 ps (trial r17g) | r08, r17g | 05a3437, 83a2151 |
| Router violations, partition | 0 | 0; sign-off DRC, LVS and routing pass | r08 | 05a3437 |
| clk_core setup slack, top | 0 | -333.8 ps after the tree, -301.7 ps extracted after routing, the same in sign-off (clock-gate enables of the index buffer behind the steer crossbar); hold -37.8 ps at FF in the flow's report, -229.9 ps at SS in sign-off (vault read-data ports), -120.8 ps in flat timing | r17 | 83a2151 |
| Router violations, top | 0 | 0; sign-off drc, lvs, placement and macros pass (routing: r14) | r17 | 83a2151 |
| Partition utilization | 58% | 65.3% final (`check_floorplan.py --stage final`) | r08 | 05a3437 |
| Top utilization | 52% | 49.4% final (`check_floorplan.py --stage final`) | r14 | a4a34da |
| Outline | about 3:1 | 614.1 x 195.2 um, 3.15:1 | r03b | 5d4c973 |
| Channels between partitions | 12 um at most | 9.828 um final | r14 | a4a34da |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r05, r06 | 05fa664 |
| Scan chains | 8 a level, 1,000 flops at most | 8, longest 1,221 (partition), 1,951 (top) | r08, r06a | 05a3437 |
| Scan flush, final netlist | every chain | passes: partition 8 chains, top 40 chains (699 to 1,951 flops) | `make scan-flush`, r17 | 83a2151 |
| Divider phase after reset and shift | one fixed phase | edge 6 for all five, final netlists | `make fourstate`, r17 | 83a2151 |
| Control outputs after reset | known | known from the end of the core reset, final netlists | `make fourstate`, r17 | 83a2151 |
| Insertion delay at partition flops | 600 ps | 728.0 ps at SS, 447.0 ps at FF in flat timing; clk_vault 938.5 ps at SS against 700 ps | r17 | 83a2151 |
| Skew, crossing skew | 100 ps, 80 ps | clk_core 537.1 ps (divider clear registers, D9), clk_vault 18.1 ps, clk_link 26.3 ps; crossings 132.1 to 275.9 ps at SS, 98.3 to 122.7 ps at FF | r17 | 83a2151 |
| Partition IR drop, power | 3% per rail | sign-off ir passes, 8.0 mW | sign-off r08 | 71b5813 |
| Top IR drop | 3% per rail | 4.21 % VDD, 4.14 % VSS at the index buffer's register file (sign-off bar 2.2 %, the top's share) | sign-off r15 | 9796c0c |
| Shift-mode slack, top | 0 | setup -90.1 ps at SS (`div_clear`); hold -186.4 ps at SS, 1,542 endpoints (r15: -450.8 ps), output hold met at SS and -18.8 ps at FF; flat timing hold -82.9 ps at SS (D20) | sign-off r17 | 83a2151 |
| Shift-mode hold at global route, top | 0 | -172.3 ps, 2,058 endpoints, with `scan_clk` padded at the link mux (r14: -504.9 ps, 2,553), own probe on placement parasitics | r16 | 27da196 |

## Use

The tools are the installed ones: `signoff` (the project's sign-off
command, which the project needs and never changes), Verilator, Icarus,
Yosys, OpenROAD with OpenSTA, KLayout and, for `make model`, rumur from
Debian.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it): lock, design, bench, mutants and coverage, the partition flow to global placement, the floorplan check and the early sign-off runs of both levels |
| `make test` | Builds both testbenches with Verilator and runs the twelve runs of the top and the two of the partition |
| `make model` | Runs the two Murphi ordering models (not in CI) |
| `make place-channel`, `make place-top` | Synthesis, scan swap, floorplan, pins, macros, grid and placement of each level |
| `make route-channel`, `make gds-channel`, `make abstract-channel` | The partition through clock tree, routing, fill and extraction, its GDS and its LEF and Liberty views (one corner a session) |
| `make route-top`, `make gds-top` | The same for the top, on the partition's views (`BLOCK_VIEWS_FROM=early` takes the partition's global-route views) |
| `make -j2 signoff` | Every level from RTL to GDS, `signoff run` of both levels (`signoff-gsu_channel`, `signoff-gsu_top`; with `-j2` the partition's run goes on beside the top's flow), the own checks, the netlist simulations and the hand-off views (`signoff-own`, beside the top's run); it fails at the end if any part failed |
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
| `scripts/` | Own checks: floorplan, netlist simulations; the partition's timing views for both modes (`merge_views.py`) |
| `doc/` | Specification, interface, chapters by unit, flow, verification, review, integration |
| `runs/` | Run records and the layout picture |

## Open items

The main ones are listed below. `signoff/pending` holds every row.

- The top's detailed route of run r18, on twelve threads, left two shorts
  and four spacing markers after its six capped passes, so sign-off's lvs
  check fails; run r17 on eight threads had none after five. The cap is
  now twelve passes, untried.
- The top's timing is open (r18). Setup misses by 284 ps at SS on
  clock-gate enables of the index buffer behind the steer crossbar's age
  register; the crossbar change after r18 removes that cone (trial r18a,
  -273 ps at global route), and the die-switch bus then leads. Hold misses
  by 231 ps at SS in sign-off on the vault read-data ports, which are wired
  straight to partition pins and left to the partition's own hold repair.
- The trunk balances the top's and the partitions' registers at SS only,
  so partition outputs into top registers miss hold at FF. The hold ECO on
  the routed database (`flow/scripts/eco.tcl`) is on in the partition
  since r18 and untried at the top, whose full detailed route after it
  takes about an hour and 27 GB.
- In flat timing (r18) insertion at the partition registers is 741.5 ps on
  clk_core and 945.0 ps on clk_vault at SS against 600 and 700 ps, clk_core
  skew is 569.8 ps and crossing skew 134.9 to 277.0 ps against 80 ps.
- 404 pins miss the slew limit at SS in the top (r18), most on the
  die-switch bus, whose stretches the global router still moves off M6 in
  part (design review D18). The top's static IR drop is 4.25 % against
  2.2 % (r18), at the index buffer's register file.
- In shift mode the top misses hold by 181 ps at SS (r18) in both
  directions between link and core registers: the `scan_clk` pad meets the
  core tree's mean, while its registers spread about 260 ps (design review
  D20).
- The partition is over its 58% utilization target (65.8% with the ECO's
  cells), mainly through hold cells on every input and on scan links.
- The partition's sign-off run (r18) leaves setup -31.6 ps at SS on
  configuration inputs through hold cells, shift-mode hold -53 ps on the
  scan inputs, and the dividers clocked from the port without a tree
  (design review D9), which also fails the port budget check of
  `div_clear` and `clk_vault_out`.
- The top's own logic is above the sign-off bar of 48,000 cells (54,430 in
  r18, about 940 more with the crossbar's third group register).
- Eight chains a level cannot hold every scan flop within 1,000 flops.
- `make -j2 signoff` from a clean checkout (run r18) ran from RTL to both
  sign-off verdicts, the own checks and the hand-off views in one target,
  in 5 hours 37 minutes; the top's verdict is FAIL on the router's
  markers (routing and lvs, now pending rows), not OPEN.
