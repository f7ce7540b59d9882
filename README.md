# Nakhodka-GSU

Nakhodka-GSU is the near-memory stream gather-scatter unit for four vaults of
a memory cube's logic die, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes
strided and indexed gather and scatter descriptors from a 512-bit link bus,
expands them into 4- and 8-byte element accesses, steers each element to the
vault that owns it and returns gathered lines on a 512-bit response bus at
32 GB/s. The partition `gsu_channel` serves one vault and is placed four
times under the top `gsu_top`, which holds the shared logic and seven SRAMs.

**The design is not signed off.** The last full run, r20, rebuilt both
levels from a clean checkout of commit 14227d7 with one `make -j2 signoff`
(run record r20) and ended SIGNOFF OPEN at both levels: the partition
`gsu_channel` with 21 checks passed (open: slack, clocks, electrical, sdc),
the top `gsu_top` with 22 (open: size, ir, slack, clocks, electrical,
levels). Every open item stands in `signoff/pending`, and `runs/index.rst`
lists every run.

Since r20 the clock structure was revised and has not yet been through a
full run. One scan clock mux at the top's `clk_core` root, ahead of the
trunk, now clocks every register of both levels in both modes, so
shift-mode skew equals functional skew (design review P1; r20 missed shift
hold by 103 ps at FF). The partition has no `scan_clk` port: its vault
clock takes the root-buffered pin through a delay cell ahead of
`clk_vault_out` in shift mode. `div_clear` reaches each divider through a
port register on the balanced tree and a clear register behind one root
buffer (P2), and the synchronizers and the `div_clear` source run on the
muxed root, so `scan_clk` clears the dividers whether or not `clk_core`
runs (R14). The chains are 10 a partition and 16 at the top on scan ports
`[55:0]`, at most 950 flops each once placed. The link egress merge pick now
selects among values formed in advance (r20 setup -138 ps at SS on that
path; +272 ps on the unit alone after synthesis, trial r21e). The
partition's `clk_vault` carries a measured source latency for each corner,
and flat timing compares it with the flat delay and the top's view-based
slack with the flat slack. The top's planned size was corrected to 56,000
cells (probe r21u), which the sign-off's size check now passes. Each RTL
change was reviewed before it landed (design review, rows V1 to V10 and E1
to E4), and the four-state and scan flush netlist simulations pass on the
placed netlists (trial r21n).

![Placed top of run r20, cells coloured by unit (flow/scripts/picture.py)](runs/gsu_top_r20_placed.png)

The placed top of run r20 is above, with its cells coloured by unit. The
routed top of run r20, with the die-switch bus and the clock trunk, is in
`runs/gsu_top_r20_routed.png`, and the placed partition of run r20 in
`runs/gsu_channel_r20_placed.png`.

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
| Bench runs | all pass | 12 of 12 with two scan rounds and a free-running scan_clk each, and 2 of 2 of the partition testbench | `make test` | c2c7299 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor: the vault hold after scan exit, listed in the verification chapter) | `signoff run signoff/gsu_top.toml --only bench,mutants` | 8f91f94 |
| Mutants, partition | 85% | 29 of 30 (97%), 18 of 20 | `signoff run signoff/gsu_channel.toml --only bench,mutants` | a5dfab9 |
| Coverage, lines and branches | 90% | passes (signoff coverage, 3 of 3 items) | CI | a962744 |
| Partition instances | about 21,000 | 21,105 after scan (depth 26) | r02b | 3a96ec9 |
| Top own instances | 56,000 planned at RTL freeze (limit 112,000; first plan 16,000) | 55,531 after synthesis, sign-off size passes (r20: 55,389; 56,960 over the units synthesized alone, probe r21u) | `signoff run --only size` | 6723b69 |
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
| Scan chains | 10 a partition and 16 at the top, 1,000 flops at most | 10, longest 950 (partition); 16, longest 942 (top), placed | r21n, r21a | 6723b69 |
| Scan flush, final netlist | every chain | passes on the placed netlists: partition 10 chains, unit 56 chains (699 to 950 flops); final netlists not yet run | `make scan-flush-placed`, r21n | 6723b69 |
| Divider phase after reset and shift | one fixed phase | edge 6 (interface specification) for all five after power-up and in-operation resets and after shift with clk_core running and stopped, placed netlists; a copy with one clear register bypassed fails | `make fourstate-placed`, r21n | 6723b69 |
| Control outputs after reset | known | known from the end of the core reset, final netlists | `make fourstate`, r20 | 14227d7 |
| Insertion delay at partition flops | 600 ps | 751.7 ps at SS, 475.1 ps at FF in flat timing; clk_vault 970.3 ps at SS (549.2 ps at FF) against 700 ps; clk_vault 735.9 ps at SS in trial r20c at global route | r20, r20c | 14227d7 |
| Skew, crossing skew | 100 ps, 80 ps | clk_core 559.5 ps (divider clear registers, D9), clk_vault 19.2 ps, clk_link 31.2 ps; crossings 134.4 to 278.9 ps at SS, 116.6 to 123.9 ps at FF; partition 0 in trial r20c at global route 70.4 ps at SS, 36.6 ps at FF (own probe) | r20, r20c | 14227d7 |
| Partition IR drop, power | 3% per rail | sign-off ir passes, 8.0 mW | sign-off r08 | 71b5813 |
| Top IR drop | 3% per rail | 4.29 % VDD, 4.22 % VSS at the index buffer's register file (sign-off bar 2.2 %, the top's share); 1.89 % on each rail with the grid by region rebuilt on r20's layout | sign-off r20, trial r21g | 14227d7, 14f45e4 |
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
| `scripts/` | Own checks: floorplan, netlist simulations, flat timing; the partition's timing views for both modes (`merge_views.py`), its vault clock latency (`vault_latency.py`) and input budgets (`input_budgets.py`) |
| `doc/` | Specification, interface, chapters by unit, flow, verification, review, integration |
| `runs/` | Run records and the layout picture |

