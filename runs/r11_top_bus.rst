.. ===========================================================================
.. r11_top_bus.rst : top die-switch bus, gate balance and block pin tracks
.. ===========================================================================

==========================================================
Run r11: die-switch bus, clock gate balance and pin tracks
==========================================================

Runs r11a to r11e took the top from its global placement to detailed
routing on the routed partition views of r08, with the working trees
between commits 97d68ab and f39f1e7. The three-pass global routes
below are diagnostic runs on the placed database (``8_detail_place.odb``)
with the flow's layer adjustments; the stage figures are the flow's own
reports.

1 East column
=============

Run r09h's three-pass global route overflowed 11,178, of which 10,171 lay
in the east end column and the 29 um of partition 3 beside it (x 575 to
614 um, y 0 to 75 um). That column, 9 um wide, held 288 stage-2 flops, 288
inverters, 288 port buffers and 640 other buffers, 297 um2 of cells.
Tracing single bits showed why:

* Repair had buffered each bit's 600 um between the stages with about ten
  ``BUFx3`` repeaters 40 um apart, and since no cell can stand over a
  partition they were legalized into the strip's lowest rows, at y 71 um.
* The stages stood in their columns in no relation to their ports. Bit 5's
  stage-2 flop stood at y 63.5 um, its inverter at 26.2, its repeater at
  57.0 and its port buffer at 32.1.

The die-switch bus is now laid out by ``dsw_repeaters.tcl`` (flow chapter,
section 6). Its three trials:

.. table::

   ===== ================================================ ==================
   Run   Layout                                           Three-pass overflow
   ===== ================================================ ==================
   r09h  left to placement and repair                     11,178
   r11a  stages at their ports' heights after the chains  18,367
         were stitched, a fourth repeater in the west
         column
   r11b  stages placed before stitching, the pin          17,592
         placer's port slots handed out in order of bit
   r11c  ports spread evenly over the 64 um stretch       1,105
   ===== ================================================ ==================

In r11a and r11b both end columns overflowed: the pin placer had put all 288
ports of each edge into the upper 27 um of their 64 um stretch (y 39 to 66),
so that the stages overfilled that part of the column and the port buffers
were legalized up to 26 um from their flops. Spread evenly (r11c), the overflow fell to
1,105, on M4 and M6 in single rows over the partitions.

2 Clock gates and trunk padding
===============================

A probe of r09h's tree read the mean arrival behind each of the top's 111
clock gates at SS: 534 to 734 ps, against 613 ps at the 4,758 registers that
no gate drives. The worst setup path (-271.8 ps) runs 914 ps of logic from
``u_steer_xbar`` into the enable of ``u_index_buffer.g_bank[1].u_held_gate``,
whose clock pin sat at 443 ps and its launch register at 679 ps. The tree
stage now delays every gate whose registers are early (r11e: 33 gates, 37
buffers, registers behind gates from -19.4 to +152.0 ps of the ungated
registers' 608.5 ps). The late gates, those of 390 to 512 registers, are
left.

The first tree trial (r11d) stopped by hand: the trunk padding, stepped from
the measured gain alone, took 4.4 ps from the gate branch's first buffer and
then 341 ps from the next 15, 270 ps past its target. Padding now goes half
the remaining way each round, at no less than 20 ps a buffer. In r11e the
branches met at 688.9 ps (partition registers), 686.2 ps (top registers) and
694.8 ps (link registers).

3 Global and detailed routing
=============================

.. table::

   ======================================= ============ ============
   Figure (flow reports)                   tree         global route
   ======================================= ============ ============
   Setup WNS, SS                           -307.9 ps    -506.7 ps
   Setup TNS                               -156,953 ps  -341,561 ps
   Hold WNS, FF                            -39.7 ps     -128.1 ps
   Hold buffers                            6,210        n/a
   Overflow, first and repaired route      n/a          0 and 0
   ======================================= ============ ============

Both global routes of r11e ended without overflow, after 13 and 15 extra
passes. The timing after them showed two faults of the bus layout:

* The worst setup paths are die-switch bits, -506.7 ps on bit 101. Each of its
  150 um stretches took about 215 ps of wire and 650 ps of slew, because the
  router took the net up the channel on M3 and along the strip's lowest row
  on M2 instead of straight over the partition on M6. Over a partition the
  router gives an M6 row that holds a strap pair 3 tracks, and bit 101 stood
  at y 23.5 um, on the strap pair at 23.05 to 23.72 um. The bus heights now
  leave the strap bands out.
* The worst hold paths are ``dsw_in`` into stage 1 (-128.1 ps at FF): the
  west column's flops are clocked at 525 ps at FF, against 291 ps at the mean
  that the input delay counts from, and at 793 ps at SS against 643 ps for
  stage 2 in the east column. This is not yet mended.

Detailed routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_channel0/clk_core (gsu_channel).
   [ERROR DRT-0073] No access point for u_channel1/clk_core (gsu_channel).

The partition's ``clk_core`` pin is an 18 nm M3 shape on its north edge, on
the partition's own M3 track. The partitions stood at 10.098 + 150.984 k um,
so their tracks were offset from the top's by half an M3 pitch (18 nm) and
three eighths of an M5 pitch. A probe of the global-route database found
every one of the 957 signal pins of each partition and every SRAM pin off
the top's tracks of its layer. The partitions now start at multiples of
0.432 um and the SRAMs stand 6 to 18 nm higher (flow chapter, section 4.2),
which puts every block pin on a top track. The floorplan change reruns the
top from its macro stage (run r12).
