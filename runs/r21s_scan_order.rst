.. ===========================================================================
.. r21s_scan_order.rst : run record r21s, scan chains ordered by clock leaf
.. ===========================================================================

=====================================================
Run record r21s: scan chains ordered by clock leaf
=====================================================

1 Reason
========

The chains are stitched by location after global placement, before the
clock tree exists, so neighbouring flops on a chain often hang on different
clock leaves. In trial r21h the scan links held 4,926 of the partition's
5,954 hold cells at global route, and with the hold cells taken out 4,247 of
its scan links missed the 5 ps margin. On commit c85836a the tree stage of
the partition reported:

.. code-block:: text

   [INFO RSZ-0046] Found 6688 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -252.408 | -189421.672 | u_return_buffer.g_slot[12].slot_write_reg/SI
       final |      31 |      17 |            0 |   +19.0% | -41.665 | -3746.048 | u_vault_clock.u_vault_reset_sync.q_reg/D

On that tree, 7,674 of the 9,236 scan links joined two leaves. With the
hold cells taken out, every one of the 1,562 links within a leaf met the
margin with 18.8 ps or more, and 5,332 of the links between two leaves
missed it. A link between two leaves sees
their skew and the 5% derates on both branches below the net that they
share, about a tenth of the delay below that net.

Commit c85836a is the commit of run r21, whose partition constraints gave
the flow's two-corner sessions the slow corner's late ``clk_vault`` latency
with the fast corner's early one. That put about 1.2 ns of hold cells on
every crossing into the vault domain, and the setup, utilization and
overflow figures below carry it on both sides of the comparison (commit
ef20a8f changed it). The leaf changes and the scan-link figures do not
depend on it: run r23, with the fast corner's latency in the flow, placed
6,497 hold cells at the tree stage against 10,133 here.

2 Change
========

The tree stage orders each chain by leaf once the tree is built and
balanced, before the port budgets are read again and before any repair
(``flow/scripts/scan_order.tcl``, switched by ``scan_leaf_order`` in the
clock tree settings of both levels). Each chain is traced from its scan
input port, and each stretch between lockup latches is ordered on its own
with its first and last flops in place, so the ports, the lockup latches and
the chain end rule stay as stitched. The next leaf is the one with a flop
nearest to the last flop placed, where each tree level between that leaf and
the net that it shares with the last leaf counts as 4 um
(``scan_leaf_level_um``), and the flops of a leaf are walked nearest first.
The stage rewires SI, removes buffers left driving nothing and writes
``scan_chains.tsv`` and the chain report again. Global placement keeps its
own listing as ``scan_chains_placed.tsv``, which ``scripts/netlist_sim.py``
reads for the placed netlists.

3 Trial
=======

Trial r21s ran the partition from synthesis through global route with the
flow's make target on four threads, once with the step and once with
``scan_leaf_order`` set to 0 in a working copy of the settings. Both runs
share the synthesis and placement, whose DEF is identical to that of run
r21 of the same commit, and the tree stage without the step came within one
hold endpoint of run r21's (6,687). The command was:

.. code-block:: text

   make build/gsu_channel/10_global_route.odb

The tree stage printed:

.. code-block:: text

   scan order: 8639 scan links rewired, leaf changes 7674 before and 1705 after, links 11506 um before and 42588 um after
   [INFO RSZ-0046] Found 1671 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -267.799 | -173131.375 | u_request_queue.g_entry[12].entry_slot[0]_reg/SI
       final |      19 |       2 |            0 |    +9.6% | -41.646 | -5047.725 | u_vault_clock.u_vault_reset_sync.q_reg/D

Hold cells were counted by ``runs/probes/hold_cell_census.tcl``, scan
inputs under the margin by ``runs/probes/link_slack_probe.tcl`` on the tree
databases, utilization by ``scripts/check_floorplan.py`` and the corner
figures by ``runs/probes/stage_timing_probe.tcl`` in the functional mode,
on placement parasitics at the tree stage and on routes made again at
global route. Link lengths are Manhattan distances between cell centres.

4 Results
=========

The figures of both runs are listed below.

.. table::

   ============================================ =============== ===============
   Figure                                       Stitched        By leaf
   ============================================ =============== ===============
   Tree: leaf changes along the chains          7,674           1,705
   Tree: scan link length                       11,506 um       42,588 um
   Tree: scan inputs under 5 ps, no hold cells  5,339           343
   Tree: hold cells (HB4xp67, BUFx2, HB3xp67)   10,133 (10,122, 5,114 (5,106,
                                                10, 1)          7, 1)
   Tree: hold cells on scan links               5,521           357
   Tree: utilization                            69.6 %          64.1 %
   Tree: setup SS, WNS and TNS (probe)          -541.0 ps,      -433.0 ps,
                                                -48,743 ps      -35,394 ps
   Tree: hold SS and FF, WNS (probe)            -17.8 ps,       -23.5 ps,
                                                -42.3 ps        -42.3 ps
   Tree: setup FF, WNS (probe)                  +138.6 ps       +136.5 ps
   Global route: first route, overflow and      31,661,         26,260,
   wire length                                  462.4 mm        451.8 mm
   Global route: stage                          stopped         done
   Global route: final overflow and wire length n/a             33,273,
                                                                486.3 mm
   Global route: hold cells (HB4xp67, BUF,      n/a             5,353 (5,161,
   HB3xp67)                                                     191, 1)
   Global route: scan links padded              n/a             451
   Global route: utilization                    n/a             65.2 %
   Global route: setup and hold (flow)          n/a             -518.5 ps,
                                                                -31,275 ps,
                                                                -67.6 ps
   Global route: setup SS, WNS and TNS (probe)  n/a             -508.7 ps,
                                                                -28,475 ps
   Global route: hold SS, WNS and TNS (probe)   n/a             -37.4 ps,
                                                                -75.4 ps
   Global route: setup FF, WNS and TNS (probe)  n/a             -20.4 ps,
                                                                -38.5 ps
   Global route: hold FF, WNS and TNS (probe)   n/a             -97.0 ps,
                                                                -1,364 ps
   ============================================ =============== ===============

