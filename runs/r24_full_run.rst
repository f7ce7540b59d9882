.. ===========================================================================
.. r24_full_run.rst : run r24, both levels with the five port-level mends
.. ===========================================================================

===========================================================
Run r24: both levels with the divider, reset and hold mends
===========================================================

1 Reason
========

Running the unit against its documents from its ports found five faults
(design review, rows F1 to F5): a vault clock high phase cut to 1000 ps at a
divider stop, whole packets dropped by a link reset, ports that could offer
power-up values because the dividers stopped before their domains took any
edge, hold repaired at one corner only, and link port budgets that counted
from the mean link register arrival rather than from ``clk_link_out``. The
RTL mends (commits efff58a, c4f93fd and dc69bde) and the flow and
constraint mends (commit 75c3c19, trial r24a) were laid out together in one
run of both levels, as one ``make -j2 signoff`` in a clean checkout.

2 Partition
===========

The partition ran from a clean checkout of commit dc69bde: synthesis at
15:46, the final database at 16:33, and sign-off beside the top's flow. A
first start at commit 75c3c19 was stopped after its tree stage, which read
setup -95.8 ps at SS from the ``core_rst`` pin into the divider's clear
register behind the root buffer: the clear register had begun to read
``core_rst`` with the power-up mend, and the pin's 600 ps budget left too
little time there. Commit dc69bde registers ``core_rst`` for the two clear
registers (``noscan_core_reset``).

The flow's figures are listed below, setup at SS unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   9_cts (both corners)              -6.7 ps      -0.6 ps      432 hold cells
   9_hold (SS alone)                 -0.3 ps      +5.1 ps SS   282 hold cells, 284 endpoints
   9_hold_fast (FF alone)            +171.7 ps FF +0.2 ps FF   22 hold cells, 43 endpoints
   10_global_route (both corners)    -9.1 ps      -2.6 ps      overflow 0
   11_detail_route                                             0 router violations
   11_eco (SS alone), before repair  -34.9 ps     -30.5 ps SS  58 hold cells, 58 endpoints
   11_eco_fast (FF alone), routed    +157.7 ps FF +3.2 ps FF   29 cells, 0 router violations
   ================================= ============ ============ ============================

The slow ECO found 58 endpoints short of hold at SS on the routed layout,
the vault-domain crossings that the two-corner sessions see against the
fast corner's ``clk_vault`` latency, and repaired them. The finish stage's
own report, in a two-corner session, read -76.6 ps on a ``clk_vault`` path
from the vault reset synchronizer, which the same latency makes 145 ps too
pessimistic at SS. Sign-off does not show that path.

Sign-off ended ``SIGNOFF FAIL gsu_channel (not signed off): 23 passed;
failed: clocks; open: slack, sdc`` (``runs/r24_channel_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.036662 ns (at least 0), vault_wr_data[18]_reg/QN to u_vault_clock.noscan_divider_clear_reg/D; 90 of 18633 endpoints miss, by 0.7814 ns in all
   fail port_skew/func/SS/clk_core: 0.055286 ns (at most 0.05), rsp_data[37]_reg/CLK at 0.3921, mean 0.3368; 6 of 630 port registers over
   fail output_delay/func: clk_vault_out: [0.3368, 0.8368] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

Hold is met at SS, TT and FF in both modes (+3.0 to +4.0 ps), against
-10.3 ps at SS in r23. The worst setup path is the power-up mend's
empty-beat test, a 416-input AND tree from the vault command register into
the divider's clear register: the vault registers launch at 497 ps and the
clear register behind the root buffer captures at 53 ps. No stage of the
flow repaired it, because the two-corner sessions give ``clk_vault`` the FF
latency at SS, where the late launch looks 145 ps early, and the SS-alone
stages repair hold only. The paths behind ``rsp_ready`` into the return
buffer's ``done`` and ``read_pending`` flags follow at -20.4 ps. The clocks
check fails on six response registers that the flow clocks two delay
buffers late for those paths (trial r23m), since they are also the
``rsp_*`` port registers. The utilization is 55.0 % of the core against
58 %, and the own floorplan check passes it. Sign-off of the pending file
with the new rows (``signoff run --only clocks,slack,sdc``) reads each of
the three as open.

3 Top
=====

The top's first pass placed the top on the partition's final views from
16:38, and its tree stage ran from 16:50 to 17:10. The tree stage read setup -384.4 ps at SS and hold
-220.2 ps, and it had put up to six hold cells, about 1 ns, on each
``link_req_data`` bit:

.. code-block:: text

   Startpoint: link_req_data[372] (input port clocked by clk_link_out)
   Endpoint: u_link_ingress.link_beat_data[372]_reg
      653.5  653.5   clock network delay (propagated)
      900.0 1553.5 v input external delay
   ... six HB4xp67 hold cells ...
     -154.1   slack (VIOLATED)      (hold stage at SS alone)

``clk_link_out`` is a generated clock of the link gate, so with both
corners in one session its latency mixes them, as ``clk_link``'s does on
the crossings to ``clk_core``, and the tree stage repaired false hold
misses on the link inputs. The tree stage padded ``clk_link_out`` to
653.4 ps against the link registers' mean of 658.0 ps with ten delay
buffers, as intended. The global route that followed had not ended after
91 minutes, still repairing, when it was stopped. Commit 868b57a leaves
link port hold to the one-corner hold stages, and the top was run again
from its placement.

The second pass is recorded in section 4.

4 Top, second pass
==================

The top was placed again from 18:43 at commit 868b57a, on the same
partition views. Its figures are listed below, setup at SS unless marked.

.. table::

   ================================= ============ ============ ============================
   Stage                             Setup        Hold         Cells
   ================================= ============ ============ ============================
   8_detail_place (ideal clocks)     -105.0 ps    n/a
   9_cts (both corners)              -12.6 ps     -25.4 ps     2,582 hold cells
   9_hold (SS alone)                 -21.0 ps     +5.0 ps SS   587 hold cells, 690 endpoints
   9_hold_fast (FF alone)            +246.2 ps FF -27.0 ps FF  405 hold cells, 1,116 endpoints
   10_global_route (both corners)    -64.0 ps     -38.9 ps     overflow 0
   ================================= ============ ============ ============================

The tree stage padded ``clk_link_out`` to 653.4 ps against the link
registers' mean arrival of 658.0 ps, and the partition registers, the top's
``clk_core`` registers and the link registers stand at 657.8, 661.2 and
658.0 ps (flow estimate at SS). At global route the link groups meet setup
(``clk_link`` +36.3 ps, ``clk_link_out`` +290.9 ps), and the worst paths
run from the index buffer's read pointer into its held words (-64.0 ps) and
from the index register file into the lane addresses (-56.2 ps).

The fast hold stage left the die-switch inputs at -27.0 ps at FF
(RSZ-0064): their 550 ps budget leaves less than the stage's 400 ps of FF
setup slack, so it inserted no hold cell there. The two-corner global route
reads its hold figure with the link crossings and ports cut.

Detailed routing started at 19:29. The routed-layout ECO at both corners,
the finish and the top's sign-off had not run when this record was last
written, and nothing of the top is signed off.

5 Not run
=========

The own checks, the netlist simulations and the hand-off views of r24 have
not run. The ``clk_vault`` latency file was not regenerated, since that
needs the final layout of both levels.
