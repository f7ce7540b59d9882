.. ===========================================================================
.. r21g_grid_dsw.rst : run record r21g, top grid by region and bus routes
.. ===========================================================================

=========================================================================
Run record r21g: the top grid by region and the die-switch bus on M6
=========================================================================

Trial r21g took the top from run r20's floorplan to global route with a new
grid and new die-switch bus placement and routes. It is not landed as a
full run: the flow keeps the change, and the top has not been routed in
detail with it.

1 Reason
========

Run r20 (commit 14227d7) left two misses that share the partition row's M6.
The static drop was 4.29 % on VDD and 4.22 % on VSS against the top's share
of 2.2 %, worst at the index buffer's first register file:

.. code-block:: text

   fail drop/VDD: 4.2893 % (at most 2.2), 30 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.712)
   fail drop/VSS: 4.2204 % (at most 2.2), 29.5 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.328)

Sign-off found 440 pins over the 0.32 ns slew limit at SS (238 at TT, 204
at FF), most of them on the die-switch bus, whose stretches the global
router had moved off M6. Trial r20b met the drop with wider M6 straps
everywhere, at 25.1 % of the M6 tracks, which the bus cannot spare.

2 Change
========

- ``pdn.tcl`` draws horizontal straps by band (``row``, ``strip`` or
  ``core``, section 4.4 of the flow chapter) and gives macro grids straps
  and several connections. The partition's grid is unchanged: its pdn stage
  on r20's floorplan gave the same 26,588 supply shapes as r20's.
- The top's grid: M5 0.312 um, M7 0.544 um, the strip's M6 0.544 um, the
  row's M6 0.288 um at an offset of 2.106 um, and M5 straps of 0.216 um on a
  1.08 um pitch over each SRAM. The pin keep-outs follow the wider M5 and M7
  pairs, and ``signoff/gsu_top.sources.toml`` was written again from the
  new landings.
- ``dsw_repeaters.tcl`` puts each bit in a tile row of the global router
  that no M6 strap touches, fixes the repeaters side by side in the
  channels, and after each global route gives every stretch the route of
  its row, as its guides (section 6 of the flow chapter).
- ``runs/probes/bus_guide_probe.tcl`` and
  ``runs/probes/bus_electrical_probe.tcl`` measure the result.

3 Grid
======

The grid was calibrated as in run record r20b. A script removed the supply
wires and pins of r20's ``final.odb``, the pdn stage ran on it with the
trial's settings, and the result went to ``build/gsu_top/final.odb`` of the
work tree with r20's other files and the partition's r20 sign-off report.
``signoff run signoff/gsu_top.toml --only ir``, with an output folder of its
own, then read it in 18 min with 6.6 GB:

