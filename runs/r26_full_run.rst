.. ===========================================================================
.. r26_full_run.rst : run r26, both levels with the five port-level mends
.. ===========================================================================

==============================================================
Run r26: both levels with the divider, link and power-up mends
==============================================================

1 Reason
========

Run r26 lays out both levels once with the mends of design review rows F1
to F5: the vault divider keeps its whole high phase before it stops, a link
reset keeps the whole packets in ``link_ingress``, each divider enters its
clear only once the ports of its own domain are quiet, hold is repaired at
each corner with that corner's libraries and clock latencies, and the link
port budgets count from ``clk_link_out``. The return buffer's ``done`` and
``read_pending`` flags take two late clock buffers (commit 4607c8e, trial
r25c).

A clean checkout of commit 81f32c3 ran ``make -j2 signoff
SIGNOFF_JOBS_gsu_top=14`` from an empty build folder. The session ended
during the top's fast ECO. The checkout was then pulled to commit f90b3a2,
which gives the top's ECO route twelve detailed-route passes (section 4) and
adds the partition's pending rows, and ``make -j2 signoff
SIGNOFF_JOBS_gsu_top=14`` was started again on the same build. The keys
left every stage before the top's ECO in place.

2 Partition
===========

The partition's flow ran at commit 81f32c3, in about an hour from
synthesis to the final database. Its figures are listed below, setup at SS
unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     +16.6 ps     n/a
   9_cts (both corners)              -0.3 ps      -0.6 ps      411 hold cells
   9_hold (SS alone, setup first)    +11.3 ps     +5.1 ps SS   281 hold cells
   9_hold_fast (FF alone)            +171.6 ps FF +0.7 ps FF   24 hold cells (RSZ-0064)
   10_global_route (both corners)    -2.0 ps      +2.4 ps      85 hold cells, overflow 0
   11_detail_route                                             0 router violations
   11_eco (SS alone), routed         -35.5 ps     -29.7 ps SS  48 hold endpoints
   11_eco (SS alone), repaired       +0.1 ps      +5.4 ps SS   54 new or resized cells
   11_eco_fast (FF alone), routed    +153.3 ps FF -1.4 ps FF   2 hold endpoints
   11_eco_fast (FF alone), repaired  +153.2 ps FF +2.0 ps FF   37 cells, 74 nets routed, 0 violations
   ================================= ============ ============ ============================

Global route's worst path ran from ``core_rst`` into ``issue_select``
through a wire buffer and two placement buffers of fanout 30 and 14, with
the register clocked 36 ps ahead of the mean arrival.

The first sign-off run (checkout at 81f32c3, six jobs) ended ``SIGNOFF
FAIL gsu_channel (not signed off): 24 passed; failed: clocks; open:
slack``:

.. code-block:: text

   fail setup/func/SS: -0.01296 ns (at least 0), vault_wr_data[18]_reg/QN to u_vault_clock.noscan_divider_clear_reg/D; 42 of 18633 endpoints miss, by 0.1632 ns in all
   fail port_skew/func/SS/clk_core: 0.056022 ns (at most 0.05), u_return_buffer.done[1]_reg/CLK at 0.3923, mean 0.3363; 41 of 630 port registers over

The worst setup path starts at a vault write-data register, which takes
``clk_vault`` at its leaf 488 ps into the cycle, and runs through eight AND
levels of the quiet command-register test into the divider clear register,
which takes ``clk_core`` behind one root buffer at 53 ps. The next paths
start at the ``rsp_ready`` and ``core_rst`` inputs, 600 ps after the mean
arrival, and end at the ``done`` flags (-9.6 ps) and the vault gearbox's
read mask (-8.7 ps). The slow ECO had read +0.1 ps on its routing; the fast
ECO then routed 74 nets again. Setup is met at TT (+88.9 ps) and FF, and
hold at SS (+1.6 ps), TT and FF in both modes. The port skew at SS is the
cost of the late clock buffers on the ``done`` and ``read_pending`` flags,
which stand 56.0 ps after the mean arrival; at TT (37.1 ps) and FF
(24.8 ps) the skew is met. Every other group passed, mutants at 96.7 %
(29 of 30) and coverage at 100 % of lines and branches among them; the
power figure is 9.10 mW at TT on the workload test, the static drop
0.25 %. Both misses are listed in ``signoff/pending`` since commit f90b3a2.
The second sign-off run, at that commit on the same layout, read the same
figures and ended ``SIGNOFF OPEN gsu_channel (not signed off): 24 passed;
open: slack, clocks`` (``runs/r26_channel_signoff.txt``).

3 Four-state runs on the synthesized netlists
=============================================

``make fourstate-synth`` ran on r26's synthesized netlists of both levels
(RTL at commit 81f32c3) with the testbench and script of commit 9a8d111,
which add run 8: every register, the clock-control and power-up registers
included, starts at X. Runs 1 to 7 meet every check. Run 8 fails 8 of the
11 checks:

