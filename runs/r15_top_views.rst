.. ===========================================================================
.. r15_top_views.rst : the top signed off on partition views for both modes
.. ===========================================================================

=====================================================================
Run r15: sign-off of the r14 top on partition views for both modes
=====================================================================

Run r15 is a whole recorded sign-off run of the top's r14 layout (flow of
commit a4a34da, unchanged) with the sign-off configuration and constraints
of commit 9796c0c: the partition is timed on views for both modes, and the top's
constraints cut, in each mode, the partition arcs of the other mode. The
section 3 trial, run r14e, is an ECO on the routed r14 database that was
stopped; run r16 (its own record) puts a pad for the same purpose into the
tree stage. The figures below are sign-off's own, from the runs named.

1 Shift mode on functional views
================================

The partition's timing views were written from its functional constraints
only. There, ``scan_mode`` is low at the partition's clock mux, so every
scan flop runs on ``clk_core``, and the views have no arc on ``scan_clk``.
The top's sign-off read these views in both of its modes. In shift mode the
r14 sign-off parts (run record r14, section 4) therefore read:

* setup -2.96 ns at SS from ``scan_in`` ports into the partitions'
  ``scan_in`` pins, against ``clk_core`` checks bounded by the 1 ns
  ``clk_core``/``scan_clk`` bound and the port's 3 ns budget,
* output setup -3.15 ns from the partitions' ``scan_out`` pins, launched by
  ``clk_core``, to ``scan_out`` ports,

and timed no path through a partition's chains on ``scan_clk`` at all.

