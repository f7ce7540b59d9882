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

The top's synthesis took 2 min beside the partition; its placement
started on the partition's views at 08:41. The flow's own figures, setup
at SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Notes
   ================================= ============ ============ ============================
   7_global_place (ideal clocks)     -657.5 ps    n/a          51 % utilization
   8_detail_place (ideal clocks)     -103.1 ps    n/a          51 %
   9_cts (both corners)              +2.0 ps      -10.4 ps     524 hold cells (RSZ-0064), 52 %
   9_hold (SS alone, setup first)    +0.7 ps      +5.1 ps SS   632 hold cells
   9_hold_fast (FF alone)            +226.2 ps FF -5.2 ps FF   375 hold cells (RSZ-0064)
   10_global_route (both corners)    -55.3 ps     -28.5 ps     440 hold cells, no overflow
   ================================= ============ ============ ============================

The fast hold stage leaves the die-switch inputs short at FF by 5.2 ps:
``dsw_in[250]`` reaches ``u_dsw_pipe.west_stage[250]_reg`` at 420.9 ps
through a hold cell, a wire buffer and a placement buffer, and the west
stage takes its clock at 408.3 ps, 70.9 ps after the inputs' launch, where
the repair stops at its setup guard (RSZ-0064). Run r30 read -15.1 ps here with the same repeaters,
and trial t28 -6.8 ps. At global
route the worst setup path runs from
``u_steer_xbar.g_group[0].vault_held[0]_reg`` into ``req_data[174]_reg``
(-55.3 ps, TNS -1,743.1 ps), and the worst hold path from
``u_staging.g_vault[1].hold_data[42]_reg`` into the staging SRAM of vault
1 (-28.5 ps); global routing ends with no overflow (1,276,651 um of wire)
at 10:23.

The top's detailed placement is pictured in ``runs/gsu_top_r31_placed.png``
(``make build/gsu_top/placed.png``, ``flow/scripts/picture.py``): the units
above the four partitions, the staging SRAMs in two pairs at either side
of the shared logic, the
die-switch columns between the partitions.

``make check-floorplan`` on the detailed placement of both levels passes
(partition 54 checks, top 113, none failed), among them that no flop that
makes a clock is scanned and that each is named ``noscan_``.

The top's detailed route started at 10:23 on eight threads; its first pass
ended after 53 min with 36,151 violations, and its second pass was at 40 %
with 25,180 violations at 11:53 (25.5 GB in use).

4 Four-state runs on the placed netlists
========================================

``make fourstate-placed`` ran on r31's detailed placement of both levels
(8 min, beside the top's detailed route). The unscanned-register check
passes (16 kept at the top and 6 in the partition, the divider's two count
bits among them). Runs 1 to 3 and 5 to 7 meet every check; run 8, the
all-X start, fails as listed (``fourstate_all_x_start``); run 4 fails:

.. code-block:: text

   run    reset   start  shift   first rising edge of clk_link_out and clk_vault0..3_out
   4         37  random     13   7,none,7,7,7    7,1,7,7,7       7,none,7,7,7    7,none,7,7,7    16

In run 4 (a random start) vault 0's clock does not rise after the
power-up reset, the shift with ``clk_core`` stopped and the reset in
operation, rises once after the shift with ``clk_core`` running, and vault
0's command and write ports are unknown from the start. Run 4 passed on
r28's placed netlists.

A probe (``runs/probes/fourstate_cone_probe.py``, which lists the unknown
registers in a register's input cone at given times) read run 4 of u_channel0:

- The divider clear's D pin is unknown from 2.01 ns: the port clear is 1,
  the core reset register is 1, so the clear follows ``vault_quiet``, which
  is unknown. The count's bit 1 is low at that edge, so the count becomes
  unknown and, since it is cleared only while bit 1 is low, stays unknown.
- ``vault_quiet`` is unknown because 103 of vault 0's command and
  write-data registers (``vault_cmd_addr[66]`` to ``[95]``, 64
  ``vault_wr_data`` bits, six tag bits and one each of size, write and
  strobe) take unknown values on the first vault edge.
- Their source, ``u_vault_gearbox.build_addr[66]_reg`` and the other build
  registers of slot 2, is unknown from 215 ps, right after the start state
  is loaded, and so is its clock pin: the build registers take
  ``clk_core`` through the clock gate ``g_build[2].u_build_gate``, whose
  enable is unknown when the testbench gives the load edge with
  ``scan_en`` low, so the gated registers load X and not the random
  value. The probe found 53 registers of the request queue and the gearbox
  in that cone unknown from 215 ps to 515 ps.

This is the mechanism of ``fourstate_all_x_start`` reached from a random
start: whether a run fails depends on which registers the random draw
makes known, which changes with the netlist. The random start does not
load the registers behind clock gates. Neither the testbench nor the RTL
was changed at this landing.

5 State at this landing
=======================

The top's detailed route was still running when the run was stopped with
this landing's session, so the top did not finish in this session; its
build folder holds the saved databases up to the global route.
``make fourstate``, the own checks and the top's sign-off have not run on
r31.
