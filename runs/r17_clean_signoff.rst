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

The top's detailed route began at 2 hours 23 minutes into the run; it was
still running when this version of the record was written.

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

The top's detailed route, finish, GDS and whole sign-off run, the own
checks, the netlist simulations and the hand-off views of this run had not
finished when this version of the record was written.
