.. ===========================================================================
.. r27_full_run.rst : run r27, both levels with the divider's scan exclusion
.. ===========================================================================

=========================================================================
Run r27: both levels with the divider bit off the chains, did not finish
=========================================================================

1 Reason
========

Run r26's own checks found the partition's vault divider high bit on a scan
chain: synthesis had named it ``u_vault_clock.u_vault_clock_mux.clk_func_reg``
after the clock mux input, and the scan swap keeps off the chains only the
flops named ``noscan_``. Run r27 lays out both levels again with that flop
named ``noscan_count[1]_reg`` and unscanned, with the partition's setup
margin of 15 ps and its divider clear register clocked two delay buffers
late (the two misses of r26's partition sign-off), and with the link tree's
root net renamed in the tree stage (commit a95f423), which no layout had run.

2 First partition (commit 6815e4c)
==================================

A clean checkout of commit 6815e4c ran ``make -j2 signoff
SIGNOFF_JOBS_gsu_top=14`` from an empty build folder. The partition took
one hour from synthesis to the final database, and its sign-off ended
``SIGNOFF OPEN`` on slack and clocks (``runs/r27a_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.002763 ns (at least 0), req_addr[23] to request_addr[23]_reg/D; 3 of 18633 endpoints miss, by 0.003791 ns in all
   fail port_skew/func/SS/clk_core: 0.053477 ns (at most 0.05), u_return_buffer.read_pending[1]_reg/CLK at 0.3901, mean 0.3366; 5 of 630 port registers over

Against r26's partition (-13.0 ps on 42 endpoints, port skew 56.0 ps on 41
registers) the path into the divider clear register no longer misses. The
three endpoints that still miss are input paths from ``req_addr[23]``,
``req_index`` and ``rsp_ready``, 600 ps after the mean arrival; the done
flags behind ``rsp_ready`` meet setup by 2.5 ps. Every other group passed,
mutants at 96.7 % and the power figure at 9.11 mW.

This synthesis passed the kept-wire selection to ``splitnets`` as one
braced word, which matched no wire, so the divider bit kept the name
``clk_func_reg`` and stayed on its chain. The new clock-source check of
``check_floorplan.py`` failed on this placement as it does on r26's:

.. code-block:: text

   PASS flops that a clock comes from found (1)
   FAIL every flop that a clock comes from is named *noscan_* (1 are not, first u_vault_clock.u_vault_clock_mux.clk_func_reg)
   FAIL no flop that a clock comes from is scanned (1 are, first u_vault_clock.u_vault_clock_mux.clk_func_reg)

At the top, on the views of this partition, the flow had reached global
route when the run was stopped. Its figures, setup at SS:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -85.5 ps     n/a
   9_cts (both corners)              -2.8 ps      -22.2 ps
   9_hold (SS alone, setup first)    +1.8 ps      +5.1 ps SS
   9_hold_fast (FF alone)            +224.6 ps FF -33.0 ps FF  384 hold cells (RSZ-0064)
   10_global_route (both corners)    -104.3 ps    -30.7 ps     46 hold cells
   ================================= ============ ============ ============================

The fast hold stage again leaves the die-switch inputs short at FF
(``dsw_in[227]`` into ``u_dsw_pipe.west_stage[227]_reg``, -33.0 ps), as in
r26 (-35.0 ps). The path report gives the cause: at FF the input counts
from the mean clock arrival, 322.1 ps, and the west stage takes its clock at
426.5 ps, 104.4 ps later, so the input path needs 122.6 ps with uncertainty
and the hold time and has 89.6 ps (one hold cell and three buffers). The
tree stage pads each die-switch column to the partitions' registers at SS;
the columns' branches run to the die's edges, and their wire delay does not
shrink with the cells at FF, so at FF they stand well after the mean. The
repair stops at its FF setup guard of 300 ps (RSZ-0064), because the
die-switch inputs' 550 ps budget leaves them less than that. Balancing the
columns at FF as well, or a tree for them with less wire, is the next step;
neither has been tried. At global route the worst path runs from
``u_steer_xbar.g_group[2].vault_held[4]_reg``, clocked at 696.9 ps, to
``req_data[197]_reg``, clocked at 614.4 ps, through two placement buffers
of fanout 15 and 28 and a wire of 141 ps with a 428 ps slew (-104.3 ps,
against -69.2 ps in r26 on another path).

3 Second start (commit 4407988)
===============================

Commit 4407988 passes the selection as separate words. A synthesis of the
partition's RTL with that line names both divider flops ``noscan_count[0]_reg``
and ``noscan_count[1]_reg``. The checkout was pulled to that commit and
``make -j2 signoff SIGNOFF_JOBS_gsu_top=14`` started again on the same
build folder; the new synthesis reran every stage of both levels. Its scan
netlist keeps six partition flops off the chains, ``noscan_count[1]_reg``
among them, and the floorplan check of its global placement passes all 54
checks, the clock-source ones among them:

.. code-block:: text

   PASS flops that a clock comes from found (1)
   PASS every flop that a clock comes from is named *noscan_* (0 are not)
   PASS no flop that a clock comes from is scanned (0 are)

The partition took an hour again. Its figures, setup at SS unless marked:

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   9_hold_fast (FF alone)            +186.3 ps FF -2.2 ps FF
   10_global_route (both corners)    +10.4 ps     -3.1 ps
   11_eco (SS alone), routed         -2.9 ps      -21.5 ps SS  19 hold endpoints
   11_eco (SS alone), repaired       +16.5 ps     +5.1 ps SS   34 new or resized cells
   11_eco_fast (FF alone), repaired  +175.7 ps FF +3.1 ps FF   52 cells, 104 nets routed again
   ================================= ============ ============ ============================

Its sign-off ended ``SIGNOFF OPEN gsu_channel (not signed off): 24 passed;
open: slack, clocks`` (``runs/r27_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.000988 ns (at least 0), req_addr[21] to request_addr[21]_reg/D; 2 of 18632 endpoints miss, by 0.001319 ns in all
   fail port_skew/func/SS/clk_core: 0.058729 ns (at most 0.05), u_return_buffer.failed[14]_reg/CLK at 0.4001, mean 0.3414; 156 of 630 port registers over

Setup now misses by 1.0 ps on two request inputs (``req_addr[21]``, ``req_data[29]``), 600 ps after the mean
arrival. The port skew is worse than in the first partition (53.5 ps on
five registers): 156 port registers stand more than 50 ps after the mean,
the return buffer's flags with two late delay buffers among them, which
the paths from ``rsp_ready`` need. Every other group passed, the power
figure at 9.12 mW, utilization 55.1 % and mutants 96.7 %. The late flags
cannot keep both setup and port skew with whole delay buffers; the next
step is to derive the ``rsp_ready`` and ``req_*`` input budgets from the
top's flat timing of this layout, as the architecture's derived budgets
allow, which has not been done.

The top started from these views at 01:47 and was in placement when this
record was written. The run did not finish: its build folder was lost with
the machine before the top had a result, and the top has no result of this
run.
