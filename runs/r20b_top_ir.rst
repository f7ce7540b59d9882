.. ===========================================================================
.. r20b_top_ir.rst : run record r20b, static IR drop of the top
.. ===========================================================================

==================================================
Run record r20b: the top grid widened on M6 and M7
==================================================

The change below was tried on run r19's layout and is not landed: the
flow's grid settings and ``pdn.tcl`` are still those of run r19, and the
pending row ``gsu_top:ir`` stays. It needs placement and global route with
the wider M6 straps first (section 6).

1 Reason
========

Run r19 (commit 8b22d3f) left the top's static drop at 4.29 % on VDD and
4.22 % on VSS against the top's share of 2.2 %. The worst point is the index
buffer's first register file:

.. code-block:: text

   Worstcase IR drop: 3.00e-02 V
   Percentage drop  : 4.29 %
   fail drop/VDD: 4.2887 % (at most 2.2), 30 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.712)
   fail drop/VSS: 4.2197 % (at most 2.2), 29.5 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.328)

2 Method
========

The grid was rebuilt on copies of r19's routed database, and nothing else
was changed. A script removed the supply wires and supply pins of
``final.odb``, and the flow's own ``pdn.tcl`` ran on the result as its
upstream stage, with the trial's settings, on one thread in a work tree of
commit 14227d7. Each database went to ``build/gsu_top/final.odb`` of the work
tree with r19's other files, and ``signoff run signoff/gsu_top.toml --only ir``
judged it, with the power of its own workload run on that layout. The
signal wires of r19 stay where they were, so some of them now cross the wider
straps. The ir check does not read signal wires.

With r19's settings the rebuilt grid had the same shapes and vias as r19's,
the same 150 feed points, and the sign-off read 4.2887 % and 4.2197 %, the
figures of r19.

The diagnosis used a probe, OpenROAD's ``analyze_power_grid`` run by hand
with the instance powers, layer resistances and source boxes of r19's ir
step, on flat copies of the databases. It read 4.29 % on r19's grid. Its
figures below are for VDD and serve only to compare grids.

3 Diagnosis
===========

Of the 30.0 mV at the register file, 21.5 mV is already at the cells beside
it, in the middle of the strip, where the top's logic and both register files
stand between the die's landings. The other 8.5 mV is the register file's
own. It draws 7.0 mW (5.5 mW from its Liberty and the specification's
1.5 mW) in 8.4 um of width, and a single 0.12 um M5 strap of the core grid
crossed it.

The probe was run with one part of r19's grid changed at a time. It gave
the figures in the table below.

.. table::

   ================================================= ======== ============= ============
   Change to r19's grid (probe, VDD)                 Drop     Register file Worst cell
   ================================================= ======== ============= ============
   None                                              4.29 %   30.0 mV       21.5 mV
   M7 without resistance                             1.84 %   12.9 mV       6.9 mV
   M6 without resistance                             1.77 %   12.4 mV       9.9 mV
   M5 without resistance                             2.06 %   14.4 mV       11.8 mV
   M1 and M2 rails, V1 to V3 without resistance      3.50 %   24.5 mV       15.3 mV
   V4 without resistance                             3.99 %   27.9 mV       21.4 mV
   V5 without resistance                             4.15 %   29.0 mV       21.4 mV
   V6 (M6 to M7 cuts) without resistance             4.24 %   29.7 mV       21.2 mV
   Landings every 20 um instead of 40 um             2.56 %   17.9 mV       9.1 mV
   SRAM M5 straps every 1.08 um                      3.52 %   24.6 mV       21.8 mV
   M7 straps 0.544 um, 10.8 um pitch                 3.50 %   24.5 mV       16.2 mV
   ================================================= ======== ============= ============

The drop is the spread of current out of the 75 landings of each net,
through the one M7 strap that each lands on and then across the M6 straps.
Any one of M5, M6 or M7 made ideal takes away more than half of it, and the
vias take 0.05 to 0.30 points each. The cut pitch between M6 and M7 is
worth 0.05 points. The distance between landings is worth about 12 mV of the
21.5 mV at the cells, but it is the die's. The register file's own part goes when its M4
pins get more M5 straps than the one.

The M7 pitch matters much less than the width of the landed strap. The probe
gave the figures below with the SRAM straps in place. Both of the 5.4 um
pitches moved some landings onto the added straps, and the 0.544 um rows are
of the first form of the change (section 4).

