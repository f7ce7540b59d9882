# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** Run r20 rebuilt both levels from a
clean checkout of commit 14227d7 with one `make -j2 signoff` (run record
r20), with the top's hold stage after the tree: both levels to GDS in
3 hours 21 minutes, then both sign-off runs, the own checks and the
hand-off views in the same target. The partition `gsu_channel` repeats run
r19 exactly and ends SIGNOFF OPEN (21 checks passed; open: slack, clocks,
electrical, sdc, each in `signoff/pending`): setup -31.6 ps at SS on
configuration inputs through hold cells, shift-mode hold -53 ps on
`scan_in`, and the dividers clocked from the port without a tree (design
review D9). The top `gsu_top` routed with no router violation after six
passes. Its run ends `SIGNOFF OPEN gsu_top (not signed off): 22 passed; open: size, ir, slack, clocks, electrical, levels`, and routing, lvs and drc pass.
Setup after extraction is -138 ps at SS on the link egress window; hold
misses by 231 ps at SS on the vault read-data ports (design review D21)
and by 45 ps at SS and 78 ps at FF on the link-to-core crossings (r19:
148 and 130 ps in flat timing); shift-mode hold misses by 103 ps at FF
(r19: 181 ps, D20); 440 pins miss the slew limit, most on the die-switch
bus; port skew of 57.6 to 71.2 ps against 50 ps on the die-switch
registers, IR drop (4.29 % VDD, 4.22 % VSS against 2.2 %) and the top's
size stay open.

Two flow changes landed after run r20 had started, and neither has been
routed yet. The top now forwards each vault clock at the partition
registers' arrival, and at global route vault hold stands at +70 ps or
more at SS and +26 ps or more at FF on both sides of the interface (trial
r20a, design review D21). The partition's tree stage now drives the vault
clock loop from the divider itself and feeds the vault tree without the
tree builder's buffer chains, which takes partition 0's crossing skew at
global route from 260 to 70 ps at SS and from 120 to 37 ps at FF (trial
r20c, D9). The two together (trial r20d) meet vault hold at global route,
and leave a setup miss of 183 ps at SS on `div_clear` behind a hold cell,
which flat timing of run r20 shows as well (-217 ps).
The RTL is frozen at commit d59f651: later RTL changes need a reason from a
report, a review or a failing test. One change since: the steer crossbar
takes a new lane group only into a group register that is empty at the
start of the cycle, with a third register to keep the full rate, because
1,207 of the 1,445 endpoints that missed setup after the tree in run r17
lay in the cone of its age register through the ready to address_gen
(run record r18a; routed in run r19). Every open item stands in
`signoff/pending`, and `runs/index.rst` lists every run.

![Routed top, run r20 (flow/scripts/picture.py)](runs/gsu_top_r20_routed.png)

The routed top of run r20 is above. That of run r19 is in `runs/gsu_top_r19_routed.png`, that of run r18 in `runs/gsu_top_r18_routed.png`, that of run r17 in `runs/gsu_top_r17_routed.png`, that of run r14, the layout of sign-off run r15, in `runs/gsu_top_r14_routed.png`, and that of run r13 in `runs/gsu_top_routed.png`.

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
| Top own instances | 56,000 planned at RTL freeze (limit 112,000; first plan 16,000) | 55,389 after synthesis; 56,960 over the units synthesized alone | r20, probe r21u | 14227d7 |
| Setup slack, partition | 0 | -57.6 ps at SS in sign-off, extracted (clk_core to clk_vault crossing with hold cells) | r08 | 05a3437 |
| Hold slack, partition | 0 | -26.7 ps at FF in sign-off (gearbox stage links), the same rebuilt in r17; met at every corner with the routed-database ECO, setup then -31.6 ps (trial r17g) | r08, r17g | 05a3437, 83a2151 |
| Router violations, partition | 0 | 0; sign-off DRC, LVS and routing pass | r08 | 05a3437 |
| clk_core setup slack, top | 0 | -185.2 ps after the tree, -138.2 ps extracted after routing and in sign-off (link egress window); hold -56.4 ps in the flow's report, -230.5 ps at SS and -128.7 ps at FF in sign-off (vault read-data ports), link-to-core crossings -45.3 ps at SS and -78.1 ps at FF; flat timing setup -252.5 ps, hold -66.0 ps at SS | r20 | 14227d7 |
| Router violations, top | 0 | 0 after six passes; sign-off drc and lvs pass | r20 | 14227d7 |
| Vault port hold, top | 0 | read data +70.0 ps at SS, +26.3 ps at FF; command and write data +63.9 ps at SS, +29.9 ps at FF, with forwarded vault clocks at global route (own probe; r20 sign-off: -230.5 ps at SS) | r20a | b395bb2 |
| Partition utilization | 58% | 65.3% final (`check_floorplan.py --stage final`) | r08 | 05a3437 |
| Top utilization | 52% | 49.7% final (`check_floorplan.py --stage final`) | r20 | 14227d7 |
| Outline | about 3:1 | 614.1 x 195.2 um, 3.15:1 | r03b | 5d4c973 |
| Channels between partitions | 12 um at most | 9.828 um final | r14 | a4a34da |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r05, r06 | 05fa664 |
| Scan chains | 8 a level, 1,000 flops at most | 8, longest 1,221 (partition), 2,008 (top) | r20 | 14227d7 |
| Scan flush, final netlist | every chain | passes: partition 8 chains, top 40 chains (699 to 2,008 flops) | `make scan-flush`, r20 | 14227d7 |
| Divider phase after reset and shift | one fixed phase | edge 6 for all five, final netlists | `make fourstate`, r20 | 14227d7 |
| Control outputs after reset | known | known from the end of the core reset, final netlists | `make fourstate`, r20 | 14227d7 |
| Insertion delay at partition flops | 600 ps | 751.7 ps at SS, 475.1 ps at FF in flat timing; clk_vault 970.3 ps at SS (549.2 ps at FF) against 700 ps; clk_vault 735.9 ps at SS in trial r20c at global route | r20, r20c | 14227d7 |
| Skew, crossing skew | 100 ps, 80 ps | clk_core 559.5 ps (divider clear registers, D9), clk_vault 19.2 ps, clk_link 31.2 ps; crossings 134.4 to 278.9 ps at SS, 116.6 to 123.9 ps at FF; partition 0 in trial r20c at global route 70.4 ps at SS, 36.6 ps at FF (own probe) | r20, r20c | 14227d7 |
| Partition IR drop, power | 3% per rail | sign-off ir passes, 8.0 mW | sign-off r08 | 71b5813 |
| Top IR drop | 3% per rail | 4.29 % VDD, 4.22 % VSS at the index buffer's register file (sign-off bar 2.2 %, the top's share); 2.06 % and 2.07 % with the trial grid of r20b on r19's layout | sign-off r20, r20b | 14227d7 |
| Shift-mode slack, top | 0 | setup -116.9 ps at SS (`div_clear`); hold -63.3 ps at SS, 873 endpoints, -103.3 ps at FF; output hold -41.8 ps at FF on 574 vault command ports; flat timing setup -217.2 ps, hold -77.2 ps at SS, -109.9 ps at FF (D20) | sign-off r20 | 14227d7 |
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

