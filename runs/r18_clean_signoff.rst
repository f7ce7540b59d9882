.. ===========================================================================
.. r18_clean_signoff.rst : make signoff from a clean checkout, ECO on
.. ===========================================================================

=======================================================================
Run r18: ``make -j2 signoff`` from a clean checkout, partition ECO on
=======================================================================

Run r18 is one ``make -j2 signoff`` in a fresh clone of commit 9df0b8f, on a
machine whose build folder was empty. Against run r17 it changes four
things: the partition's flow ends with the hold and slew ECO on the routed
database (trial r17g, commit 538aebd), so both levels are rebuilt; the
timing views take each level's functional constraints (bdebf5c); the own
checks, the netlist simulations and the hand-off views are one target
(``signoff-own``) beside the top's sign-off run instead of after it; and the
top's detailed route takes twelve threads and its sign-off run ten jobs
(9df0b8f), to bring the whole target within a session. The RTL is that of
the freeze: the steer crossbar's change (run record r18a) came after this
commit and is not in this layout. Times are wall-clock on this machine (15
cores) with the thread counts that the flow fixes. The run started at 19:04.

1 Partition
===========

The partition flow took 52 minutes from synthesis to GDS: global route
ended 7 minutes in, the detailed route took 20 minutes on eight threads and
the ECO 23 minutes, and its views another two. The flow's figures up to the
detailed route equal runs r08 and r17 (setup -52.9 ps and hold -23.0 ps at
global route). The ECO stage's own report:

.. code-block:: text

   eco routed: setup -57.6 ps (TNS -1983.1 ps), hold -26.7 ps (TNS -1080.3 ps), 165 hold endpoints failing
   eco repaired: setup -21.8 ps (TNS -365.3 ps), hold -2.6 ps (TNS -6.5 ps), 4 hold endpoints failing
   422 new or resized cells, 843 nets routed again

The finish stage's extracted report reads setup -21.8 ps (TNS -365.3 ps) and
hold -2.6 ps, the figures of trial r17g, and the router left no violation.

The partition's whole sign-off run took 15 minutes and ended
``SIGNOFF OPEN gsu_channel (not signed off): 21 passed; open: slack, clocks,
electrical, sdc``. Against run r17 the functional hold misses at all three
corners and the slew misses are gone, and setup at SS moved from -57.6 to
-31.6 ps:

.. code-block:: text

   fail setup/func/SS: -0.031595 ns, cfg_bank_shift[4] to bank_select[4]_reg/D;
        126 of 18631 endpoints miss, by 1.233 ns in all
   fail setup/shift/SS: -2.6078 ns, div_clear to u_vault_clock.noscan_clear_reg/D
   fail hold/shift/SS: -0.053042 ns, scan_in[3] to u_vault_gearbox.build_addr[68]_reg/SI;
        10 of 18628 endpoints miss
   fail hold/shift/TT: -0.041807 ns; 41 endpoints miss
   fail hold/shift/FF: -0.041537 ns; 51 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core
   fail tree/func, tree/shift: clk_core: drives 3 registers with no tree between
   fail port_skew/func/SS/clk_core: 0.35139 ns (at most 0.05); TT 0.25117, FF 0.19449
   fail input_delay/func: div_clear; fail output_delay/func: clk_vault_out

The worst setup path enters at ``cfg_bank_shift[4]`` with the 600 ps input
budget and passes two hold cells
before its register. Each miss is a row of signoff/pending, whose rows
slack and electrical now cite this run. The 21 groups that pass are those of
run r17.

2 Top
=====

2.1 Flow
--------

The top's flow started once the partition's views were written, 53 minutes
into the run, and its GDS stood 3 hours 1 minute into the run (r17: 3 hours
35 minutes). Synthesis to the power grid took 2 minutes, global placement 4,
detailed placement with the die-switch repeaters 14, the tree 21, global
route with its repair 39, the detailed route 46 on twelve threads (peak
27.4 GB) and the finish stage with the GDS 3. The flow's figures against
run r17, which built the same top on the partition of run r08 without the
ECO:

