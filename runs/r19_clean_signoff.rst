.. ===========================================================================
.. r19_clean_signoff.rst : make signoff from a clean checkout, steer change
.. ===========================================================================

==========================================================================
Run r19: ``make -j2 signoff`` from a clean checkout with the steer change
==========================================================================

Run r19 is one ``make -j2 signoff`` in a fresh clone of commit 8b22d3f,
started at 00:54. Against run r18 it adds the steer crossbar change (ready
to address_gen from registers, a third group register, run record r18a),
the top's cap of twelve router passes (7f32b81) and two bench parts
(``gather16_gbps``, the last part of reset_vault). The partition's RTL,
constraints and flow are those of run r18. Times are wall-clock on this
machine (15 cores) with the thread counts that the flow fixes.

At 03:46, once the top's detailed route had ended with no violation and
before its finish stage, the clone's ``signoff/pending`` was replaced by
that of commit ab3bba8, which drops the top's rows routing and lvs. A
pending row under which nothing fails makes its check fail (seen with a
probe row on the partition: ``fail pending/*: nothing fails under the
pending row gsu_channel:macros: remove the row``). No make target of the
flow reads that file, and no other file of the clone was changed.

1 Partition
===========

The partition's flow and sign-off repeat run r18 exactly, as the fixed
thread counts make them: global route ended at 01:02, the detailed route at
01:24, the ECO at 01:48 and the views at 01:50, with the same figures (ECO report: setup -21.8 ps, TNS
-365.3 ps, hold -2.6 ps). Its whole sign-off run took 14 minutes and ended
``SIGNOFF OPEN gsu_channel (not signed off): 21 passed; open: slack,
clocks, electrical, sdc``, item for item as in run r18.

2 Top
=====

2.1 Flow
--------

The top's flow started at 01:51, 57 minutes into the run, once the
partition's views were written, and its GDS stood at 03:49, 2 hours 55
minutes into the run (r18: 3 hours 1 minute). Global placement ended at
01:56, detailed placement at 02:05, the tree at 02:24, global route with
its repair at 03:02, and the detailed route took 44 minutes on twelve
threads (peak 28.2 GB). The router's passes read 30,945, 5,160, 3,992,
200, 6 and then no violation, so the cap of twelve was not reached. The
flow's figures against run r18:

.. table::

   ======================================= ============== ==============
   Figure                                  r19            r18
   ======================================= ============== ==============
   Detailed placement, setup WNS, TNS      -176.3 ps,     -151.7 ps,
                                           -5,912 ps      -42,603 ps
   Tree stage, setup WNS, TNS              -185.2 ps,     -326.4 ps,
                                           -6,394 ps      -178,824 ps
   Tree stage, hold WNS                    -47.0 ps       -38.6 ps
   Global route, setup WNS, TNS            -269.8 ps,     -338.2 ps,
                                           -27,701 ps     -240,689 ps
   Global route, hold WNS                  -84.4 ps       -64.5 ps
   Hold buffers at global route            730            1,041
   Overflow                                0              0
   Router violations after the last pass   0 (6 passes)   6 (6 passes)
   Finish, setup WNS, TNS                  -138.4 ps,     -283.9 ps,
                                           -27,263 ps     -170,092 ps
   Finish, hold WNS                        -69.8 ps       -60.5 ps
   Utilization                             50 %           49 %
   ======================================= ============== ==============

No path through the steer crossbar's age order is among the worst. At
global route the die-switch bus leads
(``u_dsw_pipe.west_stage[128]_reg`` to ``dsw_out[128]_reg``, -269.8 ps).
After extraction the worst paths start at
``u_link_egress.head_offset[0]_reg`` and end on the egress window and
``ahead_fill`` registers (-138.4 ps), with
``fetch_address[10]_reg`` to ``fetch_address[33]_reg`` at -133.9 ps. The
routed top is ``runs/gsu_top_r19_routed.png``.

2.2 Sign-off
------------

The top's whole sign-off run (``signoff run signoff/gsu_top.toml -j 10
--record``) started at 03:49 beside the own checks and took 2 hours 28
minutes. It ended:

.. code-block:: text

   SIGNOFF OPEN gsu_top (not signed off): 22 passed; open: size, ir, slack,
   clocks, electrical, levels

Routing, lvs and drc pass, and every failing item stands under a pending
row. Its items against run r18:

.. table::

   ======================================= ========================= =========================
   Sign-off item                           r19                       r18
   ======================================= ========================= =========================
   setup/func/SS                           -138.4 ps, 842 ends       -283.9 ps, 1,828 ends
   output_setup/func/SS (scan_out)         -37.5 ps, 2 ends          -118.1 ps, 42 ends
   hold/func/SS, TT (vault read data)      -230.6, -163.5 ps         -230.6, -163.5 ps
   hold/func/FF                            -129.8 ps (link to core)  -128.7 ps (vault read)
   setup/shift/SS (div_clear)              -44.2 ps, 1 end           -52.1 ps, 2 ends
   hold/shift/SS, TT, FF                   -169.5, -175.6, -181.2 ps -180.8, -102.0, -110.3 ps
   output_hold/shift/FF                    -45.0 ps, 1,085 ports     -22.4 ps, 336 ports
   slew/func/SS, TT, FF                    514, 285, 248 pins        404, 184, 149 pins
   port_buffers                            2,928 ports               2,924 ports
   size (own cells)                        55,368                    54,430
   port_skew/func/clk_core                 met at SS; 52.4 ps at TT, 181.3 ps at SS
                                           60.5 ps at FF
   clock slew at TT                        65.0 ps, 6 pins           71.2 ps, 4 pins
   ir, VDD and VSS                         4.29 %, 4.22 %            4.25 %, 4.18 %
   routing, lvs                            pass                      2 shorts, 4 spacing
   ======================================= ========================= =========================

The hold stage that followed this run (run record r19b) answers the
functional link crossings at SS and FF at global route; the vault read
ports wait for the partition (run record r19a), and shift mode for design
review D20. The slew misses rose with the steer change's cells, and the
worst stays on the die-switch repeaters (0.544 ns at SS). ``runs/r19_signoff.txt``
holds the run's verdicts and failing items, and ``runs/signoff.csv`` its
figures.

3 Own checks and hand-off
=========================

The own checks ran beside the top's sign-off run (target ``signoff-own``).

.. table::

   ===================================== =============================================
   Check                                 r19
   ===================================== =============================================
   Floorplan, partition                  46 checks, none failed; utilization 65.8 %
                                         and seven chains of 1,221 flops are open
   Floorplan, top                        86 checks, none failed; utilization 49.6 %;
                                         chains of 2,008 flops open
   Channel widths                        9.828 um against 12.0 um
   SLVT share                            0.0 % at both levels
   Flat timing, func SS                  setup -325.2 ps (``req_addr`` registers into
                                         partition 3), hold -147.8 ps (link to core)
   Flat timing, func FF                  setup +130.5 ps, hold -129.8 ps
   Flat timing, shift SS, FF             setup -147.5 / +387.0 ps, hold -42.2 /
                                         -86.2 ps
   Insertion, SS (FF)                    clk_core 750.3 (473.8) ps, clk_vault 953.7
                                         (540.3) ps
   Skew, clk_core, SS (FF)               575.5 (314.4) ps
   Crossing skew, SS (FF)                134.8 to 263.7 (114.8 to 121.3) ps
   Four-state simulation                 pass, divided clocks at edge 6
   Scan flush                            pass, 8 and 40 chains
   ===================================== =============================================

Flat timing fails 20 of its 43 checks, so ``signoff-own`` and the whole
target exit with status 1. The hand-off views of both levels were built by
make. The whole ``make -j2 signoff`` took 5 hours 23 minutes, from 00:54 to
06:17, and both levels end SIGNOFF OPEN.
