.. ===========================================================================
.. r25_full_run.rst : run r25, both levels with setup repair at SS alone
.. ===========================================================================

===============================================================
Run r25: both levels with setup repair in the one-corner stages
===============================================================

1 Reason
========

Run r24 left the partition at setup -36.7 ps at SS on the empty-beat test
into the divider clear, which no flow stage repaired, six response port
registers 55.3 ps from their clock's mean arrival, and the ``clk_vault_out``
budget open; the top's fast hold stage left the die-switch inputs 27.0 ps
short of hold at FF. Its build was lost with the machine. Run r25 starts
again from a clean checkout with these changes:

- The one-corner hold stage at SS (``9_hold``) and the slow routed-layout
  ECO (``11_eco``) repair setup before hold, with that corner's own clock
  latencies (``setup_repair_corners``, commit 508804e).
- The response registers take one late clock buffer instead of two
  (508804e).
- The partition's ``clk_vault_out`` budget is the window of 500 ps either
  side of the mean ``clk_core`` arrival, from which sign-off counts
  (508804e; clocks chapter, section 8.2).
- The top's fast hold and ECO stages keep 300 ps of FF setup slack instead
  of 400 ps (bc38148).

The flow was started with ``make build/gsu_channel/12_finish.odb`` and then
``make -j2 signoff SIGNOFF_JOBS_gsu_top=14`` in a clean checkout, pulled to
the commits named below as they landed.

2 Partition
===========

The partition's stages up to detailed routing ran at commit bc38148. Its
slow ECO stopped twice with signal 11 in the setup repair on the routed
database: first in the rebuffering move (``GlobalRouter::getPinGridPositions``),
and, with that move left out, in resizing (``GlobalRouter::addDirtyNet``
from ``dbInst::swapMaster``), because no incremental global route was open
in that session. Commits 82b48c3 and ecf2185 limit the routed-layout
setup repair to sizing and threshold voltage swaps and open the incremental
global route first; the ECO then ran. The flow's figures are listed below,
setup at SS unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     +16.6 ps     n/a
   9_cts (both corners)              -12.4 ps     -0.6 ps      430 hold cells
   9_hold (SS alone, setup first)    +1.9 ps      +5.1 ps SS   282 hold cells
   9_hold_fast (FF alone)            +172.6 ps FF -0.4 ps FF   21 hold cells
   10_global_route (both corners)    -10.5 ps     -10.5 ps     101 hold cells, overflow 0
   11_detail_route                                             0 router violations
   11_eco (SS alone), routed         -25.7 ps     -29.9 ps SS  53 hold endpoints
   11_eco (SS alone), repaired       -3.2 ps      +5.3 ps SS   61 new or resized cells
   11_eco_fast (FF alone), routed    +164.8 ps FF +4.0 ps FF   44 new or resized cells
   ================================= ============ ============ ============================

The slow ECO's setup repair resized six cells and took the empty-beat test
into the divider clear off the worst paths; what it left was the path from
``rsp_ready`` into the return buffer's ``read_pending`` flags (-3.2 ps).
The fast ECO then routed every net again from new guides, so sign-off reads
a different routing from the one the slow ECO repaired on. The utilization
is 55 %.

Sign-off ended ``SIGNOFF FAIL gsu_channel (not signed off): 23 passed;
failed: clocks, sdc; open: slack`` (``runs/r25_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.025283 ns (at least 0), rsp_ready to u_return_buffer.done[9]_reg/D; 101 of 18633 endpoints miss, by 0.7804 ns in all
   fail pending/*: nothing fails under the pending row gsu_channel:clocks: remove the row
   fail pending/*: nothing fails under the pending row gsu_channel:sdc: remove the row

The clocks and sdc groups failed only on their pending rows, which r24 had
left and which nothing now matches: the response port registers stand
within 50 ps of the mean arrival with one late buffer, and the
``clk_vault_out`` window passes. Hold is met at SS, TT and FF in both modes.
The empty-beat test into the divider clear no longer fails. The paths that
miss run from ``rsp_ready``, 600 ps after the mean arrival, through eight
cells into the ``done`` and ``read_pending`` flags, whose clock pins stand at
306.5 ps against the mean arrival of 372.8 ps: the flags are clocked 66 ps
early. Commit 4607c8e gives both flags two late clock buffers, as the
``failed`` flags have; trial r25c (section 3) runs the partition again from
its tree stage with it.

3 Trial r25c: late clocks on the done and read_pending flags
============================================================

A clean checkout of commit 9658d69 took the partition's build of r25 up to
detailed placement and ran ``make signoff-gsu_channel`` from the tree stage
with four sign-off jobs, beside the top of r25. Setup is at SS unless
marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   9_cts (both corners)              -0.3 ps      -0.6 ps
   9_hold (SS alone, setup first)    +11.3 ps     +5.1 ps SS
   9_hold_fast (FF alone)            +171.0 ps FF +1.3 ps FF
   10_global_route (both corners)    -3.1 ps      -8.0 ps      overflow 0
   11_eco (SS alone), routed         -35.6 ps     -33.0 ps SS  55 hold endpoints
   11_eco (SS alone), repaired       -0.1 ps      +5.2 ps SS   63 new or resized cells
   11_eco_fast (FF alone), routed    +152.5 ps FF +4.4 ps FF   29 new or resized cells
   ================================= ============ ============ ============================

Against r25, the tree stage gained 12.1 ps and global route 7.4 ps of
setup. The routed layout read -35.6 ps at SS before the slow ECO and
-0.1 ps after it; the fast ECO's full reroute follows, so sign-off reads
another routing. Its sign-off run's slack group then read setup
-12.2 ps at SS, 45 endpoints, TNS -270 ps, from ``core_rst`` into
``issue_select[10]_reg``: the paths behind ``rsp_ready`` no longer lead.
The paths from ``core_rst`` were not read further, and the rest of that
run had not reported when this record was last written, so the partition
is not signed off with this change.

4 Top
=====

The top was placed on the partition views of r25 (flow at commit
ecf2185). Its figures are listed below, setup at SS unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -98.2 ps     n/a
   9_cts (both corners)              -14.7 ps     -22.4 ps
   9_hold (SS alone, setup first)    +3.5 ps      +5.1 ps SS
   9_hold_fast (FF alone)            +251.1 ps FF -22.9 ps FF  347 hold cells (RSZ-0064)
   10_global_route (both corners)    -67.0 ps     -33.6 ps     overflow 0
   ================================= ============ ============ ============================

The slow hold stage, which now repairs setup first, left +3.5 ps at SS,
against -21.0 ps in r24's second pass. The fast stage, at a guard of 300 ps
of FF setup slack instead of 400 ps, still left the die-switch inputs short
of hold at FF (``dsw_in[273]`` into ``u_dsw_pipe.west_stage[273]_reg``,
-22.9 ps; r24: -27.0 ps), so the guard is not the whole cause; the paths
have not been read further. Global route read -67.0 ps at SS with both
corners loaded, TNS -1,147 ps, and no overflow; its hold figure mixes the
corners as in r24. The worst setup paths at global route were not read
before this record was written. The detailed route started after
01:40 and was running when this record was last written; the top's ECO,
finish and sign-off had not run, and nothing of the top is signed off.

5 Not run
=========

The own checks, the netlist simulations and the hand-off views of r25 have
not run. The ``clk_vault`` latency file was not regenerated. The top flow
of r25 runs on the partition of r25, not of r25c.
