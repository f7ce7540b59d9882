# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** The last layout of the top that
finished is run r26: both levels from a clean checkout of commit 81f32c3,
the top's ECO route at commit f90b3a2 and the final stage of both levels at
commit be7610a (run record r26). The top's sign-off of r26 did not reach a
verdict: size, design, structure, bench, equivalence, coverage, gate-level
simulation, rtl, mutants, placement, grid, crossings, drc, lvs, parasitics
and corners pass; slack is open at setup -6.7 ps at SS, hold -12.7 ps at FF
on the die-switch inputs and shift-mode hold up to -26.7 ps at FF, and
electrical on 56 slew pins at SS; clocks, sdc, constraints, exceptions,
routing, power, IR drop and levels had not reported. The own checks on
r26's final netlists find the partition's vault divider high bit on a scan
chain, which breaks the divider phase after a shift (below), and flat
timing misses insertion, skew and crossing skew.

The runs after r26 did not finish a top: runs r27 to r30 were stopped or
ended with their sessions before the top's final stage, and their build
folders were lost (run records r27, r28 and r30). Run r31 lays out both
levels again from a clean checkout of commit b4da6bf, whose design and
flow are r30's: the divider's high bit named `noscan_count[1]_reg` and
kept off the chains (commit 4407988), the `clk_vault` latency measured on
r28's top and the die-switch trunk repeaters of commit 9fc2c9b. Its
partition's sign-off ends SIGNOFF OPEN on setup -5.2 ps at SS on two
request inputs and port skew 56.0 ps on 42 port registers, hold met at
every corner in both modes. Its top reached detailed routing and was
stopped with this landing's session, so it did not finish in this
session; its build folder holds the databases up to the top's global
route (run record r31). On r31's placed netlists the four-state run 4
fails (below). The partition's figures below are r31's and the top's
r26's.

The clock structure has one scan clock mux at the top's `clk_core` root,
ahead of the trunk, so every register of both levels takes the same tree
in both modes (design review P1). The partition has no `scan_clk` port:
its vault clock takes the root-buffered pin through a delay cell ahead of
`clk_vault_out` in shift mode. `div_clear` reaches each divider through a
port register on the balanced tree and a clear register behind one root
buffer (P2), and the synchronizers and the `div_clear` source run on the
muxed root (R14). The trees are padded from measured arrivals, with the
trunk, the top's tree and the divider path in LVT (trial r21c). The chains
are 10 a partition and 16 at the top on scan ports `[55:0]`, ordered by
clock leaf after the tree (trial r21s). The link egress merge pick selects
among values formed in advance (trial r21e), and the top's lane address
adders are mapped by delay in synthesis (probe r21i: the top's tree stage
of r23 reads -37.9 ps at SS against -242.9 ps at global route in trial
r21c). Since r23 the partition's outline is 147.312 x 72.09 um and the
top's 639.9 x 193.59 um (trial r21o), and with the scan order and the late
response registers the partition stands at 55 % at global route against
its 58 % goal (trial r23m; r23 ended at 66.5 %). The RTL changes up to
r23 were reviewed before they landed (design review, rows V1 to V10 and E1
to E4).

Five faults found by running the unit against its documents from its ports
are mended at their cause (design review, rows F1 to F5). A vault divider
finishes its 2000 ps high phase before it stops, and every divider enters
its clear only once the ports of its own domain are quiet, so the link and
vault domains take their reset on their own edges from power-up as well. A
link reset keeps the whole packets that wait in `link_ingress`, marked as
received before the reset. Hold is repaired after the tree and on the
routed layout once for each corner, with that corner alone loaded and its
own clock latencies (trial r24a), and `clk_link_out` leaves through a port
buffer padded to the link registers' mean arrival, from which the link
port budgets now count. The tree stage names the link tree's root net
`clk_link_out_root` when the port moves to that buffer (commit a95f423);
r26's layout predates it, and its finish stage renamed the net instead
(commit be7610a). The tests of the three RTL faults (`channel
divider`, `reset_link`, `powerup`) failed on the RTL before the mends and
pass after them. These mends were not reviewed separately.

![Routed top of run r26, die-switch bus and clock trunk (flow/scripts/picture.py)](runs/gsu_top_r26_routed.png)

