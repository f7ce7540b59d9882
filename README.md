# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** Run r19 rebuilt both levels from a
clean checkout of commit 8b22d3f with one `make -j2 signoff` (run record
r19): both levels to GDS in 2 hours 55 minutes, then both sign-off runs, the
own checks and the hand-off views in the same target. The partition
`gsu_channel` repeats run r18 exactly and ends SIGNOFF OPEN (21 checks
passed; open: slack, clocks, electrical, sdc, each in `signoff/pending`):
setup -31.6 ps at SS on configuration inputs through hold cells, shift-mode
hold -53 ps on `scan_in`, and the dividers clocked from the port without a
tree (design review D9). The top `gsu_top`, now with the steer crossbar
change, routed with no router violation after six passes, and its lvs and
drc checks pass. Its run ends `SIGNOFF OPEN gsu_top (not signed off): 22 passed; open: size, ir, slack, clocks, electrical, levels`. Setup after extraction is
-138 ps at SS (r18: -284 ps) on the link egress window; hold misses by
231 ps at SS on the vault read-data ports (design review D21) and by 130 ps
at FF on the link-to-core crossings, which the hold stage added after the
run repairs at global route (trial r19b); shift-mode hold misses by 181 ps
(D20); 514 pins miss the slew limit, most on the die-switch bus; and
port skew of 52.4 ps at TT and 60.5 ps at FF against 50 ps, IR drop (4.29 % VDD, 4.22 % VSS against 2.2 %) and the top's size stay open.
The RTL is frozen at commit d59f651: later RTL changes need a reason from a
report, a review or a failing test. One change since: the steer crossbar
takes a new lane group only into a group register that is empty at the
start of the cycle, with a third register to keep the full rate, because
1,207 of the 1,445 endpoints that missed setup after the tree in run r17
lay in the cone of its age register through the ready to address_gen
(run record r18a; routed in run r19). Every open item stands in
`signoff/pending`, and `runs/index.rst` lists every run.

![Routed top, run r19 (flow/scripts/picture.py)](runs/gsu_top_r19_routed.png)

The routed top of run r19 is above. That of run r18 is in `runs/gsu_top_r18_routed.png`, that of run r17 in `runs/gsu_top_r17_routed.png`, that of run r14, the layout of sign-off run r15, in `runs/gsu_top_r14_routed.png`, and that of run r13 in `runs/gsu_top_routed.png`.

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
| clk_core setup slack, top | 0 | -185.2 ps after the tree, -138.4 ps extracted after routing and in sign-off (link egress window); hold -69.8 ps in the flow's report, -230.6 ps at SS in sign-off (vault read-data ports) and -129.8 ps at FF (link-to-core crossings), -147.8 ps in flat timing | r19 | 8b22d3f |
| Router violations, top | 0 | 0 after six passes; sign-off drc and lvs pass | r19 | 8b22d3f |
| Partition utilization | 58% | 65.3% final (`check_floorplan.py --stage final`) | r08 | 05a3437 |
| Top utilization | 52% | 49.6% final (`check_floorplan.py --stage final`) | r19 | 8b22d3f |
| Outline | about 3:1 | 614.1 x 195.2 um, 3.15:1 | r03b | 5d4c973 |
| Channels between partitions | 12 um at most | 9.828 um final | r14 | a4a34da |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r05, r06 | 05fa664 |
| Scan chains | 8 a level, 1,000 flops at most | 8, longest 1,221 (partition), 2,008 (top) | r19 | 8b22d3f |
| Scan flush, final netlist | every chain | passes: partition 8 chains, top 40 chains (699 to 2,008 flops) | `make scan-flush`, r19 | 8b22d3f |
| Divider phase after reset and shift | one fixed phase | edge 6 for all five, final netlists | `make fourstate`, r19 | 8b22d3f |
| Control outputs after reset | known | known from the end of the core reset, final netlists | `make fourstate`, r19 | 8b22d3f |
| Insertion delay at partition flops | 600 ps | 750.3 ps at SS, 473.8 ps at FF in flat timing; clk_vault 953.7 ps at SS (540.3 ps at FF) against 700 ps | r19 | 8b22d3f |
| Skew, crossing skew | 100 ps, 80 ps | clk_core 575.5 ps (divider clear registers, D9), clk_vault 19.2 ps, clk_link 14.7 ps; crossings 134.8 to 263.7 ps at SS, 114.8 to 121.3 ps at FF | r19 | 8b22d3f |
| Partition IR drop, power | 3% per rail | sign-off ir passes, 8.0 mW | sign-off r08 | 71b5813 |
| Top IR drop | 3% per rail | 4.29 % VDD, 4.22 % VSS at the index buffer's register file (sign-off bar 2.2 %, the top's share) | sign-off r19 | 8b22d3f |
| Shift-mode slack, top | 0 | setup -44.2 ps at SS (`div_clear`); hold -169.5 ps at SS, 2,110 endpoints, -181.2 ps at FF; output hold -45.0 ps at FF on 1,085 vault command ports; flat timing hold -42.2 ps at SS, -86.2 ps at FF (D20) | sign-off r19 | 8b22d3f |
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