.. code-block:: text

   run    reset   start  shift   after start     after shift     after stopped   after reset     unknown outputs
   8         20   all X     24   1,none,none,none,none  7,1,1,1,1  7,none,none,none,none  7,none,none,none,none  67

``clk_vault0_out`` to ``clk_vault3_out`` and every ``vaultN_cmd_*`` and
``vaultN_wr_*`` port stay unknown after every release, the scan shifts and
the core reset in operation included, because each partition's
``noscan_count`` and ``noscan_divider_clear`` never leave X.
``clk_link_out``, ``link_req_ready`` and ``link_rsp_valid`` stay unknown
after the power-up reset and are known after the first shift. The
clear-bypass and open-output edits of the netlist, run as in earlier
records, fail as expected in runs 1 to 7. The miss is listed in
``signoff/pending`` (``fourstate_all_x_start``). The own checks of
``make signoff`` run the four-state check again on the final netlists
(section 5).

4 Top
=====

The top was placed on the partition views of r26. Its figures are listed
below, setup at SS unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -115.1 ps    n/a
   9_cts (both corners)              -0.5 ps      -22.0 ps     14 hold cells (RSZ-0064)
   9_hold (SS alone, setup first)    +1.7 ps      +5.1 ps SS   588 hold cells
   9_hold_fast (FF alone)            +249.5 ps FF -35.0 ps FF  424 hold cells (RSZ-0064)
   10_global_route (both corners)    -69.2 ps     -25.6 ps     468 hold cells, overflow 0
   11_detail_route                                             0 router violations
   11_eco (SS alone), routed         -103.8 ps    -9.8 ps SS   4 hold endpoints
   11_eco (SS alone), repaired       -9.4 ps      +5.0 ps SS   429 new or resized cells
   11_eco_fast (FF alone), routed    +223.0 ps FF -21.8 ps FF  351 hold endpoints
   11_eco_fast (FF alone), repaired  +222.7 ps FF +0.8 ps FF   690 hold cells, 3 router violations
   12_finish (both corners)          -84.8 ps     -15.8 ps     clk_core -6.7 ps, clk_link -84.8 ps
   ================================= ============ ============ ============================

The fast hold stage left the die-switch inputs short of hold at FF:
``dsw_in[151]`` reaches ``u_dsw_pipe.west_stage[151]_reg`` through a wire
buffer and five placement buffers at 397.7 ps, while the west stage takes
its clock at 420.9 ps against the launch at 331.2 ps, so the path needs
35.0 ps more delay than it has; the repair stopped at its margin
(RSZ-0064). At global route the worst setup path runs from the index
buffer's ``read_pointer[4]`` into its held words (-69.2 ps, TNS
-2,650.5 ps): the launch register takes its clock at 724.4 ps and the
capture register at 619.0 ps, and the path holds a hold cell of 110 ps. The
detailed route took 1 h 11 min on eight threads and ended with no
violation.

The fast ECO inserted 690 hold cells and routed every guided net again
from new guides (81,566 nets, 1 h 2 min). Its six router passes ended at
35 violations, all M3 spacing between signal wires and the VSS straps,
after 163 and 42 in the two passes before: the router was still clearing
them when the cap stopped it. Its timing after the route was not measured,
since the session ended during extraction. Commit f90b3a2 gives the ECO
route the detailed route's cap of twelve passes, and the top's slow and
fast ECO stages ran again from the routed database with the same figures
up to the route. The twelve passes took 1 h 38 min beside the partition's
sign-off and ended at 3 violations, all M3 spacing between a signal wire
and a VSS strap over areas of 6 x 1 nm; the passes read 35, 35, 5, 3, 3
and 3 from the sixth on; the hold repair at FF reached +0.8 ps on the extracted layout
before the route. The table's row of the fast ECO gives that repair; the
row of the final stage is the extracted timing of the routed layout.

In the final stage, ``clk_core`` misses setup at SS by 6.7 ps, from the
index buffer's register file through the lane address adders into
``lane_address[33]_reg``, whose clock arrives 81.5 ps before the
register file's. The worst path is a ``clk_core`` to ``clk_link``
crossing, -84.8 ps at SS: ``u_link_egress.read_entry_reg`` drives the
response line's select through three placement buffers of fanout 52, 35
and 41 and a hold cell of 119.4 ps into ``link_rsp_data[62]_reg``. The
hold cells on this crossing were put in by the FF hold repair, which keeps
300 ps of FF setup slack and does not time SS. ``clk_link_out`` has
+282.2 ps at SS against its port budgets. The routed top is pictured in
``runs/gsu_top_r26_routed.png`` (``flow/scripts/picture.py``).

5 Sign-off of the resumed run
=============================