.. table::

   ======================================= ============== ==============
   Figure                                  r18            r17
   ======================================= ============== ==============
   Detailed placement, setup WNS, TNS      -151.7 ps,     n/a
                                           -42,603 ps
   Tree stage, setup WNS, TNS              -326.4 ps,     -333.8 ps,
                                           -178,824 ps    -174,896 ps
   Tree stage, hold WNS                    -38.6 ps       -38.5 ps
   Global route, setup WNS, TNS            -338.2 ps,     -349.1 ps,
                                           -240,689 ps    -261,710 ps
   Global route, hold WNS                  -64.5 ps       -59.7 ps
   Hold buffers at global route            1,041          1,309
   Overflow                                0              0
   Router violations after the last pass   6 (6 passes)   0 (5 passes)
   Finish, setup WNS, TNS                  -283.9 ps,     -301.7 ps,
                                           -170,092 ps    -212,471 ps
   Finish, hold WNS                        -60.5 ps       -37.8 ps
   Utilization                             49 %           49 %
   ======================================= ============== ==============

The worst setup paths still start at ``u_steer_xbar.older_reg`` and end on
the index buffer's clock-gate enables (-338.2 ps at global route), the cone
that the crossbar change after this commit removes (run record r18a). The
detailed route on twelve threads left six violations after its sixth and
last pass, where run r17's on eight threads had none after five:

.. code-block:: text

   violation type: Short
     srcs: net:u_staging.g_vault\[3\].u_sram.read_data\[8\] net:dsw_bus_168_2
     bbox = (474.6770, 74.4960) - (474.9470, 74.5280) on Layer M6
   violation type: Short
     srcs: net:_14606_ net:VSS
     bbox = (229.3350, 95.5630) - (229.3380, 95.5970) on Layer M3
   (and four Metal Spacing markers on M3 and M4)

The top's cap on the router's passes is twelve since commit 7f32b81; the
next run shows whether that clears them.

2.2 Sign-off
------------

The top's whole sign-off run (``signoff run signoff/gsu_top.toml -j 10
--record``) started at 22:07, 3 hours 3 minutes into the run, beside the own
checks. Its failing items against run r17 (the same constraints and flow,
the partition without the ECO):

.. table::

   ======================================= ========================= =========================
   Sign-off item                           r18                       r17
   ======================================= ========================= =========================
   setup/func/SS                           -283.9 ps, 1,828 ends     -301.7 ps, 2,003 ends
   output_setup/func/SS (scan_out)         -118.1 ps, 42 ends        -140.7 ps
   hold/func/SS, TT, FF (vault read data)  -230.6, -163.5, -128.7 ps -229.9, -162.9, -128.3 ps
   setup/shift/SS (div_clear)              -52.1 ps, 2 ends          -90.1 ps, 2 ends
   hold/shift/SS                           -180.8 ps, 1,402 ends     -186.4 ps, 1,542 ends
   hold/shift/TT, FF                       -102.0, -110.3 ps         -104.4, -119.6 ps
   output_hold/shift/FF                    -22.4 ps, 336 ports       -18.8 ps, 260 ports
   slew/func/SS, TT, FF                    404, 184, 149 pins        445 pins at SS
   port_buffers                            2,924 ports               2,924 ports
   size (own cells)                        54,430                    54,430
   port_skew/func/SS/clk_core              181.3 ps, 342 of 576      136 ps, 382 (r15)
   clock slew at TT                        71.2 ps, 4 pins           82 ps, 3 pins (r15)
   ir, VDD and VSS                         4.25 %, 4.18 %            4.21 %, 4.14 % (r15)
   lvs                                     2 shorts                  pass
   ======================================= ========================= =========================

The lvs check fails on the two shorts of section 2.1:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1101 s
           fail shorts: 2 shorts: VSS to _14606_, dsw_bus_168_2 to u_staging.g_vault[3].u_sram.read_data[8]

