.. ===========================================================================
.. r23_full_run.rst : runs r21 to r23, make signoff of the new clock structure
.. ===========================================================================

====================================================================
Runs r21 to r23: ``make -j2 signoff`` of the root scan mux structure
====================================================================

1 Runs
======

Each run is one ``make -j2 signoff SIGNOFF_JOBS_gsu_top=14`` in a fresh
clone of the commit named below, with the top's sign-off given fourteen
jobs in place of ten so that its macro, drop and routing checks need not
wait for the timing jobs. Runs r21 and r22 were stopped on purpose, each for
a fault that its own logs showed, and the fix went into the next run.

.. table::

   ==== ======== ============================== ================================================
   Run  Commit   Reached                        Outcome
   ==== ======== ============================== ================================================
   r21  c85836a  partition global route         Stopped: the vault latency envelope put about
                                                1.2 ns of hold cells on each crossing into the
                                                vault domain (section 2)
   r22  ef20a8f  partition detailed route       Stopped to take the tree stage's speed fix
                                                (section 3); partition tree stage equal to
                                                r23's, global route -27.1 ps (r23: -30.3 ps)
   r23  79b1207  partition sign-off run, top    The top's tree stage stopped on the partition
                 from the tree stage again      view's table format (section 5) and was run
                                                again in the same clone with the reader of
                                                commit bf9391a
   ==== ======== ============================== ================================================

2 Run r21: the vault latency envelope
=====================================

The partition's constraints took the ``clk_vault`` source latency from
``constraints/gsu_channel_vault_latency.sdc``, measured on run r20's layout.
In the flow's two-corner sessions that file gave the slow corner's late
figure (275.9 ps) and the fast corner's early one (112.6 ps), so at FF the
vault clock stood 145 ps later than its own figure (131.3 ps). Hold repair
at the tree stage then held every path from ``clk_core`` into the vault
domain at FF, and the cells it used took about 1.2 ns at SS:

.. code-block:: text

   hold13591/Y (HB4xp67_ASAP7_75t_R)   131.7 3593.7
   hold5448/Y (HB4xp67_ASAP7_75t_R)    118.5 3712.4
   hold13592/Y (HB4xp67_ASAP7_75t_R)   186.1 3898.6
   ...
   vault_cmd_addr[121]_reg/D                 4635.9
   -541.0   slack (VIOLATED)
   Design area 6488 um^2 70% utilization.
   Total           931856        615260    66.03%   21 / 25 / 31633

Global route ran 16 minutes and ended with 31,633 overflows. Since commit
ef20a8f the flow's sessions take the fast corner's figures for both sides,
so hold is repaired at FF against the vault clock's own arrival, and at SS
the flow sees the vault clock up to 145 ps early; sign-off and the views
keep one corner a session. The generator, ``scripts/vault_latency.py``,
writes the same text.

3 Run r22: the tree stage's speed
=================================

Run r22 took ef20a8f. Its partition tree stage read setup -8.7 ps and 66 %
utilization, and global route ended with no overflow. On the top, the tree
stage of trial r21c had run about two hours. In the gate rounds of
``clock_balance.tcl`` each branch read its arrival again after the branch
before it had been padded, and in the leaf pass each leaf's count was read
after the last leaf's buffers went in, so the timer updated the design
once a gate and once a leaf. Commit 79b1207 takes every count from one
timing state. The partition's tree stage of run r23 printed every figure
of run r22's unchanged, and the top's balance of 124 branches, 1,819 gate
and 135 leaf delay buffers took 13 minutes. The two partitions' global
routes then read -30.3 and -27.1 ps, a difference that was not traced.

4 Run r23: partition
====================

4.1 Flow
--------

The partition's stages are listed below with the flow's own figures at SS
(setup) and at SS and FF (hold).

.. table::

   ======================= ============ =========== =========== ===============
   Stage                   Utilization  Setup WNS   Hold WNS    Other
   ======================= ============ =========== =========== ===============
   Detailed placement      52 %         +0.9 ps     n/a
   Tree                    66 %         -8.7 ps     -2.6 ps     6,497 hold cells
   Global route            66 %         -30.3 ps    -17.9 ps    overflow 0, 503
                                                                hold cells
   Detailed route                                               0 violations
                                                                (22 min 44 s)
   ECO (extracted)         67 %         -32.7 ps    +1.9 ps     245 hold cells
   ======================= ============ =========== =========== ===============

The tree put the partition's registers at SS from 339.8 to 382.1 ps after
its ``clk_core`` pin (driving cell included), the vault registers from 318.0
to 323.9 ps after the ``clk_vault`` pin, and ``clk_vault_out`` at 235.8 ps.

4.2 Sign-off
------------

The partition's whole sign-off run ended:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row gsu_channel:electrical: remove the row
   OPEN  slack        25 of 30 items passed
         fail setup/func/SS: -0.014697 ns (at least 0), rsp_ready to u_return_buffer.failed[28]_reg/D; 20 of 18632 endpoints miss
         fail hold/func/SS: -0.010326 ns (at least 0), beat_slot[4]_reg/QN to vault_cmd_tag[4]_reg/D; 4 of 18632 endpoints miss
         fail hold/func/TT: -0.002548 ns (at least 0), beat_slot[4]_reg/QN to vault_cmd_tag[4]_reg/D; 1 of 18632 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row gsu_channel:clocks: remove the row
   OPEN  sdc          21 of 23 items passed
         fail output_delay/func: clk_vault_out: [0.3351, 0.8351] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
   SIGNOFF FAIL gsu_channel (not signed off): 22 passed; failed: clocks, electrical; open: slack, sdc