The resumed ``make -j2 signoff`` ran the partition's sign-off again at
commit f90b3a2, with its two pending rows, beside the top's ECO stages
(section 2). The top's first sign-off run, on the final stage of that
commit, was stopped after 46 minutes, once these groups had reported:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (clk_link_out_buffer, clk_trunk_link_out_delay1025436, ...)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": clk_link_out
   FAIL  equiv        3 of 7 items passed
           fail outputs: 1 of 2617 outputs differ from the synthesised netlist: clk_link_out
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: ... clk_link_out rose 0 times up to edge 40 of the scan exit, expected 18
   FAIL  rtl          3 of 7 items passed

Size, design, bench, coverage, mutants, placement, grid, drc, crossings and
lvs had passed; drc passed with the three router violations of the fast
ECO in the layout. The tree stage moves ``clk_link_out`` from the link
tree's root net onto its padded port buffer, and the root net kept the
port's name. The database holds two nets, but the written netlist joined
both to the port, so the port had two drivers and a loop through the
buffer's delay cells, and 1,031 link registers had another clock in the
equivalence checks. Commit be7610a renames, in the finish stage, a net that
bears the name of a port it does not carry (``clk_link_out_net`` here; the
partition has none), and commit a95f423 gives the root net a name of its
own in the tree stage for the next layout. Both levels' finish stages ran
again at be7610a; the partition's views came out with the same content, so
no stage of the top before its finish stage ran again. The final netlist
now drives ``clk_link_out`` from ``clk_link_out_buffer`` alone.

The partition's third sign-off run read the same figures as the second.
The top's second sign-off run started at 18:28; by 19:55 these groups had
reported (``runs/r26_top_signoff.txt``):

.. code-block:: text

   PASS size, design, structure, bench, equiv, coverage, placement, gatesim, rtl,
        mutants, grid, crossings, drc, lvs, parasitics, corners
   OPEN electrical: slew 56 pins over at SS (35 TT, 31 FF), worst _85767_/B 0.4997 ns;
        2963 ports meet logic with no buffer
   OPEN slack: setup/func/SS -6.7 ps (24 endpoints, index register file into lane_address[33]_reg)
               hold/func/FF  -12.7 ps (64 endpoints, dsw_in[120] into u_dsw_pipe.west_stage[120]_reg)
               hold/shift/SS -11.2 ps (39), TT -10.9 ps (136), FF -26.7 ps (615, vault0_rd_data[0] into the partition pin)

Clocks, sdc, constrained, exceptions, routing, power, ir, macros and levels
had not reported: one timing audit session, shift mode at SS, had run for
40 minutes. The run's verdict is therefore not known, and the top is not
signed off. The functional setup at TT and FF, functional hold at SS and
TT, shift setup and every output budget passed in the slack group; the
``clk_core`` to ``clk_link`` crossing that the flow's final stage read at
-84.8 ps is not among the failing endpoints. Sign-off's drc passed with the
fast ECO's three router violations in the layout.

The own checks ran beside it on the final netlists:

- ``check_floorplan.py``: both levels pass (partition 55.1 %, top 51.7 %).
- Flat timing of the hierarchy: setup -6.7 ps at SS, hold +11.5 ps at SS
  and -32.6 ps at FF (TNS -3.66 ns); ``clk_core`` insertion 706.7 ps at
  SS at the partition registers against 600 ps; skew ``clk_core`` 426.0 ps
  and ``clk_link`` 157.2 ps at SS; crossing skew 173.3 ps to ``clk_link``
  and 340.3 to 341.4 ps to each ``clk_vault`` at SS; the partition views
  read up to 38.1 ps of setup and 114.8 ps of hold more than flat timing at
  SS. The check also finds one divider register in each partition where it
  expects two (below).
- Four-state runs on the final netlists: the partition's vault divider high
  bit is a scan flop. Synthesis names it
  ``u_vault_clock.u_vault_clock_mux.clk_func_reg`` since the divider mend
  of commit efff58a, the ``keep`` attribute on ``noscan_count`` no longer
  carrying its name to the flop, and the scan swap keeps off only
  ``noscan_`` flops. With it on a chain, the shifts of runs 1 to 4 leave it
  at 1 where ``div_clear`` must hold it clear, one to four vault clocks of
  each of runs 1 to 7 rise first on edge 1 after a shift with ``clk_core``
  running, and vault 1's clock and command ports are unknown after the
  start of run 3. The phase after a shift with ``clk_core`` stopped and
  after a reset in operation holds. Run 8 fails as on the synthesized
  netlists. This was not seen before the layout: the four-state runs on the
  synthesized netlists precede the scan swap, and no placed-netlist run was
  made.
- Scan flush on the final netlists passes: 10 partition chains and 56 unit
  chains of 699 to 950 flops.
- Hand-off views of both levels were written, and their constraints stand
  alone and time as the working files do at every corner.

The r26 layout keeps the scanned divider bit; the misses stand in
``signoff/pending``.