- The top's timing is open (r20). Setup misses by 138 ps at SS from the
  link egress offset register into its window; flat timing reads -253 ps
  on `req_addr` paths from the top into partition 3, which the partition's
  timing view does not show, and -217 ps on `div_clear` into the
  partitions' port-clocked clear registers behind a hold cell. Hold misses
  by 231 ps at SS in sign-off on the vault read-data ports (design review
  D21); the forwarded vault clocks landed after the run meet it at global
  route (trials r20a and r20d) and are not yet routed. The link-to-core
  crossings still miss hold by 45 ps at SS and 78 ps at FF after the hold
  stage (r19: 148 and 130 ps in flat timing).
- The trunk balances the top's and the partitions' registers at SS only,
  so partition outputs into top registers miss hold at FF. The hold ECO on
  the routed database (`flow/scripts/eco.tcl`) is on in the partition
  since r18 and untried at the top, whose full detailed route after it
  takes about an hour and 28 GB.
- In flat timing (r20) insertion at the partition registers is 751.7 ps on
  clk_core and 970.3 ps on clk_vault at SS against 600 and 700 ps, clk_core
  skew is 559.5 ps and crossing skew 134.4 to 278.9 ps against 80 ps. The
  partition's new vault clock path (trial r20c, landed, not yet routed)
  brings partition 0's crossing skew at global route to 70.4 ps at SS and
  its clk_vault insertion to 735.9 ps. The sign-off's clocks item reads
  port skew of 57.6, 67.8 and 71.2 ps at SS, TT and FF against 50 ps on
  the die-switch registers; clock pin slew is met.
- 440 pins miss the slew limit at SS in the top (r20; r19: 514), most on
  the die-switch bus, whose stretches the global router still moves off M6
  in part (design review D18), and one pin exceeds its capacitance limit
  by 0.4 fF. The top's static IR drop is 4.29 % on VDD and 4.22 % on VSS
  against 2.2 % (r20, as r19), at the index buffer's register file. Wider
  M6 and M7 straps with M5 straps over each SRAM read 2.07 % on r19's
  layout (trial r20b, not landed, not yet placed or routed).
- In shift mode the top misses hold by 63 ps at SS and 103 ps at FF (r20;
  r19: 170 and 181 ps), most on the link-to-core crossings and on the
  index return registers behind partition 1: the `scan_clk` pad meets the
  core tree's mean, while its registers spread about 260 ps (design review
  D20).
- The partition is over its 58% utilization target (65.8% with the ECO's
  cells), mainly through hold cells on every input and on scan links.
- The partition's sign-off run (r20, as r19) leaves setup -31.6 ps at SS on
  configuration inputs through hold cells, shift-mode hold -53 ps on the
  scan inputs, and the dividers clocked from the port without a tree
  (design review D9), which also fails the port budget check of
  `div_clear` and `clk_vault_out`.
- The top's own logic is above the sign-off bar of 48,000 cells (55,368
  in runs r19 and r20, with the crossbar's third group register).
- Eight chains a level cannot hold every scan flop within 1,000 flops.
- `make -j2 signoff` from a clean checkout (run r20) ran from RTL to both
  sign-off verdicts, the own checks and the hand-off views in one target,
  in 5 hours 55 minutes, and both levels end SIGNOFF OPEN. The target exits with
  status 1, since flat timing fails 20 of its 43 checks.
