.. ===========================================================================
.. r17_clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================================
Run r17: ``make -j2 signoff`` from a clean checkout
=====================================================

Run r17 is one ``make -j2 signoff`` in a fresh clone of commit 83a2151, on a
machine whose build folder was empty: nothing of an earlier run was at hand.
The partition and the top were built from RTL to GDS, their views written
one corner a session, each level's sign-off run made with ``--record``, and
then the own checks, the netlist simulations and the hand-off views, as the
target lists them. Since that commit the sign-off run of each level is a
target of its own, so the partition's run went on beside the top's flow.
The flow and the constraints are those of commit 27da196 and later, so the
top is built as run r16 was, and run r16's layout is routed here for the
first time. Section 3 adds two trials of the hold ECO on a copy of the
partition's routed database. Times are wall-clock on this machine (15 cores)
with the thread counts that the flow fixes.

1 Partition
===========

The partition flow took 39 minutes from synthesis to GDS (detailed routing
23 minutes on eight threads), and its views another two. Every flow figure
equals run r08's: setup -52.9 ps and hold -23.0 ps at global route, setup
-57.6 ps (TNS -1,983.1 ps) and hold -26.7 ps in the finish stage's
extracted report, 65 % utilization, and no router violation. The layout is
therefore r08's, rebuilt from the committed files.

The partition's whole sign-off run took 19 minutes and ended
``SIGNOFF OPEN gsu_channel (not signed off): 21 passed; open: slack, clocks,
electrical, sdc``, with the figures of r08 (runs/signoff.csv unchanged):

.. code-block:: text

   fail setup/func/SS: -0.057626 ns, u_vault_clock.u_vault_reset_sync.reset_reg/QN
        to vault_wr_data[87]_reg/D; 147 of 18631 endpoints miss
   fail hold/func/SS: -0.005867 ns; 10 of 18621 endpoints miss
   fail hold/func/TT: -0.018017 ns; 42 of 18621 endpoints miss
   fail hold/func/FF: -0.026713 ns, u_vault_gearbox.stage_data[55]_reg/QN
        to u_vault_gearbox.build_data[55]_reg/D; 156 of 18621 endpoints miss
   fail setup/shift/SS: -2.6079 ns, div_clear to u_vault_clock.noscan_clear_reg/D
   fail hold/shift/SS: -0.055896 ns, scan_in[3] to u_vault_gearbox.build_addr[68]_reg/SI;
        29 of 18628 endpoints miss
   fail slew/func/SS: 16 pins over; worst _31262_/A 0.3579 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core
   fail tree/func: clk_core: drives 3 registers with no tree between
   fail port_skew/func/SS/clk_core: 0.3515 ns (at most 0.05)
   fail input_delay/func: div_clear; fail output_delay/func: clk_vault_out

Each is a row of signoff/pending. The 21 groups that pass are placement,
size, structure, design, grid, lvs, parasitics, corners, equiv, crossings,
routing, bench, power, constrained, exceptions, coverage, rtl, ir, drc,
gatesim and mutants.

2 Top
=====

The top's flow started once the partition's routed views were written, 40
minutes into the run. Synthesis to the power grid took 2 minutes, global
placement 5, detailed placement with the die-switch repeaters 17, the tree
stage 32 and global routing 46. The figures of the placement and tree
stages equal run r16's, whose tree stage began on r13's placed database:
setup -333.8 ps (TNS -174,895.5 ps) at SS and hold -38.5 ps at FF after the
tree, and the ``scan_clk`` pad at the link clock mux again took 20 delay
buffers, the link registers from 457.7 to 907.1 ps against the core tree's
903.4 ps on placement parasitics. Global routing did not repeat r16's
figures exactly; the cause was not traced:

.. table::

   ======================================= ============== ==============
   Figure (flow report, global route)      r17            r16
   ======================================= ============== ==============
   Setup WNS, SS                           -349.1 ps      -345.6 ps
   Setup TNS                               -261,710 ps    -255,008 ps
   Hold WNS, FF                            -59.7 ps       -49.6 ps
   Wire length, first and repaired route   1,207,465 um   1,202,076 um
                                           1,227,813 um   1,224,770 um
   Overflow                                0              0
   Hold buffers inserted                   1,309          1,117
   ======================================= ============== ==============