The partition now also has shift views (``build/gsu_channel/shift``),
written from its shift constraints one corner a session, and
``scripts/merge_views.py`` adds each shift view's ``scan_clk`` pin and its
779 arcs on ``scan_clk`` (654 pins) to the functional view of the same
corner (flow chapter, section 7.3). The shift view has ``clk_core`` arcs
only on ``clk_vault``, ``clk_vault_out`` and ``div_clear``. The top's shift
constraints cut the functional ``clk_core`` arcs to every partition pin but
``div_clear`` and ``clk_vault_out``; its functional mode reads
``constraints/gsu_top_func_views.sdc`` after the functional file, which
holds the partitions' ``scan_clk`` pins low. With the partitions' arcs cut,
no path runs from ``scan_clk`` to ``clk_core`` in shift mode, and the bound
on that direction matched nothing in an early run (``--early`` on the
synthesized netlist with the placed partition's views); it was removed. The
vault resets, which now reach ``scan_clk`` checks in the partitions, join
the top's resets in the shift mode's bound. With these constraints the
early run passed sdc, constrained and exceptions.

The bound from ``clk_core`` to ``scan_clk`` was at first removed as well,
read from the same early report by its line numbers, which named the other
pair. The first whole run with it removed was stopped after 45 minutes,
when its slack check read shift setup -237 ps at SS on 678 endpoints: the
unscanned core reset registers, on ``clk_core`` ahead of the scan mux,
into the partitions' ``core_rst`` and the top's scan flops, timed as one
``clk_core`` cycle. The bound was put back, and the early run passed again.

A run of sign-off's parasitics, corners, slack and electrical checks on the
r14 layout with the new views, before the last two constraint changes
(the removed bounds and the vault resets), read in shift mode:

.. table::

   ============================== =================== ===================
   Item, shift mode               r14 views           both-mode views
   ============================== =================== ===================
   setup, SS                      -2.958 ns, 39 of    -151.4 ps, 4 of
                                  30,896 endpoints    30,880 endpoints
   output setup, SS               -3.151 ns, 28 of    met
                                  845 endpoints
   hold, SS                       -450.8 ps, 1,724    -450.8 ps, 1,727
                                  endpoints           endpoints
   output hold, SS                -201.0 ps, 516      -201.0 ps, 516
                                  endpoints           endpoints
   ============================== =================== ===================

The functional mode's items and the electrical items read as in r14. The
setup path left in shift mode is real: ``u_clock_reset.noscan_div_clear_reg``,
clocked at 692 ps at SS from the control branch of the trunk, drives
``div_clear`` through a hold cell of 147 ps and four buffers, against the
partition's 125 ps setup at its ``clk_core`` pin, 1,235 ps.

2 Whole sign-off run
====================

``signoff run signoff/gsu_top.toml -j 8 --record`` on the r14 layout, with
the constraints of commit 9796c0c, took 2 hours 40 minutes and ends SIGNOFF
OPEN: 23 checks pass; size, ir, slack, clocks, electrical and levels are
open, each on its pending row; frozen, antenna, rebuilt, faults and record
are not applicable. Its figures replace r13's in ``runs/signoff.csv``, and
each check's line with its failing items is in ``runs/r15_signoff.txt``. The
open checks against r13's run (run record r13, section 5):

.. table::

   ============ ===================================================== ==========================
   Check        r15                                                   r13
   ============ ===================================================== ==========================
   size         54,430 cells against 48,000                           the same
   ir           4.21 % on VDD, 4.14 % on VSS against 2.2 %, at the    4.23 %, 4.16 %
                index buffer's register file
   slack        24 of 36 items. Function mode: setup -289.8 ps at SS  16 of 36; setup -464.3 ps
                (1,876 endpoints), met at TT and FF; output setup     at SS; in shift mode
                -150.9 ps on ``scan_out``; hold -229.9 ps at SS and   setup -2.98 ns
                -128.3 ps at FF on vault read-data ports. Shift mode:
                setup -151.4 ps at SS on ``div_clear`` (4
                endpoints), output setup met; hold -450.8 ps at SS
                (1,727 endpoints), output hold -201.0 ps (516 ports)
   clocks       8 of 13 items. Port registers up to 136 ps from the   220 ps; 89 ps of slew
                mean at SS against 50 ps (382 of 576); 3 clock pins
                at 82 ps of slew at TT against 60 ps
   electrical   6 of 13 items. Slew: 426 pins at SS, 203 at TT, 164   976 pins at SS
                at FF; 2,924 ports without a buffer
   levels       the partition's own run is open (run r08)             the same
   ============ ===================================================== ==========================

The checks that pass are those of r13: lock, design, structure, bench,
equiv, coverage, placement, gatesim, mutants, rtl, crossings, grid, lvs,
drc, parasitics, corners, power, exceptions, constrained, sdc, macros,
routing and goals. With the both-mode views the constraints still pass sdc
(23 of 23 items), constrained (19 of 19) and exceptions (3 of 3, 24
exceptions). Recorded figures: setup slack -0.290 ns, hold slack -0.451 ns,
power 77.0 mW, wire length 1,061,050 um, 68,156 timed endpoints.

3 Trial r14e: a delay chain by ECO on the routed top
====================================================

In shift mode ``scan_clk`` reaches the link clock mux straight from its
input buffer and the core clock mux through two wire buffers, and the core
tree below its mux is the deeper one. Sign-off's register arrivals for r14
in shift mode (its ``sta.tsv`` of each corner) put the 1,031 link-tree
registers at 394 to 418 ps at SS (204 ps at FF on average) and the 13,671
core-tree registers at 642 to 900 ps, 763 ps on average (447 ps at FF).
That is the hold miss of up to 451 ps on link registers into core registers
and on the link outputs (design review D20).

The ECO stage (``flow/scripts/eco.tcl``) was given, in a working copy, a
list of delay chains: 18 ``BUFx4f_ASAP7_75t_R`` cells, about 20 ps each at
SS, ahead of the link mux's scan input ``A2``. On the routed database of r14
it inserted them, placed them with every other cell locked, cleared the 19
nets on the new cells and began the detailed route. The incremental global
route, started on a database read from disk, routed every net again and
handed the detailed router 869,586 guides; the router's first pass reported
684,255 violations at 20 % of the die, with 34 GB in use, and the run was
stopped. It breaks as the hold ECO of r12 did (run record r13, section 4).
The change was not kept.
