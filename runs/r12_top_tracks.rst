.. ===========================================================================
.. r12_top_tracks.rst : top with its blocks on its tracks
.. ===========================================================================

==========================================
Run r12: top with its blocks on its tracks
==========================================

Run r12 took the top from its floorplan stage on with the flow of commit
42fe394 (partitions at 10.368 + 150.768 k um, SRAMs on the M4 tracks,
die-switch bits clear of the M6 straps), on the routed partition views of
r08. It had reached the detailed routing stage when the session that ran it
closed; the figures below are the flow's own reports of the stages it
finished.

1 Pin access
============

OpenROAD's ``pin_access`` on the placed database (``8_detail_place.odb``),
with the flow's routing layers, found an access point for every pin:

.. code-block:: text

   #macroGenAp            = 5586
   #macroValidPlanarAp    = 5586
   #macroNoAp             = 0
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 259610

In run r11e the same partitions, 18 nm off the top's M3 tracks, stopped
detailed routing with ``DRT-0073`` on two ``clk_core`` pins.

2 Stages
========

.. table::

   ======================================= ============ ============ ============
   Figure (flow reports)                   placement    tree         global route
   ======================================= ============ ============ ============
   Setup WNS, SS                           -147.3 ps    -315.9 ps    -579.9 ps
   Setup TNS                               -71,886 ps   -200,923 ps  -563,095 ps
   Hold WNS, FF                            +18.9 ps     -37.6 ps     -48.1 ps
   Hold buffers added in the stage         n/a          522          n/a
   Overflow, first and repaired route      n/a          n/a          0 and 0
   ======================================= ============ ============ ============

The tree stage balanced the partition registers (688.5 ps at SS), the top's
``clk_core`` registers (688.0 ps) and the link registers (695.4 ps), and
delayed 42 clock gates. Hold repair in the tree stage started from -199.7 ps
at the die-switch stage 1 inputs and stopped at -41.6 ps with 522 buffers
(r11e: 6,210).

After global routing no die-switch bit is among the reported setup paths
(r11e: -506.7 ps on bit 101). The worst paths are clock-gate enable and
index-buffer paths of ``u_steer_xbar`` and ``u_index_buffer``, about 900 ps of
logic; the worst of them, at -579.9 ps, starts with two ``HB4xp67`` hold cells
(250 ps) that hold repair put after ``u_steer_xbar.g_group[0].vault_held[6]_reg``,
whose output also feeds a scan link.

3 Detailed routing
==================

Detailed routing ran with eight threads and the flow's six optimization
passes. Its first pass ended with 31,283 violations in about 12 minutes, and
its first optimization pass took about 16 minutes with 25 GB of memory. The
session closed during the later passes, so the top has no routed database,
GDS or sign-off run from this run.
