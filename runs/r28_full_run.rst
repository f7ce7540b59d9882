.. ===========================================================================
.. r28_full_run.rst : runs r28 and r29, vault latency and die-switch trunk
.. ===========================================================================

=======================================================
Runs r28 and r29: vault clock latency, die-switch trunk
=======================================================

1 Purpose
=========

Run r27's build folder was lost with its machine before the top had a
result. Run r28 lays out both levels again from a clean checkout of commit
13db046 (the flow of r27's second start, commit 4407988, with records
only), to bring the divider mend (the high bit named
``noscan_count[1]_reg`` and kept off the chains) through a layout of the top,
and to read the top's hold at FF. Its tree stage gave the first measurement
of the partition's ``clk_vault`` latency on the present clock structure,
which moved the figures that the partition's per-corner hold repair uses
by up to 77 ps, so run r29 lays out both levels again on them. Neither run
finished: r28 was stopped in the top's detailed route, and r29 ended in it
with its session (section 3).

2 Run r28 (commit 13db046)
==========================

``make route-channel`` and then ``make -j2 signoff SIGNOFF_JOBS_gsu_top=14``
ran from an empty build folder. The partition took about an hour to its
final stage. Its sign-off read setup +5.1 ps and hold +2.5 ps at the worst
corner, port skew 52.3 ps at SS on 48 of 630 port registers
(``u_return_buffer.read_pending[35]_reg`` at 394.8 ps, mean 342.5 ps), and
ended ``SIGNOFF FAIL`` on slack only because the pending row of the
partition's setup miss had nothing left to cover
(``runs/r28_channel_signoff.txt``). Every other group passed, mutants and
the power figure (9.11 mW) among them.

The top's stages, setup at SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -69.5 ps     n/a
   9_cts (both corners)              -4.8 ps      -31.7 ps
   9_hold (SS alone, setup first)    +3.0 ps      +5.1 ps SS   597 hold cells
   9_hold_fast (FF alone)            +234.3 ps FF -34.2 ps FF  410 hold cells (RSZ-0064)
   10_global_route (both corners)    -158.3 ps    -23.7 ps     48 hold cells
   ================================= ============ ============ ============================

The run was stopped in the top's detailed route once run r29 had started
(section 4).

2.1 Four-state runs on the placed netlists
------------------------------------------

``make fourstate-placed`` wrote the netlists of both levels' detailed
placement and ran the eight four-state runs on them. The scan netlist keeps
six partition flops off the chains, both divider bits among them. Runs 1 to
7 pass: every vault clock and the link clock rise first on edge 7 after the
power-up reset, after each shift with ``clk_core`` running and stopped, and
after the reset in operation, and no judged output is unknown from the end
of the core reset on:

.. code-block:: text

   PASS fourstate unscanned registers: gsu_top 16 kept, 15064 scanned, gsu_channel 6 kept, 9245 scanned
   run    reset   start  shift   after start     after shift     after stopped   after reset     unknown outputs
   1         16 unknown     24   7,7,7,7,7       7,7,7,7,7       7,7,7,7,7       7,7,7,7,7       0
   ...
   7         16 unknown     36   7,7,7,7,7       7,7,7,7,7       7,7,7,7,7       7,7,7,7,7       0
   8         20   all X     24   1,none,none,none,none  7,1,1,1,1  ...                            67

Run 8, the all-unknown start, fails as on the synthesized netlists
(``fourstate_all_x_start`` in ``signoff/pending``), and with it the target.
These are placed netlists: the requirement stands on the final ones, which
no layout with the mend has reached yet.

2.2 Vault clock latency
-----------------------

The partition's constraints give ``clk_vault`` a source latency for the
path from its ``clk_core`` pin through the divider and the loop through the
top, and the partition's hold stages, its ECO and its views take it at
each corner. The figures were run r20's, measured before the present vault
clock path. ``runs/probes/stage_netlist_probe.tcl`` wrote the netlist of
r28's top at its tree stage with the parasitics that the flow estimates
from the placement, and ``scripts/vault_latency.py`` read the path in flat
timing of that netlist with the partition's final netlist and extracted
parasitics:

.. table::

   ======== ==================== ==================== ===================
   Corner   Late, r20 (ps)       Late, r28 tree (ps)  Early, r20 / r28
   ======== ==================== ==================== ===================
   SS       275.9                199.2                237.0 / 161.3
   TT       184.4                143.1                158.4 / 116.4
   FF       131.3                112.1                112.6 / 91.4
   ======== ==================== ==================== ===================