- The top's timing is open (r19). Setup misses by 138 ps at SS from the
  link egress offset register into its window; flat timing reads -325 ps
  on `req_addr` paths from the top into partition 3, which the partition's
  timing view does not show. Hold misses by 231 ps at SS in sign-off on the
  vault read-data ports, whose hold cells the partition cannot place yet
  (trial r19a overflowed global route along its vault edge, design review
  D21). The link-to-core crossings miss hold by 130 ps at FF; the hold
  stage after the tree, added after run r19, meets them at global route
  (trial r19b) and is not yet routed.
- The trunk balances the top's and the partitions' registers at SS only,
  so partition outputs into top registers miss hold at FF. The hold ECO on
  the routed database (`flow/scripts/eco.tcl`) is on in the partition
  since r18 and untried at the top, whose full detailed route after it
  takes about an hour and 27 GB.
- In flat timing (r19) insertion at the partition registers is 750.3 ps on
  clk_core and 953.7 ps on clk_vault at SS against 600 and 700 ps, clk_core
  skew is 575.5 ps and crossing skew 134.8 to 263.7 ps against 80 ps; the
  sign-off's clocks item reads port skew 52.4 ps at TT and 60.5 ps at FF
  against 50 ps, and 6 clock pins at 65 ps of slew at TT.
- 514 pins miss the slew limit at SS in the top (r19; r18: 404), most on
  the die-switch bus, whose stretches the global router still moves off M6
  in part (design review D18). The top's static IR drop is 4.29 % on VDD and 4.22 % on VSS against
  2.2 % (r19), at the index buffer's register file.
- In shift mode the top misses hold by 170 ps at SS and 181 ps at FF (r19)
  between link and core registers: the `scan_clk` pad meets the
  core tree's mean, while its registers spread about 260 ps (design review
  D20).
- The partition is over its 58% utilization target (65.8% with the ECO's
  cells), mainly through hold cells on every input and on scan links.
- The partition's sign-off run (r19, as r18) leaves setup -31.6 ps at SS on
  configuration inputs through hold cells, shift-mode hold -53 ps on the
  scan inputs, and the dividers clocked from the port without a tree
  (design review D9), which also fails the port budget check of
  `div_clear` and `clk_vault_out`.
- The top's own logic is above the sign-off bar of 48,000 cells (55,368 in
  r19 with the crossbar's third group register).
- Eight chains a level cannot hold every scan flop within 1,000 flops.
- `make -j2 signoff` from a clean checkout (run r19) ran from RTL to both
  sign-off verdicts, the own checks and the hand-off views in one target,
  in 5 hours 23 minutes, and both levels end SIGNOFF OPEN. The clone's
  `signoff/pending` was taken from the next commit once the top had routed
  clean, because the routing and lvs rows written for run r18's markers
  would have failed on a clean route (run record r19). The target exits
  with status 1, since flat timing fails 20 of its 43 checks.