The dividers behind one root buffer and the ``div_clear`` port register on
the tree (design review D9, P2) cleared clocks and electrical, so both rows
were removed. The ``clk_vault_out`` budget counts from the clock's edge at
the pin, as its path starts ahead of the tree. Judged against the pin edge
(``against = "pin"`` in the project's sign-off file), ``signoff run --only
sdc`` on this layout passed every item, but that entry moves a locked
budget and the lock check refuses it (``fail against: 1 files that are not
locked set timing.port.against``), so it was taken out again and the sdc
row stays open.

The setup misses are the return buffer's failed flags and spare slot count,
which take ``rsp_ready`` 600 ps after the mean clock edge through eight
cells and a fanout of 25, and whose own clock arrives early of the mean:

.. code-block:: text

   0.3621 ^ u_return_buffer.failed[22]_reg/CLK    (reference register)
   0.6000    0.9621 v input external delay
   ...
   1.2537 ^ u_return_buffer.failed[28]_reg/D
   1.3059 ^ u_return_buffer.failed[28]_reg/CLK
   -0.0147   slack (VIOLATED)

Trial r23l reran the tree stage and global route on r23's placement with
one delay buffer at the clock pin of each of those 58 registers: setup +0.3
ps at the tree stage and -18.2 ps at global route, against -8.7 and -30.3
ps. The flow now gives them two (``cts_late_registers``, commit 9451610).
The same trial read hold -55.4 ps at global route on scan links into
``u_return_buffer.g_slot[3]``, which the ECO repairs in every run.

The hold misses are a path from ``clk_core`` into the vault domain at SS,
where sign-off takes the vault clock's late latency of run r20's layout
(275.9 ps). That file is regenerated from the final layout of the next run
with a routed top.

A sizing-only setup repair in the ECO was tried once on r23's routed
partition: -28.1 to -25.8 ps on extracted wires, after which the
incremental global route stopped with congestion (GRT-0116). It was not
kept.

The own floorplan check passes 52 items on the final partition and reads
the final utilization as 66.5 % against 58 %, which stands in the pending
list.

5 Run r23: top
==============

The top's tree stage stopped after 29 minutes:

.. code-block:: text

   Error: cts.tcl, 171 clock trunk: no insertion delay for gsu_channel/clk_core in build/gsu_channel/abstract_slow.lib

The partition views are written as tables of the pin's slew since commit
4f38397, and the trunk read the insertion delay as one value, which trial
r21c's view still had. The trunk now interpolates the view's
``max_clock_tree_path`` at the slew that the pin sees (370.0 ps at 25 ps in
this view). The clone took that one file, ``flow/scripts/clock_trunk.tcl``
of commit bf9391a, and make ran again from the top's tree stage, which is
the only stage that reads it.

5.1 Tree and global route
-------------------------

The top's tree stage, run again at 23:17, took 22 minutes, and global route
ran on the partition's final views of r23. Its first route stopped on a
die-switch stretch whose register pin straddles a router tile edge:

.. code-block:: text

   [ERROR GRT-0263] Pin(s) _51559_/Y not covered in net u_dsw_pipe.west_stage\[55\].

The bus stage of commit 35b9baf (found in trial r21o) ends each stretch at
the route point within two tiles of its pin whose via stack reaches lowest.
That file was copied into the clone and the global-route stage run again by
its command line, because ``dsw_repeaters.tcl`` is also an input of the
placement stages and make would have placed the top again. The figures are
listed below with the flow's report at SS and FF.

.. table::

   ======================================= ================ ================
   Figure                                  r23              r21c (trial)
   ======================================= ================ ================
   Tree: hold cells                        45               9,014
   Tree: setup WNS, TNS                    -37.9, -195.6 ps n/a
   Hold stage: hold cells, hold WNS        203, +5.1 ps     105
   Global route: overflow                  0                0
   Global route: setup WNS, TNS            -68.8, -1,395 ps -247.9,
                                                            -18,053 ps
   Global route: hold WNS                  -13.8 ps         -5.6 ps
   Die-switch stretches in their rows      1,152 of 1,152   n/a
   Utilization                             50 %             n/a
   ======================================= ================ ================

At SS on placement parasitics the tree put the partition registers at
654.4 ps (trunk to the pins about 289 ps and the view's 370.0 ps at the
pin's slew), the top's ``clk_core`` registers at 662.6 ps, the link
registers at 657.2 ps and the two die-switch columns at 660.9 and 658.7 ps,
and each forwarded vault clock at its port 669 to 680 ps after
``clk_core``. The index loop of trial r21c no longer shows. The worst
setup paths at global route are the address generator's stride and
accumulator adders (-68.8 and -62.2 ps), which synthesis now maps by delay
(probe r23a), then ``index_ret_tag`` into ``head_present`` (-46.1 ps) and
the steering crossbar into the request ports (-43.8 ps).

6 Not run
=========

The top's detailed route was started from this global route in the same
way, on twelve threads. Its passes read 35,068, 8,493, 7,903, 514, 59, 35
and 33 violations at 24 to 29.5 GB, and in the next pass it grew to 49 GB
and was killed for memory:

.. code-block:: text

   Out of memory: Killed process 11461 (openroad.bin) total-vm:50422880kB, anon-rss:48970864kB

Run r20's route peaked at 27.7 GB on twelve threads. The top now routes on
eight threads (``gsu_top_ROUTE_THREADS`` in ``mk/flow.mk``). The top's ECO, finish,
sign-off, the own checks (flat timing with its insertion, skew, crossing,
latency and view comparisons, the floorplan check of the final top), the
netlist simulations of the final netlists and the hand-off were not run for
r23, and ``scripts/vault_latency.py`` was not run, since it needs the final
layouts of both levels. The ``runs/signoff.csv`` rows of the partition are
r23's and those of the top still r20's.