The four partitions lie within 4.4 ps of each other at every corner. The
partition was repaired with its vault clock 77 ps later at SS and 21 ps
later at FF than it arrives, and its views carry the same figures, so the
top's sign-off, which reads the views, could not see what flat timing
sees. Commit c0e4a6e writes the new figures into
``constraints/gsu_channel_vault_latency.sdc``. They rest on estimated top
wires; the flat timing of the final layout compares them with the
extracted path against its 10 ps limit.

2.3 Die-switch clock at FF
--------------------------

``runs/probes/clock_path_probe.tcl`` opened the fast hold stage's database
at FF as that stage does and expanded the worst hold path, ``dsw_in[209]``
into ``u_dsw_pipe.west_stage[209]_reg`` (-34.2 ps). The input counts from
a register at the mean arrival, 330.4 ps, whose clock runs through the
trunk, 15 delay buffers and a clock gate, all cells. The west stage takes
its clock at 436.0 ps: the trunk's repeaters to the west column stood 172,
147 and 102 um apart, and the wires to ``clk_trunk_dsw_w1`` and
``clk_trunk_dsw_w2`` took 95.9 and 57.2 ps with their repeaters at FF,
which does not shrink with the cells. Padded at SS to the partition
registers (665.7 ps), the column stood 105.6 ps after the mean at FF, and
the fast hold repair stopped at its FF setup guard (RSZ-0064).

Commit 9fc2c9b puts a repeater every 37 to 71 um on both die-switch
branches, six more on each side, at points clear of the SRAMs and their
halos. A trial (t28) ran the tree and both hold stages of the top again on
r28's placed top and routed partition with that commit's settings:

.. table::

   ================================ ============ ============ =================
   Stage (trial t28)                Setup        Hold         West stage at FF
   ================================ ============ ============ =================
   9_cts (both corners)             +2.8 ps      -14.2 ps
   9_hold (SS alone)                +3.0 ps      +5.1 ps SS
   9_hold_fast (FF alone)           +230.9 ps FF -6.8 ps FF   408.3 ps (mean 338.7)
   ================================ ============ ============ =================

The west column now takes 10 padding buffers instead of 12 and stands
69.6 ps after the mean at FF instead of 105.6; the die-switch inputs miss
hold after the fast stage by 6.8 ps instead of 34.2, and the repair still
stops at its guard on them. No layout has taken this commit beyond the
hold stages.

3 Run r29 (commit c0e4a6e)
==========================

A clean checkout of commit c0e4a6e ran ``make -j2 signoff
SIGNOFF_JOBS_gsu_top=14`` on a copy of r28's build folder; the new latency
file is read from the partition's global placement on, so both levels ran
again from there. Run r29 keeps r28's clock trunk: its tree key was
written before commit 9fc2c9b.

The partition's sign-off ended ``SIGNOFF OPEN gsu_channel (not signed off):
24 passed; open: slack, clocks`` (``runs/r29_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.003427 ns (at least 0), req_data[31] to request_data[31]_reg/D; 6 of 18632 endpoints miss, by 0.01036 ns in all
   fail port_skew/func/SS/clk_core: 0.058177 ns (at most 0.05), u_return_buffer.done[7]_reg/CLK at 0.3915, mean 0.3334; 65 of 630 port registers over

Hold is met at every corner in both modes (+3.4 ps), power 9.10 mW. The top's
stages, setup at SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -93.9 ps     n/a
   9_cts (both corners)              -3.9 ps      -25.7 ps
   9_hold (SS alone, setup first)    +0.5 ps      +5.0 ps SS   596 hold cells
   9_hold_fast (FF alone)            +246.2 ps FF -24.0 ps FF  368 hold cells (RSZ-0064)
   10_global_route (both corners)    -42.2 ps     -9.1 ps      702 hold cells
   ================================= ============ ============ ============================

The fast hold stage leaves ``dsw_in[245]`` into its west stage at -24.0 ps,
the cause of section 2.3. At global route the worst hold endpoint is the
staging SRAM of vault 1 (-9.1 ps). Run r29 did not finish: its session
ended during the top's detailed route, and the build folder was lost with
the machine before a later session could resume it. The top's ECO, final
stage and sign-off, ``make fourstate`` and the own checks on its final
netlists never ran.