The routed top of run r26 is above, in the outline of 639.9 x 193.59 um,
with the die-switch bus, its cells and the clock trunk marked. The placed
top of run r24's second pass, with its cells coloured by unit, is in
`runs/gsu_top_r24_placed.png`.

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
| Bench runs | all pass | 12 of 12 with two scan rounds and a free-running scan_clk each, 3 of 3 of the partition testbench and the power-up bench | `make test` | 9a71a86 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor: the vault hold after scan exit, listed in the verification chapter) | `signoff run signoff/gsu_top.toml --only bench,mutants` | 8f91f94 |
| Mutants, partition | 85% | 29 of 30 (97%), 18 of 20 (sign-off mutants) | r31 sign-off | b4da6bf |
| Coverage, lines and branches | 90% | passes (signoff coverage, 3 of 3 items) | CI | a962744 |
| Partition instances | about 21,000 | 21,352 after synthesis, 5,681 um2 of cells final | r31 | b4da6bf |
| Top own instances | 56,000 planned at RTL freeze (limit 112,000; first plan 16,000) | 55,531 after synthesis, sign-off size passes (r20: 55,389; 56,960 over the units synthesized alone, probe r21u) | `signoff run --only size` | 6723b69 |
| Setup slack, partition | 0 | **miss**: -5.2 ps at SS in sign-off, 2 endpoints (TNS -8.5 ps), from `req_data[30]` into its request register; met at TT (+106.6 ps) and FF (+160.9 ps) | r31 | b4da6bf |
| Hold slack, partition | 0 | met in sign-off at SS, TT and FF in both modes (+2.6 ps at FF), with hold repaired at each corner alone | r31 | b4da6bf |
| Router violations, partition | 0 | 0 after the ECO's route; sign-off drc, lvs and routing pass | r31 | b4da6bf |
| Setup and hold slack, top | 0 | **miss**: setup -6.7 ps at SS in sign-off, 24 endpoints (index register file through the lane address adders); hold -12.7 ps at FF on 64 die-switch inputs; shift-mode hold -11.2 ps at SS, -10.9 ps at TT, -26.7 ps at FF (615 endpoints, vault read data into the partition pins); the own flat timing of the same final netlists read hold -32.6 ps at FF, TNS -3.66 ns, whose paths were not kept and whose cause is not established (signoff/pending); every other setup, hold and output budget met, the link ports against `clk_link_out` included (r20, the older structure: setup -138.2 ps, hold -230.5 ps at SS) | r26 sign-off | 81f32c3, be7610a |
| Router violations, top | 0 | 3 M3 spacing violations to a VSS strap left by the ECO's router after twelve passes; sign-off drc, lvs and routing pass | r26 | f90b3a2 |
| Vault port hold, top | 0 | read data +70.0 ps at SS, +26.3 ps at FF; command and write data +63.9 ps at SS, +29.9 ps at FF, with forwarded vault clocks at global route (own probe; r20 sign-off: -230.5 ps at SS) | r20a | b395bb2 |
| Partition utilization | 58% | 54.7% final in 147.312 x 72.09 um (sign-off cell and core area, 5,681 of 10,384 um2) | r31 | b4da6bf |
| Top utilization | 52% | 51.7% final (`check_floorplan.py --stage final`) | r26 | 81f32c3 |
| Outline | about 3:1 | 639.9 x 193.59 um, 3.31:1, within the die goal of 123,900 um2 (derived, trial r21o; r23 ran in 614.1 x 195.2 um) | r21o | d249b2f |
| Channels between partitions | 12 um at most | 9.828 um final | r14 | a4a34da |
| Routing layers | M5 partition, M7 top | M5, M7 (settings and pins) | check_floorplan | 3a96ec9 |
| SLVT share | 25% at most | 0% (not loaded) | r05, r06 | 05fa664 |
| Scan chains | 10 a partition and 16 at the top, 1,000 flops at most | 10, longest 950 (partition); 16, longest 942 (top), placed | r21n, r21a | 6723b69 |
| Scan flush, final netlist | every chain | passes on the final netlists: partition 10 chains, unit 56 chains (699 to 950 flops), each with its expected length and inversion | `make scan-flush`, r26 | be7610a |
| Divider phase after reset and shift | one fixed phase | edge 7 after power-up and in-operation resets and after shift with clk_core running and stopped in runs 1 to 7 on the synthesized netlists and on run r28's placed netlists of both levels, with the high bit off the chains; **miss** on run r31's placed netlists in run 4 (random start): vault 0's divider count unknown from the start, so its clock does not rise after the power-up reset, the shift with clk_core stopped and the reset in operation, and rises once after the shift with clk_core running (runs 1 to 3 and 5 to 7 pass there); **miss** on r26's final netlists: the vault divider's high bit is a scan flop there (signoff/pending), so after a shift with clk_core running one to four vault clocks of each run rise first on edge 1, and div_clear in shift does not hold it clear; **miss**: from an all-X start (run 8) the vault clocks stay unknown in every release on the synthesized netlists and the link clock until the first shift (signoff/pending) | `make fourstate-synth`, `make fourstate-placed` (r28, r31), `make fourstate` (r26) | 81f32c3, 13db046, b4da6bf, be7610a |
| Control outputs after reset | known | known from the end of the core reset in runs 1 to 7 on the synthesized netlists and on run r28's placed netlists; **miss** on run r31's placed netlists: vault 0's clock and command ports unknown from the start of run 4 (the divider count unknown); **miss** on r26's final netlists: vault 1's clock and command ports unknown after the start of run 3 (the scanned divider bit); **miss**: from an all-X start (run 8) clk_vaultN_out and the vault command ports stay unknown after every reset on the synthesized netlists, and clk_link_out, link_req_ready and link_rsp_valid after the power-up reset (signoff/pending) | `make fourstate-synth`, `make fourstate-placed` (r28, r31), `make fourstate` (r26) | 81f32c3, 13db046, b4da6bf, be7610a |
| Insertion delay at partition flops | 600 ps | **miss**: 706.7 ps at SS at the partition's `done` flags in the own flat timing (443.7 ps at FF); clk_vault 690.7 ps at SS against 700 ps | `make own-checks`, r26 | be7610a |
| Skew, crossing skew | 100 ps, 80 ps | **miss** in the own flat timing at SS: clk_core 426.0 ps (the scanned divider bit counted as a register), clk_link 157.2 ps, clk_vault 9.0 to 9.3 ps; crossings clk_core to clk_link 173.3 ps and clk_core to each clk_vault 340.3 to 341.4 ps (at FF 136.0 and 188.5 to 189.1 ps) | `make own-checks`, r26 | be7610a |
| Port register skew, partition | 50 ps | **miss**: 56.0 ps at SS in sign-off, 42 of 630 port registers over, the return buffer's `done` flags the latest; met at TT (37.3 ps) and FF (27.1 ps) | r31 | b4da6bf |
| Partition IR drop, power | 3% per rail | sign-off ir passes (0.25 % on VSS, 0.23 % on VDD), 9.11 mW at TT on the workload test | r31 | b4da6bf |
| Top IR drop | 3% per rail | 4.29 % VDD, 4.22 % VSS at the index buffer's register file (sign-off bar 2.2 %, the top's share); 1.89 % on each rail with the grid by region rebuilt on r20's layout | sign-off r20, trial r21g | 14227d7, 14f45e4 |
| Shift-mode slack, top | 0 | **miss**: setup met; hold -11.2 ps at SS (39 endpoints), -10.9 ps at TT and -26.7 ps at FF (615 endpoints) in sign-off | r26 sign-off | be7610a |
| Shift-mode hold at global route, top | 0 | -172.3 ps, 2,058 endpoints, with `scan_clk` padded at the link mux (r14: -504.9 ps, 2,553), own probe on placement parasitics | r16 | 27da196 |

