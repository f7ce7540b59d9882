.. ===========================================================================
.. r31_full_run.rst : run r31, both levels again with the divider mend
.. ===========================================================================

==========================================================================
Run r31: both levels again with the divider mend
==========================================================================

1 Purpose
=========

No layout of the top with the divider's high bit off the chains has
reached its final stage: runs r27 to r30 did not finish a top, and r30's
build folder was lost with the machine. Run r31 lays out both levels from
a clean checkout of commit b4da6bf, whose flow and design are those of
r30 (commit 02cc784; the commits between them change records alone), and
runs sign-off of both levels, ``make fourstate`` and the own checks on its
final netlists.

``make -j2 signoff SIGNOFF_JOBS_gsu_top=14`` started at 06:34 on
2027-01-01 from an empty build folder; the top's synthesis runs beside the
partition's stages, since it reads none of the partition's views.

2 Partition
===========

The partition took 1 h 52 min from synthesis to its final database
(detailed route 42 min on eight threads). The flow's own figures, setup at
SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Notes
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     +20.0 ps     n/a          47 % utilization
   9_cts (both corners)              +7.7 ps      -1.7 ps
   9_hold (SS alone)                 +18.1 ps     +10.0 ps SS
   9_hold_fast (FF alone)            +164.8 ps FF +2.6 ps FF
   10_global_route (both corners)    -0.1 ps      -9.0 ps
   11_detail_route                                             0 router violations
   11_eco (SS alone), repaired       +15.9 ps     +8.2 ps SS   3 new or resized cells
   11_eco_fast (FF alone), routed    +172.2 ps FF -16.4 ps FF  203 hold endpoints
   11_eco_fast (FF alone), repaired  +174.2 ps FF -1.0 ps FF   337 cells, 0 router violations
   12_finish (both corners)          +13.5 ps     -0.8 ps      55 % utilization
   ================================= ============ ============ ============================

Up to the fast hold stage the figures are r30's to the tenth of a
picosecond; from global route on they part (r30: +1.8 ps and -6.0 ps at
global route, 131 cells in the fast ECO). The cause was not looked for;
the partition's global route runs on four threads.

The partition's sign-off ended ``SIGNOFF OPEN gsu_channel (not signed off):
24 passed; open: slack, clocks`` (``runs/r31_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.005151 ns (at least 0), req_data[30] to request_data[30]_reg/D; 2 of 18632 endpoints miss, by 0.008517 ns in all
   fail port_skew/func/SS/clk_core: 0.05602 ns (at most 0.05), u_return_buffer.done[7]_reg/CLK at 0.3886, mean 0.3326; 42 of 630 port registers over

Setup is met at TT (+106.6 ps) and FF (+160.9 ps), hold at every corner in
both modes (+2.6 ps at FF, from ``u_vault_gearbox.build_data[188]_reg``
into ``vault_wr_data[188]_reg``), port skew at TT (37.3 ps) and FF
(27.1 ps). Utilization is 54.7 % (5,681 of 10,384 um2), power 9.11 mW at
TT, static drop 0.25 % on VSS and 0.23 % on VDD, mutants 29 of 30 and 18
of 20. The flow's final stage reads setup +13.5 ps at SS where sign-off
reads -5.2 ps. The sign-off took 29 min beside the top's placement.

3 Top
=====

The top had not started its placement when this record was written.