.. table::

   ================================================= ======== ============= ============
   M7 and M6 straps, with SRAM straps (probe, VDD)   Drop     Register file Worst cell
   ================================================= ======== ============= ============
   M7 0.288 um at 10.8 um, M6 0.288 um               3.52 %   24.6 mV       21.8 mV
   M7 0.288 um at 5.4 um, M6 0.288 um                3.31 %   23.2 mV       19.3 mV
   M7 0.544 um at 10.8 um, M6 0.288 um               2.71 %   19.0 mV       16.4 mV
   M7 0.544 um at 5.4 um, M6 0.288 um                2.67 %   18.7 mV       15.9 mV
   M7 0.544 um at 10.8 um, M6 0.416 um               2.34 %   16.3 mV       14.8 mV
   M7 0.544 um at 10.8 um, M6 0.544 um               2.06 %   14.4 mV       13.9 mV
   ================================================= ======== ============= ============

The kit's width table ends at 0.544 um on M6 and M7, so the landed strap can
be no wider.

4 Change
========

The M6 and M7 straps are 0.544 um wide, on the same pitches and offsets as
before. Each SRAM gets M5 straps of its own, 0.12 um on a 1.08 um pitch,
joined to its M4 pins and to the M6 straps, and the core's M5 straps give way
around it (``pdn.tcl`` was extended in the trial to take straps and several
connections for a macro grid). The pin keep-out on the north and south edges follows the wider M7
pairs (2.808 to 3.992 um and every 10.8 um after).

With the offsets unchanged every VSS landing is where it was, and every VDD
landing is 0.256 um east on the same strap. In the trial ``signoff/gsu_top.sources.toml``
was written again by ``scripts/power_sources.py`` from the rebuilt grid. A
first form of the change kept the inner edges of each pair and moved both
straps outwards by 0.128 um. There the VSS landing of the column at
x = 300 um moved to the next strap, 10.7 um further from the register file,
and the sign-off read 2.06 % on VDD and 2.30 % on VSS.

The M6 to M7 vias stay on the 0.078 um cut pitch. The technology LEF has bar
vias only for 0.288 um straps, so pdngen now draws arrays of small cuts
(49 cuts of V6 and 16 of V5 at each crossing). By the deck's text these
break V5.M6.AUX.2 and V6.M7.AUX.2, which the sign-off counts among the rules
that stock grids break. The deck was not run.

5 Result
========

The sign-off's figures on r19's layout with the old and the new grid are
given below. The track shares count the length of each layer's tracks, over
the whole die, that lie on a strap or nearer to it than the spacing to a wide
wire (0.072 um) plus half a wire.

.. table::

   ===================================== ================== ==================
   Figure                                r19 grid           r20b grid
   ===================================== ================== ==================
   Static drop, VDD                      4.29 %, 30.0 mV    2.06 %, 14.4 mV
   Static drop, VSS                      4.22 %, 29.5 mV    2.07 %, 14.5 mV
   Worst point                           register file 0    register file 0
   Worst cell beside it, VDD             21.5 mV            14.0 mV
   Power of the workload                 110.26 mW          110.02 mW
   M5 tracks under straps                6.2 %              8.0 %
   M6 tracks under straps                15.6 %             25.1 %
   M7 tracks under straps                8.0 %              12.8 %
   ===================================== ================== ==================

.. code-block:: text

   pass drop/VDD: 2.0624 % (at most 2.2), 14.4 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.712)
   pass drop/VSS: 2.0671 % (at most 2.2), 14.5 mV at u_index_buffer.g_bank[0].u_regfile.u_macro (282.864, 131.328)
   fail pending/*: nothing fails under the pending row gsu_top:ir: remove the row

The power is 0.2 % lower because the parasitics were extracted with the
wider straps beside r19's wires. In r19 the top routed 13.8 mm of signal wire
on M7 and 327.5 mm on M6, so the M7 tracks cost little and the M6 tracks are
the real price. In the trial's work tree the pending row ``gsu_top:ir``
had to go for the check to pass, as the last line shows.

6 Not done
==========

The new grid has not been through placement and routing. Pin placement with
the new keep-out was not run, and the die-switch bus, which takes its heights
from the M6 strap bands, will find about a tenth fewer free M6 tracks over
the partition row. Timing, routing congestion, DRC and LVS of the new grid
were not checked. The M5 straps over the SRAMs also cover their pin edges,
and pin access there is unchecked. The margin to 2.2 % is 0.13 points on a
workload power that will move with the next placement.
