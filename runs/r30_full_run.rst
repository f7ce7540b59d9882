.. ===========================================================================
.. r30_full_run.rst : run r30, both levels with the divider mend and trunk
.. ===========================================================================

==========================================================================
Run r30: both levels with the divider mend and the die-switch trunk
==========================================================================

1 Purpose
=========

No layout of the top with the divider's high bit off the chains has
reached its final stage: runs r27 to r29 did not finish a top. Run r30 lays
out both levels from a clean checkout of commit 02cc784, which holds the
divider mend (commit 4407988), the ``clk_vault`` latency measured on r28's
tree stage (commit c0e4a6e) and the die-switch trunk repeaters (commit
9fc2c9b), and runs sign-off of both levels, ``make fourstate`` and the own
checks on its final netlists.

2 Partition
===========

``make route-channel`` and then ``make -j2 signoff
SIGNOFF_JOBS_gsu_top=14`` ran from an empty build folder; the top's
synthesis ran beside the partition's last stages, since it reads none of
the partition's views. The partition took 1 h 41 min from synthesis to its
final database. The flow's own figures, setup at SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Notes
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     +20.0 ps     n/a          47 % utilization
   9_cts (both corners)              +7.7 ps      -1.7 ps      55 %
   9_hold (SS alone)                 +18.1 ps     +10.0 ps SS
   9_hold_fast (FF alone)            +164.8 ps FF +2.6 ps FF
   10_global_route (both corners)    +1.8 ps      -6.0 ps
   11_detail_route                                             0 router violations
   11_eco (SS alone), repaired       +17.6 ps     +18.4 ps SS  2 new or resized cells
   11_eco_fast (FF alone), routed    +172.2 ps FF -7.5 ps FF   17 hold endpoints
   11_eco_fast (FF alone), repaired  +172.6 ps FF -1.5 ps FF   131 cells, 0 router violations
   12_finish (both corners)          +16.3 ps     -1.4 ps      55 % utilization
   ================================= ============ ============ ============================

The partition's sign-off ended ``SIGNOFF OPEN gsu_channel (not signed off):
24 passed; open: slack, clocks`` (``runs/r30_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.00204 ns (at least 0), req_data[47] to request_data[47]_reg/D; 1 of 18632 endpoints miss, by 0.00204 ns in all
   fail port_skew/func/SS/clk_core: 0.062839 ns (at most 0.05), u_return_buffer.read_pending[2]_reg/CLK at 0.3966, mean 0.3337; 59 of 630 port registers over

Setup is met at TT (+107.2 ps) and FF (+159.8 ps), hold at every corner in
both modes (+4.1 ps at FF, from ``beat_slot[19]_reg`` into
``vault_cmd_tag[19]_reg``), port skew at TT (44.2 ps) and FF (31.8 ps).
Utilization is 54.5 % (5,658 of 10,384 um2), power 9.10 mW at TT, static
drop 0.25 % on VSS, mutants 29 of 30 and 18 of 20. The flow's final stage
reads setup +16.3 ps at SS where sign-off reads -2.0 ps. Run r29's
partition, from the same partition flow on a copy of r28's build folder
from global placement on, read -3.4 ps on six endpoints and 58.2 ps on 65
port registers; the cause of the difference was not looked for.

3 Top
=====

The top's stages, setup at SS unless marked, from the flow's own reports:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Notes
   ================================= ============ ============ ============================
   7_global_place (ideal clocks)     -657.5 ps    n/a          51 % utilization
   8_detail_place (ideal clocks)     -87.6 ps     n/a          51 %
   9_cts (both corners)              -4.0 ps      -13.6 ps     43 hold cells, 52 %
   9_hold (SS alone, setup first)    +0.3 ps      +5.2 ps SS   594 hold cells
   9_hold_fast (FF alone)            +239.6 ps FF -15.1 ps FF  395 hold cells (RSZ-0064)
   10_global_route (both corners)    -56.7 ps     -18.7 ps     546 hold cells, no overflow
   ================================= ============ ============ ============================

The fast hold stage leaves ``u_dsw_pipe.west_stage[206]_reg`` at -15.1 ps
at FF, where the repair stops at its setup guard (RSZ-0064): the
die-switch inputs into the west stage, as in r29 (-24.0 ps without the
trunk repeaters); trial t28 read -6.8 ps with them. At global route the
worst setup path runs from ``u_steer_xbar.g_group[1].vault_held[5]_reg``
into ``req_data[80]_reg`` (-56.7 ps, TNS -847.5 ps), and global routing
ends with no overflow (1,274,652 um of wire).

The top did not finish. Its detailed route started at about 08:50 and was
at 90 % of its first pass with 24,947 violations at 09:24, when the working
session ended and the run with it; the machine was replaced before the next
session, and the build folder was lost. No final netlist of the top was
made, so ``make fourstate``, the own checks and the top's sign-off did not
run on this layout. Run r31 lays out both levels again.
