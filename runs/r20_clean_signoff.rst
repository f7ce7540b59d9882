.. ===========================================================================
.. r20_clean_signoff.rst : make signoff from a clean checkout, hold stage
.. ===========================================================================

========================================================================
Run r20: ``make -j2 signoff`` from a clean checkout with the hold stage
========================================================================

Run r20 is one ``make -j2 signoff`` in a fresh clone of commit 14227d7,
started at 06:31. Against run r19 it adds the top's hold stage after the
tree (run record r19b). The partition's RTL, constraints and flow are those
of run r19, and so is the RTL of the top. No file of the clone was changed
during the run. The forwarded vault clocks (run record r20a) and the
partition's new vault clock path (run record r20c) landed after the run
started and are not in it. Times are wall-clock on this machine (15 cores)
with the thread counts that the flow fixes, beside the trials of the same
morning.

1 Partition
===========

The partition's flow and sign-off repeat run r19 exactly: global route
ended at 06:39, the detailed route at 07:01, the ECO at 07:25 and the views
at 07:27. Its whole sign-off run ended at 07:43 with
``SIGNOFF OPEN gsu_channel (not signed off): 21 passed; open: slack,
clocks, electrical, sdc``, item for item as in run r19, and its figures in
``runs/signoff.csv`` are unchanged.

2 Top
=====

2.1 Flow
--------

The top's flow started at 07:28 and its GDS stood at 09:52, 3 hours 21
minutes into the run. Detailed placement ended at 07:44, the tree at 08:05,
the hold stage at 08:06, global route with its repair at 08:52, and the
detailed route took 52 minutes on twelve threads (peak 27.7 GB). The
router's passes read 30,737, 5,295, 3,913, 143, 1 and then no violation.
The flow's figures against run r19 are given below.

.. table::

   ======================================= ============== ==============
   Figure                                  r20            r19
   ======================================= ============== ==============
   Tree stage, setup WNS, TNS              -185.2 ps,     -185.2 ps,
                                           -6,418 ps      -6,394 ps
   Hold stage, hold WNS, cells             +5.1 ps, 1,576 n/a
   Global route, setup WNS, TNS            -172.2 ps,     -269.8 ps,
                                           -21,735 ps     -27,701 ps
   Global route, hold WNS                  -71.9 ps       -84.4 ps
   Hold buffers at global route            1,294          730
   Overflow                                0              0
   Router violations after the last pass   0 (6 passes)   0 (6 passes)
   Finish, setup WNS, TNS                  -138.2 ps,     -138.4 ps,
                                           -22,010 ps     -27,263 ps
   Finish, hold WNS                        -56.4 ps       -69.8 ps
   Utilization                             50 %           50 %
   ======================================= ============== ==============

The routed top of run r20 is ``runs/gsu_top_r20_routed.png``, with the
die-switch bus and the clock trunk drawn over the placement. The placed
levels of run r20, with their cells coloured by unit, are
``runs/gsu_top_r20_placed.png`` and ``runs/gsu_channel_r20_placed.png``.

2.2 Sign-off
------------

The top's whole sign-off run (``signoff run signoff/gsu_top.toml -j 10
--record``) started at 09:52 beside the own checks and took 2 hours 34
minutes.
It ended:

.. code-block:: text

   SIGNOFF OPEN gsu_top (not signed off): 22 passed; open: size, ir, slack,
   clocks, electrical, levels

Its items against run r19 are given below.

