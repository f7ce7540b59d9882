.. ===========================================================================
.. r12_top_tracks.rst : top with its blocks on its tracks
.. ===========================================================================

==========================================
Run r12: top with its blocks on its tracks
==========================================

Run r12 took the top from its floorplan stage to GDS with the flow of commit
42fe394 (partitions at 10.368 + 150.768 k um, SRAMs on the M4 tracks,
die-switch bits clear of the M6 straps), on the routed partition views of
r08. It is the first routed top. The figures below are the flow's own
reports, the project's own final checks and the parts of the sign-off run
that finished before the session closed.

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

3 Detailed routing and finish
=============================

Detailed routing ran with eight threads and the flow's six optimization
passes, 51 minutes in all with up to 27 GB of memory. The router's
violations after each pass:

.. code-block:: text

   31283 (first pass)  5394  4049  295  122  121  121

The 121 left are 72 shorts, 41 metal spacing faults, 6 end-of-line
keep-outs, one end-of-line spacing and one cut spacing fault, all in the
north centre of the strip (x 250 to 350 um, y 150 to 200 um), where the
clock port, the link ports and the descriptor SRAM meet. The finish stage
extracted the layout and reported setup -555.1 ps at SS (TNS
-540,369 ps) and hold -128.1 ps at FF. ``stream.py`` merged the top's DEF
with the cell layouts and the partition's GDS into a 324 MB GDS. The layout
picture is ``runs/gsu_top_routed.png`` (``flow/scripts/picture.py``).

4 Own checks and sign-off
=========================

``check_floorplan.py --stage final`` passed all 86 of its checks on the
top: utilization 49.4 % against 52 %, channels 9.828 um against 12 um, SLVT
0 %, no cell in a partition halo, supplies on M1 to M7.

The flat timing of both netlists (``check_flat_timing.py``) failed 28 of its
43 checks. Its sessions warned 2,926 times that a SPEF net was not found,
and 3,086 drivers were left without parasitics: six clock trunk buffers
(``clk_trunk_top``, ``clk_trunk_blocks``, ``clk_trunk_centre``,
``clk_trunk_west``, ``clk_trunk_east``, ``clk_trunk_control``) share their
names with their output nets, which the netlist and SPEF readers cannot
tell apart. Its figures are therefore not sign-off figures; they were:

.. table::

   ============================================ ============ ============
   Check (flat, both netlists)                  SS           FF
   ============================================ ============ ============
   Setup WNS, func                              -967.3 ps    -370.3 ps
   Hold WNS, func                               -155.7 ps    -149.8 ps
   clk_core insertion at partition registers    625.8 ps     349.0 ps
   clk_vault insertion                          831.8 ps     420.6 ps
   clk_core skew                                774.7 ps     524.4 ps
   clk_vault0..3 skew                           18.1 ps      19.0 ps
   Crossing skew, clk_core and clk_link         153.4 ps     67.6 ps
   Crossing skew, clk_core and clk_vault        255.6 to     116.1 to
                                                279.3 ps     125.0 ps
   ============================================ ============ ============

The largest clk_core skew runs from the partitions' port-clocked divider
clear registers (design review D9) to the die-switch stage 2.

The same name clash stopped Icarus in the scan flush and the four-state
simulation of the top's netlist, and Yosys in the sign-off run's ``rtl``,
``structure``, ``crossings``, ``equiv`` and ``gatesim`` checks. The flow now
names the trunk nets apart from their buffers (commit e015c4f), which
reruns the top from its tree stage.

The sign-off run of ``signoff/gsu_top.toml`` had finished lock, design,
bench, coverage, mutants, size, antenna, placement and lvs when the session
closed; drc, timing and the rest had not reported, so the run is not
recorded. Its lvs check found two shorts, VDD to ``link_req_data[133]`` to
``[135]`` and VSS to ``link_req_data[136]`` to ``[138]``: link ports on the
north edge stand on the supply straps there, where the router also left
its violations. The top's pin placement has no strap keep-out yet, unlike
the partition's (flow chapter, section 3.2). Placement and antenna failed only because rows of
``signoff/pending`` stood for them: their items passed (the kit has no
antenna rules), and the rows are removed.