1,207 of the 1,445 endpoints that miss setup after the tree (own probe of
``9_cts.odb`` on placement parasitics with the flow's constraints) start at
one register, ``u_steer_xbar.older_reg``, whose fan-out reaches the index
buffer's clock-gate enables, held words, ``present`` bits and the
regfile's read enable through about 870 ps of logic; 220 endpoints miss by
more than 200 ps. The clock gates' own clock arrives about 280 ps before
the launching register's, which makes their enables the worst endpoints,
but the held-word registers behind them miss by up to 253 ps as well, so
the path needs a shorter logic cone, not another clock-gate placement.

The detailed route took 63 minutes on eight threads with up to 26.2 GB and
ended with no violation after its fifth pass (29,205 after the first). The
ECO stage is off at the top and passed the routed database on; fill,
extraction and the GDS took four minutes more, so the top's GDS stood 3
hours 35 minutes into the run. The finish stage's extracted report read
setup -301.7 ps (TNS -212,471 ps) at SS and hold -37.8 ps at FF (r14:
-289.8 ps and -35.4 ps), 49 % utilization. The layout picture is
``runs/gsu_top_r17_routed.png``.

2.1 Own checks
--------------

``make own-checks``, ``make fourstate``, ``make scan-flush`` and the final
pictures were run by hand in the clone once the top's GDS stood, beside the
top's sign-off run, so that their figures came before it ended.
``check_floorplan.py --stage final`` passed all 46 checks of the partition
and all 86 of the top (utilization 49.4 % against 52 %, channels 9.828 um
against 12 um, SLVT 0 %), the partition's utilization (65.3 %) and the
chain lengths reported as open. ``make fourstate`` passed: no unknown on a
judged output from the end of the core reset on, and all five divided
clocks rise first on ``clk_core`` edge 6 after reset and after scan shift.

The flat timing of both netlists failed 19 of its 37 checks. Both shift
sessions stopped on a line of the top's shift constraints, the cut of the
partition model's ``clk_core`` arcs added in f91e6de, which names a
partition instance that the flat netlist has as a hierarchy, not a library
cell. The script now leaves that line out of its flat copy (commit
119b00e), and its shift sessions on this run's netlists then read the
figures in the last two rows below.

.. table::

   ========================================= ==================== ====================
   Flat timing                               r17                  r14
   ========================================= ==================== ====================
   Setup WNS, function mode, SS / FF         -301.7 / +163.1 ps   -289.8 / +166.6 ps
   Hold WNS, function mode, SS / FF          -120.8 / -105.1 ps   -118.9 / -94.4 ps
   clk_core insertion at partition           728.0 / 447.0 ps     743.4 / 466.1 ps
   registers, SS / FF (600 ps)
   clk_vault insertion, SS / FF (700 ps)     938.5 / 520.5 ps     946.1 / 532.5 ps
   clk_core skew, SS / FF (100 ps)           537.1 / 354.7 ps     527.8 / 344.1 ps
   Crossing skew, SS / FF (80 ps)            132.1 to 275.9 /     132 to 276 /
                                             98.3 to 122.7 ps     92 to 123 ps
   Setup WNS, shift mode, SS / FF            -235.2 / +315.1 ps   -258.4 ps / n/a
   Hold WNS, shift mode, SS / FF             -82.9 / -74.9 ps     -241.8 / -191.9 ps
   ========================================= ==================== ====================

The ``scan_clk`` pad at the link clock mux (design review D20) took
shift-mode hold in flat timing from -241.8 to -82.9 ps at SS and from
-191.9 to -74.9 ps at FF. The domains' own skew passes: clk_link 26.3 ps,
each clk_vaultN 18.1 ps at SS.

``make scan-flush`` passed on the final netlists: all 8 partition chains
(699 to 1,221 flops) and all 40 top chains (699 to 1,951 flops), each with
its expected length and inversion.

2.2 Sign-off
------------

The top's whole sign-off run (``signoff run signoff/gsu_top.toml -j 8
--record``) started 3 hours 35 minutes into the run, beside the own checks
above. Its groups as they reported, against run r15 (the r14 layout, the
same constraints and partition views):