.. table::

   ======================================= ========================= =========================
   Sign-off item                           r20                       r19
   ======================================= ========================= =========================
   setup/func/SS                           -138.2 ps, 686 ends       -138.4 ps, 842 ends
   output_setup/func/SS (scan_out)         -20.7 ps, 1 end           -37.5 ps, 2 ends
   hold/func/SS, TT (vault read data)      -230.5, -163.5 ps         -230.6, -163.5 ps
   hold/func/FF                            -128.7 ps (vault read)    -129.8 ps (link to core)
   hold on the link-to-core crossings,     -45.3, -78.1 ps           -147.8, -129.8 ps (flat)
   SS and FF
   setup/shift/SS (div_clear)              -116.9 ps, 4 ends         -44.2 ps, 1 end
   hold/shift/SS, TT, FF                   -63.3, -90.2, -103.3 ps   -169.5, -175.6, -181.2 ps
   output_hold/shift/FF                    -41.8 ps, 574 ports       -45.0 ps, 1,085 ports
   slew/func/SS, TT, FF                    440, 238, 204 pins        514, 285, 248 pins
   capacitance/func/SS                     1 pin, 92.56 fF           met
   size (own cells)                        55,368                    55,368
   port_skew/func/clk_core, SS, TT, FF     57.6, 67.8, 71.2 ps       met, 52.4, 60.5 ps
   clock slew at TT                        met                       65.0 ps, 6 pins
   ir, VDD and VSS                         4.29 %, 4.22 %            4.29 %, 4.22 %
   ======================================= ========================= =========================

The hold stage answers most of the functional crossing misses. What stays
at SS are 547 ``entry_beat`` endpoints at up to -45.3 ps, and at FF 1,474
of them at up to -78.1 ps, with the die-switch inputs (-27.6 ps, 150
endpoints) and a few index return registers. The stage repairs at SS on
placement parasitics, and why the routed crossings still miss was not
traced. In shift mode the stage's cells took hold from -181 to -103 ps at FF,
but setup on ``div_clear`` into ``u_channel0`` fell from -44 to -117 ps at
SS. The port skew of the die-switch registers grew at every corner, and
the vault read-data ports miss exactly as in r19 (design review D21, the
forwarded vault clocks of trial r20a). ``runs/r20_signoff.txt`` holds the
run's verdicts and failing items, and ``runs/signoff.csv`` its figures.

3 Own checks and hand-off
=========================

The own checks ran beside the top's sign-off run (target ``signoff-own``).

.. table::

   ===================================== =============================================
   Check                                 r20 (r19)
   ===================================== =============================================
   Floorplan, partition                  46 checks, none failed; utilization 65.8 %
                                         and seven chains of 1,221 flops are open
   Floorplan, top                        86 checks, none failed; utilization 49.7 %
                                         (49.6 %); chains of 2,008 flops open
   Flat timing, func SS                  setup -252.5 ps (-325.2 ps), ``req_addr``
                                         registers into partition 3, and -217.2 ps
                                         on ``div_clear`` into partition 0's clear
                                         register; hold -66.0 ps (-147.8 ps)
   Flat timing, func FF                  setup +191.1 ps (+130.5 ps), hold -78.1 ps
                                         (-129.8 ps)
   Flat timing, shift SS, FF             setup -217.2 / +362.2 ps (-147.5 / +387.0
                                         ps), hold -77.2 / -109.9 ps (-42.2 / -86.2 ps)
   Insertion, SS (FF)                    clk_core 751.7 (475.1) ps, clk_vault 970.3
                                         (549.2) ps
   Skew, clk_core, SS (FF)               559.5 (319.6) ps
   Crossing skew, SS                     134.4 ps (link), 263.3 to 278.9 ps (vault)
   Crossing skew, FF                     122.0 ps (link), 116.6 to 123.9 ps (vault)
   Four-state simulation                 pass, divided clocks at edge 6
   Scan flush                            pass, 8 and 40 chains
   ===================================== =============================================

Flat timing fails 20 of its 43 checks, as in run r19, so ``signoff-own``
exits with status 1. The hold stage took the flat functional hold from
-147.8 to -66.0 ps at SS and from -129.8 to -78.1 ps at FF. Shift mode in
flat timing lost 70 ps of setup and 35 ps of hold at SS, and 24 ps of hold
at FF, which the stage, run in the functional mode alone, does not look
at.

Routing, lvs and drc pass again, and every failing item stands under a
pending row. The hand-off views of both levels were built by make. The
whole ``make -j2 signoff`` took 5 hours 55 minutes, from 06:31 to 12:26,
and both levels end SIGNOFF OPEN.