## Open items

The main ones are listed below. `signoff/pending` holds every row.

- No full run has been made of the new clock structure, the egress pick
  change and the derived input budgets. The next `make -j2 signoff` from a
  clean checkout decides the pending rows of r20 that these were made for;
  a row whose miss is gone then fails and must be removed.
- Clock latency (design review P5): in trial r21a the trunk reaches the
  partition pins at up to 411 ps at SS against the plan's 250 ps, the
  partition's tree adds 364 ps against 330 ps, and the top's registers are
  balanced to about 750 ps against the 600 ps target. Setup at global route
  is -266 ps at SS from the index buffer into the address lanes and on the
  die-switch bus, and hold -87.7 ps on the die-switch inputs, from the skew
  of the trunk and the die-switch branches (trial r21c works on it).
- The partition does not yet reach 58 % utilization. Its outline is now
  147.312 x 72.09 um and the top's 639.9 x 193.59 um, the largest partition
  with which the top stays at 52 % inside its die goal. In it the partition
  stands at 59.7 % at global route (trial r21o), with 7,137 hold cells
  (728 um2), 5,946 of them on scan links, and about 2,200 of them must go
  before it ends at 58 %.
- The partition's timing views differ from flat timing by up to about
  50 ps on the request inputs even with the views written as tables of the
  clock and data slews (from +300 ps in run r20), because the model leaves
  out the partition's derates; flat timing fails above 10 ps.
- The partition's `clk_vault` source latency is measured for each corner
  on run r20's layout (the old structure); flat timing of r20 still differs
  by up to 24 ps at SS, since the four partitions see different slews at
  their `clk_core` pins. In the flow's two-corner stages the envelope of
  the corners is pessimistic by about 124 ps for setup at SS and 145 ps for
  hold at FF on crossings into the vault domain.
- The top's grid by region and the die-switch bus in its own tile rows
  (trial r21g, landed) read 1.89 % static drop on each rail in the
  sign-off's ir check on r20's layout (r20: 4.29 % and 4.22 % against
  2.2 %), and at global route every bus stretch stays on M6 with no bus pin
  over the slew limit at SS, TT or FF (r20: 440 pins at SS after routing).
  Neither has been routed in detail, 57 other pins miss slew at SS at global
  route, and die-switch input hold reads -97.2 ps at FF there.
- One mutant of the sign-off's draw survives (29 of 30, above the bar):
  the vault hold not set by the divider clear after an exit from scan mode,
  which no port shows from an idle unit (verification chapter).
- The partition's sign-off items of design review D9 (clocks, sdc,
  electrical) were made for the old structure, and the new one is meant to
  clear them, but it has not been run on a routed layout.