## Use

The tools are the installed ones: `signoff` (the project's sign-off
command, which the project needs and never changes), Verilator, Icarus,
Yosys, OpenROAD with OpenSTA, KLayout and, for `make model`, rumur from
Debian.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it): lock, design, bench, mutants and coverage, the partition flow to global placement, the floorplan check and the early sign-off runs of both levels |
| `make test` | Builds the testbenches with Verilator and runs the twelve runs of the top, the three of the partition and the power-up bench |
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
| `scripts/` | Own checks: floorplan, netlist simulations, flat timing; the partition's timing views for both modes (`merge_views.py`), its vault clock latency (`vault_latency.py`) and input budgets (`input_budgets.py`) |
| `doc/` | Specification, interface, chapters by unit, flow, verification, review, integration |
| `runs/` | Run records and the layout picture |

## Open items

The main ones are listed below. `signoff/pending` holds every row.

- Neither level is signed off. Run r26's top sign-off did not reach a
  verdict, runs r27 to r30 did not finish a top, and run r31's top was
  stopped in its detailed route with this landing's session; a whole run of both
  levels with sign-off takes longer than one working session: in r30 the
  partition took 1 h 41 min and the top about 2 h from placement to global
  route, and in r26 the top's detailed route took 1 h 11 min and its ECO
  route 1 h 38 min, ahead of the finish stage and both sign-offs.
