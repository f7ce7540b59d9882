.. ===========================================================================
.. r23m_partition_trials.rst : trials r23l and r23m, partition to global route
.. ===========================================================================

=====================================================================
Trials r23l and r23m: late response registers, outline and scan order
=====================================================================

1 Reason
========

Sign-off of run r23 left the partition with one setup miss, -14.7 ps at SS
on 20 endpoints, all of them paths from ``rsp_ready`` into the return
buffer's failed flags and spare slot count (run record r23, section 4.2),
and with 66.5 % final utilization against 58 %. Three changes had been made
for these since r23's commit and had not been run together: delay buffers
at the clock pins of the registers behind ``rsp_ready``
(``cts_late_registers``), the scan chains ordered by clock leaf after the
tree (trial r21s), and the outline of 147.312 x 72.09 um (trial r21o).

2 Runs
======

Both trials ran the partition's tree stage and global route on four
threads at low priority beside run r23, in worktrees of their own.

- r23l: r23's placement (commit 79b1207) with one delay buffer at each of
  the 58 flags and counts.
- r23m: the partition from synthesis at commit 1876695, which holds the
  outline, the scan order and two delay buffers at each flag and count. A
  second pass of the tree stage and global route added the 76 response
  registers (``rsp_*_reg``) to the list, since they were then the worst
  endpoints.

The tree stage of r23m printed:

.. code-block:: text

   clock tree: 52 registers u_return_buffer.failed*_reg clocked 2 delay buffers late
   clock tree: 6 registers spare_slots*_reg clocked 2 delay buffers late
   clock tree: 76 registers rsp_*_reg clocked 2 delay buffers late
   scan order: 8668 scan links rewired, leaf changes 7799 before and 1869 after, links 11648 um before and 42225 um after
   [INFO RSZ-0032] Inserted 1589 hold buffers.

3 Results
=========

The flow's figures are listed below, setup at SS and hold over SS and FF.

.. table::

   ============================== =============== =============== =============== ===============
   Figure                         r23             r23l            r23m, first     r23m, second
   ============================== =============== =============== =============== ===============
   Outline (um)                   140.94 x 67.77  140.94 x 67.77  147.312 x 72.09 147.312 x 72.09
   Tree: hold cells               6,497           6,494           1,590           1,589
   Tree: utilization              66 %            66 %            54 %            54 %
   Tree: setup WNS, TNS (ps)      -8.7, -29.5     +0.3, 0         -18.4, -144.0   -18.4, -93.0
   Global route: utilization      66 %            66 %            54 %            55 %
   Global route: overflow         0               0               0               0
   Global route: setup WNS (ps)   -30.3           -18.2           -23.8           -16.9
   Global route: setup TNS (ps)   -749.4          -529.7          -1,022.0        -456.9
   Global route: hold WNS (ps)    -17.9           -55.4           -20.0           -8.1
   Worst setup endpoint           failed[28]      failed[18]      rsp_data[22]    rsp_data[24]
   ============================== =============== =============== =============== ===============

The scan order took the tree stage's hold cells from 6,497 to 1,590, and
with the new outline the partition stands at 55 % at global route against
its 58 % goal, where run r23 ended at 66.5 %. Every setup miss left at
global route still starts at ``rsp_ready``, now at the response registers
and the return buffer's done and read-pending flags, which are not on the
list. The hold figure of r23l is a scan link into
``u_return_buffer.g_slot[3]``; with the chains ordered by leaf, r23m's
worst hold at global route reads -8.1 ps.

The flow now clocks the flags, the count and the response registers two
delay buffers late.

4 Not checked
=============

No trial was routed in detail, so the ECO, extraction, sign-off and the
final utilization were not reached. The late registers' distance from the
mean clock arrival, which the sign-off's port skew check bounds, was not
measured. The top was not built in the new outline with this partition.