The drc check passed (3 of 3 items): it runs the deck on a sample of the
die's windows, and the four spacing markers of the router lie outside it.
Design, structure, bench, equiv, coverage, gatesim, mutants, rtl, drc,
power, parasitics, corners, grid, exceptions (3 of 3), constrained (19 of
19), sdc (23 of 23), crossings (5 of 5), placement and macros (19 of 19)
passed. The clocks group reported 1 hour 50 minutes into the top's run, ir
after 2 hours 9 minutes, macros after 2 hours 13 minutes and routing, the
last, after 2 hours 19 minutes. The routing check fails on the router's six
markers, the two shorts and four spacing markers of section 2.1. The run
ended:

.. code-block:: text

   SIGNOFF FAIL gsu_top (not signed off): 20 passed; failed: routing, lvs;
   open: size, ir, slack, clocks, electrical, levels

Routing and lvs now have pending rows of their own, so that the next run's
verdict shows the other items; the fix is the router cap of section 2.1.
The whole ``make -j2 signoff`` took 5 hours 37 minutes and exited with
status 1 (the top's run and the own checks failed). Its figures replace
r17's in ``runs/signoff.csv``.

3 Own checks and hand-off
=========================

The own checks ran beside the top's sign-off run (target ``signoff-own``)
and took 40 minutes with the hand-off views.

.. table::

   ===================================== =============================================
   Check                                 r18
   ===================================== =============================================
   Floorplan, partition                  46 checks, none failed; utilization 65.8 %
                                         against 58 % and seven chains over 1,000
                                         flops are open items
   Floorplan, top                        86 checks, none failed; utilization 49.4 %
                                         against 52 %; chains of 1,951 flops open
   Channel widths                        9.828 um against 12.0 um
   SLVT share                            0.0 % at both levels
   Flat timing, func SS                  setup -283.9 ps, hold -119.2 ps
   Flat timing, func FF                  setup +140.7 ps, hold -91.3 ps
   Flat timing, shift SS, FF             setup -165.2 / +356.4 ps, hold -119.7 /
                                         -116.7 ps
   Insertion at SS (clk_core, clk_vault) 741.5 ps, 945.0 ps against 600, 700 ps
   Insertion at FF                       465.6 ps, 532.2 ps (met)
   Skew clk_core, SS and FF              569.8 ps, 382.5 ps against 100 ps
   Skew clk_link, clk_vault0..3 (SS)     26.6 ps, 19.2 ps (met)
   Crossing skew at SS                   134.9 ps (clk_link), 260.3 to 277.0 ps
                                         (clk_vault) against 80 ps
   Crossing skew at FF                   85.1 ps (clk_link), 116.4 to 123.3 ps
   Four-state simulation                 pass: outputs known after the core reset,
                                         all five divided clocks on clk_core edge 6
                                         after reset and after scan shift
   Scan flush                            pass: 8 partition chains (699 to 1,221
                                         flops), 40 top chains (699 to 1,951)
   ===================================== =============================================

Flat timing failed 20 of its 43 checks, so ``signoff-own`` ended with exit
status 1, as it should. Against run r17 the flat setup at SS moved from
-301.7 to -283.9 ps and the hold at SS from -120.8 to -119.2 ps; the shift
hold at SS is -119.7 ps (r17: -82.9 ps).

The hand-off views were built by make for the first time: for each level its
GDS, abstract LEF, Liberty at the slow, fast and typical corners (each
written in a session of its own), netlist, SPEF and both SDC files, and for
the partition its shift-mode views and the views for both modes that the
top's sign-off reads, in ``build/handoff``.

4 Open
======

* The top's verdict is SIGNOFF FAIL on the router's markers (routing, lvs),
  whose cap of twelve passes (commit 7f32b81) is untried.
* This layout has the steer crossbar of the freeze; the change after it is
  measured only to global route (trial r18a).