.. code-block:: text

   pass drop/VDD: 1.8926 % (at most 2.2), 13.2 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.712)
   pass drop/VSS: 1.8867 % (at most 2.2), 13.2 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.328)
   fail pending/*: nothing fails under the pending row gsu_top:ir: remove the row

The workload's power was 110 mW, as in r20. The last line is expected
while the row stands for r20's layout. The table below compares the two
grids. A track counts as under a strap where it lies on the strap or nearer
to it than 0.072 um plus half a wire.

.. table::

   ================================== =================== ===================
   Figure                             r20 grid            r21g grid
   ================================== =================== ===================
   Static drop, VDD (sign-off)        4.29 %, 30.0 mV     1.89 %, 13.2 mV
   Static drop, VSS (sign-off)        4.22 %, 29.5 mV     1.89 %, 13.2 mV
   M5 tracks under straps             5.6 %               12.5 %
   M6 tracks under straps, die        15.6 %              21.7 %
   M6 tracks under straps, partition  16.2 %              16.2 %
   row
   M7 tracks under straps             7.7 %               12.5 %
   ================================== =================== ===================

The probe of the flow chapter (section 4.4) read 1.90 % for this grid, and
1.89 % sign-off. With the row's M6 at 0.16 um the stage-1 column at the west
edge dropped 19.0 mV (2.72 %), so the row keeps r20's width and only its
offset moved.

4 Trial to global route
=======================

The stages pins to global route ran on four threads in the work tree,
from r20's ``3_floorplan.odb`` and the views of r20's partition, with the
stage commands of r20's log and the work tree's paths. Global placement
reported:

.. code-block:: text

   die-switch bus: 93 free tile rows for 288 bits, room for 372
   die-switch bus: 288 bits in line with their ports, 864 repeaters, 1152 nets held

A first pass left the repeaters to the legalizer, which pushed 131 of the
864 repeater stretches into other tile rows at one end, among the
channels' port buffers. Fixed repeaters kept every repeater-to-repeater
stretch in its row. With rows alone, global route still moved the bus:
bits near the partitions' lower edge ran on M2 below the partitions, and
those near the upper edge in the strip, because the router sees M6 over a
partition at half its tracks. The stage with the bus's own routes then
reported:

.. code-block:: text

   die-switch bus: 1152 stretches routed in their rows
   worst slack -177.5 ps, total negative slack -9592.6 ps, worst hold slack -97.2 ps

The table below compares run r20's global-route database with the trial's,
with rows alone and with the routes. The electrical figures are the
probe's, on the stage's own estimate from the stored guides.

.. table::

   ====================================== ================ ================ ================
   Figure at global route                 r20              r21g, rows       r21g
   ====================================== ================ ================ ================
   Overflow                               0                0                0
   M6 use, router's report                24.8 %           26.7 %           27.9 %
   M6 tiles over the partition row,       71.4 %           70.3 %           74.4 %
   router's usage with blockages
   Stretches on M6 over the row for       432 of 1,152     384 of 1,152     1,152 of 1,152
   95 % of their span
   Bus wires in the busiest tile over a   8                7                4
   partition
   Pins over the slew limit, SS (bus)     251 (190)        367 (257)        57 (0)
   Pins over the slew limit, TT (bus)     174 (150)        213 (194)        4 (0)
   Pins over the slew limit, FF (bus)     158 (135)        186 (175)        4 (0)
   Pins over the capacitance limit        0                0                0
   Worst bus slew, SS, TT, FF             561, 537, 526 ps 665, 643, 633 ps 171, 124, 102 ps
   Setup WNS, TNS (flow, two corners)     -172.2 ps,       -333.5 ps,       -177.5 ps,
                                          -21,735 ps       -13,434 ps       -9,593 ps
   Worst hold (flow)                      -71.9 ps         -85.8 ps         -97.2 ps
   Hold cells, hold stage and global      1,576 + 1,294    1,805 + 1,469    1,805 + 1,470
   route
   ====================================== ================ ================ ================

The worst bus slew is now on the first stretch, from the ``INVx4`` beside
stage 1 to the first repeater, so the ``BUFx6f`` repeaters at 150 um keep
their size. The worst setup paths are the link egress window registers at
SS, as in r20. The worst hold is on ``dsw_in`` into stage 1 at FF, which
r20 also missed (-71.9 ps), now 25 ps worse; the column's hold cells were
not traced.

Four of the remaining pins are new: the inputs of four clock leaf buffers
in the east column read 373 to 388 ps at every corner. Their driver stands
in channel 2, and the router took their net below partition 3 on M4.

Global placement took 3 min, detailed placement 9 min, the tree 31 min,
the hold stage 1 min and global route 20 min with a peak of 4.4 GB. Global
route with rows alone took 44 min.

5 Failed and not checked
========================

- The trial's global placement set the repeaters dont-touch before the
  supply pins were connected, so the global connection skipped them
  (``ODB-0383``) and their 1,728 supply pins stayed open through global
  route. The committed script connects them first. Global placement run
  again with it connected every one and placed all 1,440 bus cells exactly
  as in the trial. The floorplan check passed all 82 items on the trial's
  placed database.
- Nothing was routed in detail, so sign-off's electrical, routing, drc and
  lvs checks, which need the routed database, did not run. Whether the
  detailed router keeps the bus on its M6 guides was not seen.
- The grid's drop was read on r20's layout, not on the trial's placement.
- The new via arrays (0.544 um M6 and M7, 0.312 um M5, SRAM M5 straps) and
  pin access to the SRAM pins beside their M5 straps are unchecked; the
  deck was not run.
- The router's own congestion map was made before the bus took its routes,
  so the overflow of 0 is the router's, and the bus's fit was counted from
  its guides (at most 4 wires in a tile over a partition, the router's
  capacity there).
- The partition views are r20's, while the top's flow is that of the work
  tree, with the forwarded vault clocks landed after r20.
- The four clock leaf buffer inputs in the east column and the hold on
  ``dsw_in`` stay open for the next run.