.. table::

   ======================================= ========================= =========================
   Sign-off item                           r17                       r15
   ======================================= ========================= =========================
   setup/func/SS                           -301.7 ps, 2,003 ends     -289.8 ps, 1,876 ends
   output_setup/func/SS                    -140.7 ps (scan_out)      -150.9 ps
   hold/func/SS, TT, FF (vault read data)  -229.9, -162.9, -128.3 ps -229.9, -162.9, -128.3 ps
   setup/shift/SS (div_clear)              -90.1 ps, 2 ends          -151.4 ps, 4 ends
   hold/shift/SS                           -186.4 ps, 1,542 ends     -450.8 ps, 1,727 ends
   hold/shift/TT, FF                       -104.4, -119.6 ps         -363.6, -313.7 ps
   output_hold/shift/SS, TT                met                       -201.0, -177.1 ps
   output_hold/shift/FF                    -18.8 ps, 260 ports       -163.3 ps, 557 ports
   slew/func/SS                            445 pins over             426 pins over
   port_buffers                            2,924 ports               2,924 ports
   ======================================= ========================= =========================

Placement, macros, grid, lvs, drc, parasitics, corners, design, structure,
bench, equiv, coverage, crossings, gatesim, mutants and rtl passed; size is
open as before (own logic above the bar). The ``scan_clk`` pad took the
worst shift-mode hold at SS from -450.8 to -186.4 ps and the link output
ports' shift hold from -201.0 ps to met at SS and TT (-18.8 ps at FF, where
the vault command ports behind the partitions now lead). The worst
shift-mode hold path at SS now ends on a link response register
(``u_link_egress.entry_data[1021]_reg`` to ``link_rsp_data[509]_reg``),
while at FF it is still a link register into a core register
(``link_beat_data[60]`` to ``entry_beat[60]``): the pad set the link
registers at the core tree's mean in the tree stage's own measure, and the
core tree's registers spread about 260 ps around it, so paths miss hold in
both directions (design review D20). The slack figures at SS in
function mode, the vault read-data hold (the partition view's hold
requirement against the top's port budget, with no hold repair at the
top's vault ports by design) and the slew misses, 290 of them on the
die-switch bus in r15, are as before.

Power passed as well. The groups that reported last in r15 (exceptions,
clocks, constrained, sdc, ir and routing, after 2 hours 17 minutes to 2
hours 40 minutes) had not reported when this record was last written; see
section 4.

3 Trials r17e to r17g: the ECO on the routed partition
======================================================

The ECO stage (``flow/scripts/eco.tcl``) had been tried only at the top,
where its detailed route broke twice (runs r12e and r14e). Both trials here
ran it on a copy of the partition's routed database of this run, with the
stage turned on in a copy of the partition's settings, four threads, and
the partition's own finish stage after it.

In trial r17e the stage cleared the wires of the 828 nets on the 414 new
or resized cells, as before, and also the old wires of every other net that
the incremental global route guided: started on a database read from disk,
that route guides all 31,717 nets, and the detailed router routes each
guided net again. The detailed route then ran as a full one (13,609
violations after its first pass, against 12,978 in the flow's own route)
and ended with none, 40 minutes in. Hold at FF went from -26.7 ps to
-3.7 ps (10 endpoints left, setup-bound), setup from -57.6 ps to -56.3 ps.
Sign-off's routing check of the result, however, failed 11 of its 16
items: 15,404 ``Min_Area`` shapes on M2, and thousands of corner spacing
markers on M2 to M4. The stage had saved its database after its
closing extraction, which drops the router's patches (the finish stage
saves ahead of extraction for that reason). Sign-off's slack of r17e was
already better: func hold met at all three corners (r08: -5.9, -18.0 and
-26.7 ps), setup -56.3 ps on 117 endpoints (r08: 147), shift hold
-44.4 ps on 15 endpoints (r08: -55.9 ps on 29); slew 21 pins over (r08:
16).

Trial r17f is the same with the database saved ahead of the extraction.

Trial r17f is the same with the database saved ahead of the extraction
(the stage as committed). Its router figures and flow timing equal
r17e's: no violation after the eighth pass, 40 minutes of detailed route,
hold -3.7 ps and setup -56.3 ps in the finish stage's extracted report.
Sign-off parts on its finished database and GDS (``--only
slack,electrical,routing,drc,lvs,placement``):

.. table::

   ================================ ================= ================= =================
   Sign-off item                    r17 (r08 layout)  r17f (hold)       r17g (slew, hold)
   ================================ ================= ================= =================
   setup/func/SS                    -57.6 ps, 147     -56.3 ps, 117     -31.6 ps, 126
                                    ends              ends              ends
   hold/func/SS, TT, FF             -5.9, -18.0,      met at all three  met at all three
                                    -26.7 ps
   hold/shift/SS                    -55.9 ps, 29 ends -44.4 ps, 15 ends -53.0 ps, 10 ends
   hold/shift/FF                    -39.1 ps, 198     -39.9 ps, 54 ends -41.5 ps, 51 ends
                                    ends
   setup/shift/SS (div_clear, D9)   -2.608 ns         -2.601 ns         -2.608 ns
   slew/func/SS and shift/SS        16 pins over      21 pins over      pass
   port_buffers (clk_core, D9)      1 port            1 port            1 port
   routing, drc, lvs, placement     pass              pass              pass
   ================================ ================= ================= =================

Trial r17g adds ``repair_design`` on the extracted wires ahead of the hold
repair (``eco_repair_design``). It found 3 slew misses on those wires,
inserted 2 buffers and resized 1 cell; with the hold repair the stage
changed 422 cells and routed all 31,724 nets again with no violation left
(39 minutes of detailed route on four threads). The flow's extracted report
then read setup -21.8 ps (TNS -365.3 ps) and hold -2.6 ps; sign-off's
parts read setup -31.6 ps at SS on 126 endpoints, now from the
``cfg_bank_shift[4]`` port into ``bank_select[4]_reg``, functional hold and
slew met, and routing, drc, lvs and placement passing. The old worst path,
the vault reset synchronizer into ``vault_wr_data``, no longer leads.

The stage is on in the partition's settings from this record on, with
``repair_design`` (r17g); the partition and with it the top are rebuilt by
the next run, whose thread count for the stage (eight) differs from the
trials' four. The shift-mode hold on the ``scan_in`` ports is left, since
the stage repairs in the functional mode only.

4 Not done
==========

* The top's whole sign-off run had not ended when this record was last
  written, six hours into the session, so its verdict, its figures in
  ``runs/signoff.csv`` and the groups exceptions, clocks, constrained, sdc,
  ir and routing of this layout are not recorded; r15's stand for them in
  signoff/pending. ``make signoff`` therefore did not end either, and its
  own checks, netlist simulations and hand-off views were run by hand
  (section 2.1), not by the target. ``make handoff``, run by hand too,
  stopped at the top's views: ``abstract.tcl`` copies the constraints
  without ``set_driving_cell`` into the views folder, and the top's flow
  file sources the functional file beside it, which the copy could not
  find. The views now take each level's functional constraints; with that
  change the top's abstract LEF and slow view of this layout were written
  by hand in 3 minutes, but the fast and typical views and the hand-off
  folder were not built.
* The clone sat outside the project's usual place, so the lock check had
  no lock to compare (N/A in both runs); CI compares it.
* The ECO stage was not tried at the top.
* The top's ``scan_clk`` pad leaves shift-mode hold misses both ways
  (section 2.2); no shift-mode hold repair was tried.