Without the step the partition did not pass global route. After the first
route its setup repair reached the 70% utilization that repair may use,
and the stage ended:

.. code-block:: text

   final |     166 |     641 |       47 |      7 |     4 |    -0.1% | -124.529 |     -888.8 |    -1724.0 |    124 | vault_wr_data\[80\]_reg/D
   [ERROR RSZ-0025] max utilization reached.

With the step the tree stage held 5,019 fewer hold cells, 5.5 points of
utilization, and global route completed. Both runs overflowed in global
routing, and at the first route the run without the step overflowed more
(31,661 against 26,260), so the overflow is not caused by the longer
chains. Global route's repair found 425 hold endpoints, and at
its end the census counted 239 more hold cells than at the tree stage, 110
of them on scan links. The scan wire cannot be told apart in the routes,
because every scan link shares its net with the flop's functional loads, so
the cell-to-cell length above stands for it.

The worst setup paths are crossings from ``clk_core`` into the vault port
registers. At the tree stage ``u_vault_gearbox.build_addr[100]_reg`` reaches
``vault_cmd_addr[100]_reg`` through six ``HB4xp67`` cells of the tree
stage's hold repair, -433.0 ps at SS with the step, and the same path of bit
121 stands at -541.0 ps without it. At global route
``u_vault_clock.u_vault_reset_sync.reset_reg`` into ``vault_wr_data[72]_reg``
reads -518.5 ps. The worst hold of the scan inputs in both runs follows
``u_vault_clock.u_vault_clock_mux.clk_func_reg``, a scan flop clocked from
the divider's root buffer at about 65 ps at SS, whose successor on the
chain takes its clock some 300 ps later (-34.6 ps at FF after repair with
the step, -22.7 ps without).

The partition still misses the specification's 58% in this outline. The
global route database with the step holds 6,082.3 um2 of cells, 541.7 um2
of them hold cells, and without any hold cell it would hold 5,540.6 um2,
59.4% of the core.

5 Orders tried
==============

The order of the leaves was chosen on the tree database of the trial before
the step, with the hold cells not yet in, by timing the scan inputs after
each order at both corners on placement parasitics. The results are listed
below.

.. table::

   ================================================= =============== ===========
   Order of the leaves                               Under 5 ps      Link length
   ================================================= =============== ===========
   Stitched, as placed                               5,366           11.5 mm
   Mean position of each leaf on the stitched path   1,027           43.0 mm
   Nearest leaf next                                 1,216           36.5 mm
   Nearest leaf next, 2 um per tree level            649             39.1 mm
   Nearest leaf next, 4 um per tree level            347             42.6 mm
   ================================================= =============== ===========

Within every order the leaves stay together, so the number of leaf changes
is 1,705 in each. Most of the length is spent inside the leaves, which hold
about 10 flops over 13 by 10 um, interleaved with their neighbours. The
level weight was set at 4 um. Weighting the next leaf instead by how much
later its clock arrives at FF gave 1,332, because the derates below the
shared net count for more than the skew.

6 Scan flush
============

The scan flush ran on the netlist written from the global route database of
the run with the step:

.. code-block:: text

   python3 scripts/netlist_sim.py scan-flush --stage 10_global_route
   PASS scan chains gsu_channel: 9246 scan flops on 10 chains
   PASS scan flush gsu_channel: 10 chains, lengths 699 to 950, each with its expected length and inversion
   FAIL scan flush gsu_top: missing build/gsu_top/10_global_route.odb, build/gsu_top/scan_chains.tsv

With the tenth link of chain 3 in the new listing bypassed in a scratch
copy of the same netlist, the flush failed on that chain:

.. code-block:: text

   python3 scripts/netlist_sim.py scan-flush --stage 10_global_route --inject short-chain
   FAIL scan flush gsu_channel: chain 3 expected length 950, true, seen length 949, inverted

The floorplan check traced every chain of both databases from ``scan_in[k]``
to ``scan_out[k]`` with no change of clock tree.

7 Not checked
=============

The top was not built. The step ran once at the top, on run r20's tree
database of the older clock structure, and took the leaf changes of its
eight chains from 9,740 to 1,524 and the link length from 29.9 to 41.2 mm in
12 s. That database was neither saved nor timed.
No run was routed in detail, so the ECO stage, extraction, sign-off, the
shift mode and the final utilization were not reached. The flush checks
each chain's length and inversion, not the order of its flops. Flat timing
was not run.