- The top's fast hold stage leaves the die-switch inputs short of hold at
  FF: 34.2 ps in r28 and 24.0 ps in r29, where the repair stops at its FF
  setup guard (RSZ-0064); r26's sign-off read -12.7 ps. At FF the west
  stage takes its clock about 105 ps after the mean arrival from which the
  inputs count: the trunk's wires to the west column take 160 ps there,
  which does not shrink with the cells, and the column is padded at SS
  (run record r28, section 2.3). Commit 9fc2c9b adds repeaters on both
  die-switch branches; trial t28 took the west stage to 69.6 ps after the
  mean and the miss after the fast stage to 6.8 ps. With them the fast
  stage left -15.1 ps at FF in r30 and -5.2 ps in r31 (the west stage
  clocked 70.9 ps after the inputs' launch); no layout with them has been
  routed.
- The own flat timing of r26's final netlists read hold -32.6 ps at FF
  (TNS -3.66 ns) against sign-off's -12.7 ps; its paths were not kept.
  The partition's `clk_vault` latency was r20's, 19 to 21 ps later at FF
  than the path measures now; r29 to r31 run on the new figures.
- Partition setup and port skew at SS: r31's partition misses setup by
  5.2 ps on two request inputs and port skew by 6.0 ps (42 port registers
  over), the return buffer's `done` flags the latest; in r30, from the same
  flow, they were 2.0 ps and 12.8 ps, with the return buffer's flags two
  delay buffers late, which the paths from `rsp_ready` need. The two runs
  part at the partition's global route (run record r31). The input
  budgets of `req_*` and `rsp_*` are derived ones and have not been
  derived again from the top's flat timing.
- The partition's divider high bit was scanned in r26's layout
  (`fourstate_final_divider_scanned`); with the synthesis mend, r28's
  placed netlists pass four-state runs 1 to 7, and the check on the final
  netlists of a layout with the mend has not been run. On r31's placed
  netlists run 4 (a random start) fails: vault 0's divider clear reads
  `vault_quiet` unknown while the count's bit 1 is low, so the count
  goes unknown for good, the mechanism of the all-X miss. The unknown
  command bits come from the gearbox's build registers, which sit behind
  clock gates whose enables are unknown when the testbench loads the
  start state with `scan_en` low, so they load X and not a random value
  (run record r31, section 4). Whether a random start fails depends on
  which registers its draw makes known, so the same run may fail on the
  final netlists of any layout.
- From an all-X start the four-state check misses (`make fourstate-synth`,
  run 8): each partition's divider count and clear never leave X, so the
  vault clocks and command ports stay unknown after every reset and shift,
  and the link clock and link control ports until the first shift. The
  integration notes (section 5) list the registers that a four-state
  simulation must start at 0 or 1.
- The `clk_vault` latency in the partition's constraints was measured on
  r28's top at its tree stage, on wires estimated from the placement, and
  must be compared with flat timing of the next final layout of both levels.
- Clock latency (design review P5): the trunk reaches the partition pins
  at about 289 ps at SS against 250 ps, the partition view adds 370 ps
  against 330 ps, and the top's registers are balanced to about 655 ps
  against the 600 ps target (run r23, tree stage). Three attempts (the root
  mux trunk of r21a, the measured padding and LVT of r21c, and r23) have
  not met it.
- The partition's timing views differ from flat timing by up to about
  50 ps on the request inputs, because the model leaves out the
  partition's derates; flat timing fails above 10 ps.
- One mutant of the sign-off's draw survives (29 of 30, above the bar):
  the vault hold not set by the divider clear after an exit from scan mode,
  which no port shows from an idle unit (verification chapter).
- The top's grid by region and the die-switch bus rows read 1.89 % static
  drop on r20's layout (trial r21g) and have not been routed in detail.
