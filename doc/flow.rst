.. ===========================================================================
.. flow.rst : physical implementation of both levels
.. ===========================================================================

=========================================
Nakhodka-GSU physical implementation
=========================================

1 Flow
======

Both levels are built by the same stage scripts in ``flow/scripts``, driven by
``mk/flow.mk``. The partition ``gsu_channel`` is hardened first. Its routed
database gives an abstract LEF and a timing model for each corner, and
``gsu_top`` places four copies of it as hard macros. Each level keeps its
settings in ``flow/<level>.tcl``, arranged by stage, and writes its databases,
logs and reports to ``build/<level>``.

The stages are listed below. Each one reads the database of the stage before
it and saves its own.

.. table::

   ================ ==================== ====================================================
   Stage            Output               Work
   ================ ==================== ====================================================
   1 synth          ``1_synth.v``        Yosys: ``read_slang``, flat synthesis, flop and ABC
                                         mapping against the SS Liberty, register names
                                         kept
   2 scan           ``2_scan.odb``       Every DFFHQN outside ``noscan_`` becomes an SDFH,
                                         SE on ``scan_en``, SI left open
   3 floorplan      ``3_floorplan.odb``  Die, rows, tracks, blockages, tie cells
   4 pins           ``4_pins.odb``       Pins by interface and edge
   5 macros         ``5_macros.odb``     Partitions and SRAMs, hold buffer rows, rows cut
                                         at the halos, taps
   6 pdn            ``6_pdn.odb``        Rails, straps, macro grids, supply feed points
   7 global_place   ``7_global_place``   Timing-driven global placement, scan chains
                                         stitched by location, timing report
   8 detail_place   ``8_detail_place``   ``repair_design``, ``repair_timing``, fences,
                                         legalization, timing report, DEF
   9 cts            ``9_cts.odb``        Clock trees, dividers moved to the clock port,
                                         scan chains ordered by clock leaf, port delays
                                         read again on the built tree, setup and hold
                                         repair at SS and FF
   9 hold           ``9_hold.odb``       Setup and hold repair with the slow corner alone
                                         and its own latencies, the link crossings timed
   9 hold_fast      ``9_hold_fast.odb``  Hold repair with the fast corner alone, FF setup
                                         slack kept above 400 ps (top: 300 ps)
   10 global_route  ``10_global_route``  Global routing, repair on its parasitics,
                                         incremental reroute
   11 detail_route  ``11_detail_route``  Detailed routing, antenna check
   11 eco           ``11_eco.odb``       Slew, setup (sizing) and hold repair on the
                                         extracted routed layout with the slow corner
                                         alone, new cells
                                         placed with all others locked, their nets'
                                         wires cleared
   11 eco_fast      ``11_eco_fast.odb``  Hold repair with the fast corner alone, then every
                                         net routed again from new guides
   12 finish        ``12_finish.odb``    Fillers, ``final.odb``, ``final.def``,
                                         ``final.v``, extraction to ``final.spef``,
                                         timing at both corners
   views            ``abstract*``        Abstract LEF and one timing model a corner, each
                                         corner in a session of its own
   gds              ``final.gds``        KLayout merge of the DEF with the cell layouts
                                         (and, at the top, the partition's GDS)
   ================ ==================== ====================================================

Make decides from content. Each stage has a key file that holds the hashes of
its script, its upstream database and the section of the settings that it
reads, and the key is rewritten only when that text changes. A change to the
pin settings therefore restarts the flow at stage 4. The constraints enter the
keys of stages 7 to 12, from the first that times the design. The thread
count is fixed for each level, so that a run repeats exactly: the partition
runs with four threads in every stage except detailed routing and the ECO,
which take eight, and the top with eight in every stage. The top's
detailed route took twelve from run r18 to run r23, where it grew to 49 GB
in its late passes and was killed for memory. With ``make -j2
signoff`` the partition's sign-off run (six jobs) goes on beside the top's
flow, and the own checks, netlist simulations and hand-off views
(``signoff-own``) beside the top's sign-off run (ten jobs, fourteen in
runs r21 to r23 by ``SIGNOFF_JOBS_gsu_top=14`` on the command line).

The make targets are listed below.

.. table::

   ================== ===================================================================
   Target             Result
   ================== ===================================================================
   synth-channel      ``build/gsu_channel/2_scan.odb``
   place-channel      ``build/gsu_channel/8_detail_place.odb``
   route-channel      ``build/gsu_channel/12_finish.odb`` and the final views
   abstract-channel   ``build/gsu_channel/abstract.lef`` and ``abstract_CORNER.lib``
   gds-channel        ``build/gsu_channel/final.gds``
   synth-top          ``build/gsu_top/2_scan.odb``
   place-top          ``build/gsu_top/8_detail_place.odb``
   route-top          ``build/gsu_top/12_finish.odb``
   gds-top            ``build/gsu_top/final.gds``
   signoff            Both levels to GDS, the sign-off runs, the own checks and
                      the hand-off views
   handoff            ``build/handoff``: GDS, LEF, Liberty, netlist, SPEF and SDC
                      of each level (section 9.6)
   handoff-table      ``build/handoff/table.md``, the README's table of the
                      hand-off files, for ``HANDOFF_RUN=NAME``
   flow-pictures      ``placed.png`` of both levels, cells coloured by unit
   final-pictures     ``final.png`` of the top, with the die-switch bus and
                      the clock trunk
   ci-flow            The partition through global placement, its checks in both modes
                      and the floorplan check
   check-floorplan    The floorplan check of both placed levels
   ================== ===================================================================

The stage times of one run of each level are given below. The machine had
other work at the time, so they are a guide only.

.. table::

   ================ ============= =============
   Stage            gsu_channel   gsu_top
   ================ ============= =============
   1 synth          16 s          2 min
   2 scan           4 s           2 min
   3 floorplan      4 s           7 s
   4 pins           4 s           5 s
   5 macros         3 s           5 s
   6 pdn            21 s          13 s
   7 global_place   75 s          6 min
   8 detail_place   35 s          13 min
   9 abstract       25 s          none
   ci checks        40 s          none
   ================ ============= =============

2 Synthesis
===========

Synthesis reads ``rtl/gsu_pkg.sv``, ``rtl/lib`` and the level's own RTL with
``read_slang`` and flattens the level. Unpacked arrays are read as flops
(``--no-implicit-memories``), because several of the top's arrays have write
ports that Yosys cannot map as one memory. At the top, ``gsu_channel`` is read from
its own RTL and emptied to its ports, so the four partitions stay black boxes.
Assertions are left out.

Flops are mapped to the RVT DFFHQN cells. DFFHQx4 and every other flop
without a scan twin are on the do-not-use list, as are the weak ``xp`` cells,
SDF and ICG. ABC maps the logic for a 1000 ps target from RVT and LVT. SLVT is
not loaded, so its share is 0 % at both levels, against a limit of 25 %.
ABC's default script maps by area wherever a path stays under the target in
its own view, and it does not see an SRAM's clock-to-output. At the top it
took the four 34-bit prefix adders of the lane addresses, which take the
index words straight from the register file (218 ps of clock-to-output at
SS), to a ripple chain of twelve ``OA211`` stages: -242.9 ps at SS at global
route in trial r21c. The top therefore maps the logic of the files named in
``synth_delay_sources`` (``gsu_prefix_adder.sv``) first on its own, found by
the cells' source attribute, with a script of delay mapping alone
(``&nf -D 100``), and the rest as before. After synthesis, with ideal
clocks and no wires at SS, the worst path from the register file reads
+202.6 ps against -101.8 ps, for 124 more cells (55,632) and 29 um2 (probe
r21i, ``runs/probes/synth_path_probe.tcl``). At the top's global route of
run r23 the address generator's stride and accumulator adders led (-68.8
and -62.2 ps at SS), so ``address_gen.sv`` is mapped by delay as well:
+483.9 and +453.9 ps after synthesis against +52.0 and +84.5 ps, for 1,901
more cells (57,533) and 117 um2 (probe r23a). The steering crossbar was
tried the same way and lost 60 ps on its worst path into the request
ports, whose delay is mostly wire, so it stays with the rest.
Before flop mapping, ``splitnets`` and ``rename -wire`` name each flop after
the bit that it drives (``request_addr[29]_reg``), so that equivalence can
pair registers by name.

The partition size follows ``QUEUE_DEPTH``. The counts at the depths tried are
given below. They were synthesized with a parameter override in a scratch
folder only, before the partition RTL settled, and count instances after the
scan swap.

.. table::

   ============= =========== ============= ================
   QUEUE_DEPTH   Instances   Flops         Cell area (um2)
   ============= =========== ============= ================
   22            18,266      8,282         3,536
   24            19,604      8,748         3,771
   25            20,197      8,984         3,873
   26            21,102      9,222         4,002
   28            22,418      9,704         4,245
   ============= =========== ============= ================

A depth of 26 comes nearest 21,000 instances, and it is the package default.
The floorplan is sized for it. Figures below that were measured at depth 24
say so.

Flops make up two thirds of the partition's cell area. The plan's estimate of
0.15 um2 a cell does not hold for it, which is why the outline below is half
as large again as the first cut.

The top's own logic first synthesized to 92,925 instances with 17,218 flops,
and the top was sized from that run. The placed run below used a later RTL of
64,475 instances, 14,619 scan flops and 10,351 um2 of cells after the scan
swap. The plan expected 16,000 instances, and the top's limits allow 32,000.
Most of the excess is in ``link_egress`` and ``staging``.

3 Partition floorplan
=====================

3.1 Outline
-----------

The partition outline is sized from its cell area at global route, because
the tree stage and hold repair add most of the growth after placement.
Utilization is the standard cell area, taps included, over the core area.
The outline is derived below.

.. table::

   =================================================== ====================
   Quantity                                            Value
   =================================================== ====================
   Cell area at global route (trial r21c)              5,936 um2
   Growth margin after global route (1.5 %)            +87 um2
   Cell area to be held at 58 %                        6,023 um2
   Core area at 58 %                                   10,384 um2
   Core chosen, 2,708 sites by 263 rows                146.232 x 71.01 um
   Core margin, two rows on every side                 0.54 um
   Die, 2,728 sites by 267 rows                        147.312 x 72.09 um
   Die area (goal at most 10,850 um2)                  10,619.7 um2
   =================================================== ====================

The margin is twice the growth of run r20 from global route to the final
database (43.1 um2). The core keeps about the aspect of the first outline,
2.1 to 1, because its width sets the top's partition row and its height the
top's die height. The top's die goal bounds the outline as well: four partitions
of this size leave the top at 51.9 % (section 4.1), and the 149.094 x
72.09 um outline of trial r21h would leave it at 52.4 %.

The outline at RTL freeze, 140.94 x 67.77 um, was sized from synthesis with
16 % of growth for the tree and repair. The tree, repair and hold cells
added 25 %, and run r20 ended at 65.8 %. Even with no hold cell at all the
cells of trial r21h filled 58.4 % of that core at global route.

The current flow does not yet fit the outline. Trial r21o placed the
partition at 47.0 %, and the tree and global route stages took it to 59.2 %
and 59.7 % (6,203 um2), 180 um2 over what the core holds at 58 %. Its 7,137
hold cells take 728 um2, 5,946 of them on scan links (run record r21o). Run
r23 held 6,173 um2 at global route in the first outline.

3.2 Pins
--------

The pins are placed by interface on M3 and M5 (vertical) for the north and
south edges, as given below. Positions count from the west end of the edge.

.. table::

   ======================================================= ======= ===============
   Ports                                                   Edge    Span (um)
   ======================================================= ======= ===============
   ``req_*``                                               North   53.2 to 71.2
   ``clk_core``, ``core_rst``, ``div_clear``,              North   71.2 to 76.2
   ``vault_rst_n``, ``scan_mode``, ``scan_en``
   ``rsp_*``                                               North   76.2 to 90.2
   ``cfg_*``, ``scan_in``, ``scan_out``                    North   90.2 to 97.2
   ``vault_cmd_*``, ``vault_wr_*``                         South   4 to 72.7
   ``clk_vault``, ``clk_vault_out``                        South   72.7 to 74.7
   ``vault_rd_*``                                          South   74.7 to 143.4
   ======================================================= ======= ===============

The north group sits at the middle of the edge, under the top's steering and
pack logic, and the south groups stop about 4 um short of either corner.
The divided clock leaves and returns at the middle of the south edge, where
the top closes the loop with a short wire and taps it for
``clk_vaultN_out``. Signals route on M2 to M5.

Pins stand at least four M5 tracks (0.192 um) apart. At two tracks the
placer packed the vault pins at the minimum, and the router left 58 spacing
and end-of-line faults on the M4 escapes between them (run r05d). The grid's
M5 straps reach both edges in VSS and VDD pairs from 1.98 um and every 5.4 um
after, so the pin placer keeps 0.1 um either side of each pair free of pins.
Pins placed there were left shorted to the straps (run r07).

3.3 Power grid
--------------

The partition grid has M1 and M2 rails at the 0.54 um row pitch, and M5 straps
of 0.12 um on a 5.4 um pitch. The M5 straps are the supply pins of the block,
and the top joins them from its M6 straps. Taps (``TAPCELL_ASAP7_75t_R``)
stand every 25 um in each row, which keeps every cell within 30 um of one.

4 Top floorplan
===============

4.1 Outline
-----------

The top's outline is derived below. Top utilization is the top's own standard
cells, taps included, its SRAMs and the four partition outlines over its core
area.

.. table::

   =================================================== ====================
   Quantity                                            Value
   =================================================== ====================
   Partition row: 9.288 + 4 x 147.312 + 3 x 9.936      637.74 um
   + 9.396
   Own cell area at global route (trial r21c), with    13,145 um2
   the lane adders of probe r21i
   SRAMs                                               7,736 um2
   Partition outlines, 4 x 147.312 x 72.09             42,479 um2
   Occupied area                                       63,360 um2
   Core area at 52 %                                   121,846 um2
   Core height, 709 rows                               191.43 um
   Core area chosen                                    122,083 um2, 51.9 %
   Die (goal at most 123,900 um2)                      639.9 x 193.59 um,
                                                       123,878 um2
   Aspect ratio                                        3.31 to 1
   Strip above the partition row                       119.34 um
   =================================================== ====================

The core height is the most that the die goal allows with this partition
row, so the top's own cells can grow by only about 120 um2 before the top
passes 52 %. In trial r21o they came to 13,304 um2 at global route, and the
top stood at 52.0 % (52.03 %). The channels are 9.936 um wide (184 sites) and the end columns
9.288 and 9.396 um. The partitions start at multiples of 0.432 um, the least
common multiple of the site width and the M3 and M5 pitches, so that the
partition's own tracks are the top's and every partition pin stands on a top
track. The partition pitch is therefore 157.248 um (364 x 0.432 um), and the
channel takes what the partition width leaves of it. At 10.098 um (channels
of 10.044 um, run r11) every partition pin stood half an M3 pitch or three
eighths of an M5 pitch off the top's tracks, and the detailed router found
no access to the ``clk_core`` pin of two partitions (``DRT-0073``). The
strip is taller than the plan's 90 um because the top's own logic was about
five times the planned area.

4.2 Macros
----------

The macros are found by master name and taken in instance name order. Their
places are given below (lower left corner in um).

.. table::

   ========================================= =========== ========= ==============
   Instance                                  x           y         Orientation
   ========================================= =========== ========= ==============
   ``u_channel0`` to ``u_channel3``          10.368 +    1.08      R0
                                             157.248 k
   ``u_staging.g_vault[0].u_sram.u_macro``   145.82      76.416    R0, pins west
   ``u_staging.g_vault[1].u_sram.u_macro``   162.54      76.416    MY, pins east
   ``u_staging.g_vault[2].u_sram.u_macro``   460.748     76.416    R0, pins west
   ``u_staging.g_vault[3].u_sram.u_macro``   477.468     76.416    MY, pins east
   ``u_index_buffer.g_bank[0]...u_macro``    291.59      116.016   MY, pins east
   ``u_index_buffer.g_bank[1]...u_macro``    339.95      116.016   R0, pins west
   ``u_descriptor_queue.u_sram.u_macro``     226.7       142.56    MY, pins east
   ========================================= =========== ========= ==============

Each staging pair is centred over the channel between its two partitions, 3 um
above the partition row, with both pin edges facing outwards. The two
regfiles face each other 40 um apart across the centre of the die, halfway
up the strip, where ``address_gen`` is placed. The descriptor SRAM stands
3 um under the north edge, 93 um west of the centre, by ``link_ingress``. A
soft blockage 6 um wide runs along every SRAM pin edge, so that hold buffers
can be legalized there later.
Rows are cut 2 um around every macro. The SRAMs' heights put their M4 pins on
the top's M4 tracks (12 nm plus multiples of 48 nm); at the heights of run
r11 every SRAM pin stood 6 to 18 nm off them.

``dsw_pipe`` stage 1 is fenced into the west end column and stage 2 into the
east end column, both from 1.08 to 73.17 um in height. The second stage drives
``dsw_out`` directly, so synthesis names its flops ``dsw_out[N]_reg``. The
fences are applied before legalization only, because global placement with
these narrow regions diverged (GPL-0305).

4.3 Pins
--------

The top's pins are placed as given below, on M5 and M7 for the north and south
edges and on M4 and M6 for the west and east edges.

.. table::

   ======================================================= ======= ===============
   Ports                                                   Edge    Span (um)
   ======================================================= ======= ===============
   ``link_req_*``                                          North   173 to 313
   ``clk_core``, ``scan_clk``, ``rst_*``, ``scan_mode``,    North   313 to 327
   ``scan_en``, ``clk_link_out``
   ``link_rsp_*``                                          North   327 to 467
   ``scan_in``, ``scan_out`` bits 0 to 15                  North   467 to 489
   ``scan_in``, ``scan_out`` bits 16 to 25, 26 to 35       North   89 to 113, 137 to 161
   ``scan_in``, ``scan_out`` bits 36 to 45, 46 to 55       North   491 to 515, 563 to 587
   ``dsw_in``                                              West    2 to 70.3
   ``dsw_out``                                             East    2 to 70.3
   ``vaultN_*``, ``clk_vaultN_out``                        South   under partition N
   ======================================================= ======= ===============

The grid's M5 straps reach the north and south edges in pairs from 2.424 um
and every 5.4 um after, and its M7 straps in pairs from 2.808 um and every
10.8 um after. The pin placer keeps 0.1 um either side of each pair free of
pins (from run r13). In run r12 the pins stood where they fell: six link
ports on M7 stood on a strap pair, the router left all its 121 violations
around them, and the layout shorted them to VDD and VSS.

4.4 Power grid
--------------

The top's grid is designed by region. M1 and M2 rails follow the rows. M5
straps of 0.312 um on a 5.4 um pitch run from edge to edge where no block
stands, and M7 straps of 0.544 um on a 10.8 um pitch cross the whole die and
carry the supply pins. Nothing is drawn above M7. The M6 straps are drawn in
two bands, given below. The row band ends at the partitions' top edge
(``grid_row_cells``), and the strip band is the rest of the core above it.

.. table::

   ============== ============================ ================================
   Band           M6 straps                    Current drawn there
   ============== ============================ ================================
   Strip          0.544 um, 5.4 um pitch       SRAMs and the top's own logic
   Partition row  0.288 um, 5.4 um pitch,      Partitions through their M5
                  offset 2.106 um              pins, the end columns and the
                                               channels
   ============== ============================ ================================

Each SRAM has a macro grid of its own: M5 straps of 0.216 um on a 1.08 um
pitch join its M4 pins and the strip's M6 straps, and the core's M5 straps
give way around the SRAM and its 2 um halo. The partitions' M5 straps, which
are their supply pins, are joined by the row's M6 straps through a second
macro grid. Vias from M6 to M7 use a cut pitch of 0.078 um to keep the
deck's V6 spacing.

The supply is fed where the die grid lands on the M7 straps, on a 40 um pitch.
The pdn stage writes these points, one for each net and landing, to
``build/gsu_top/supply_sources.tsv`` for the IR-drop analysis, and
``make power-sources`` turns them into ``signoff/gsu_top.sources.toml``.

The widths were chosen with the calibration of run record r20b: the grid was
rebuilt by ``pdn.tcl`` on run r20's routed top, and OpenROAD's
``analyze_power_grid`` was run by hand with the instance powers, layer
resistances and feed points of r20's ir step. On r20's own grid the probe
reads the 4.29 % of sign-off once each feed box is 0.6 um tall, so that it
holds a node of the strap. Its figures for VDD are given below (trial
r21g), and VSS reads within 0.07 points of them.

.. table::

   ==== ============================================== ======== ========== ==========
   No.  Grid (probe, VDD)                              Worst    Register   West end
                                                                file       column
   ==== ============================================== ======== ========== ==========
   1    r20: M5 0.12, M6 0.288, M7 0.288 um            4.29 %   30.0 mV    17.0 mV
   2    M7 and the strip's M6 0.544 um, SRAM M5        2.72 %   14.5 mV    19.0 mV
        0.12 um, row M6 0.16 um
   3    2 with row M6 0.288 um                         2.07 %   14.5 mV    14.0 mV
   4    3 with M5 0.216 um                             2.00 %   14.0 mV    13.3 mV
   5    3 with M5 0.312 um                             1.94 %   13.6 mV    12.9 mV
   6    5 with SRAM M5 0.216 um                        1.89 %   13.3 mV    12.9 mV
   7    6 with row M6 0.544 um at 10.8 um pitch        2.00 %   13.3 mV    14.0 mV
   8    6 with row M6 0.16 um and M7 at 5.4 um pitch   2.18 %   13.4 mV    15.3 mV
   9    6 with row M6 at offset 2.106 um (chosen)      1.90 %   13.3 mV    13.0 mV
   ==== ============================================== ======== ========== ==========

The stage-1 column at the west edge draws 2.8 mW in 7 um by 68 um and is
20 um from its nearest landings, which reach it only over M6 across
partition 0. The row's straps therefore stay at 0.288 um, since the kit's
width table has nothing between 0.16 and 0.288 um. The strip's drop falls
with wider M5, M6 and M7 straps, and the register file's own part with its
own M5 straps. Sign-off's own figures for the chosen grid are in run record r21g.

5 Scan
======

5.1 Stitching
-------------

The scan swap rebuilds every DFFHQN flop as the SDFH flop of the same drive
and threshold, because ``swapMaster`` needs equal pin lists. Flops whose names
contain ``noscan_`` keep their DFFHQN. SE goes to ``scan_en``. SDFH has only
QN, so each chain inverts at every flop.

After global placement the flops are grouped by clock tree, the first driver
on the clock path that is neither a buffer nor a clock gate. Each tree gets a
share of the level's chains in proportion to its flops, and its flops are cut
into vertical stripes of equal count and walked in bands of one row height,
alternating direction. Keeping each clock gate's flops together at this
point was tried and given up, because the flops of a gated register are
spread over the partition and the chain wires overflowed global routing
(run r05).

A ``DLLx1`` lockup latch is put between two flops of different trees, which
happens only when a level has more trees than chains. No chain ends on a
synchronizer's first stage: such a flop trades places with the nearest flop
before it. ``scan_in[k]`` starts chain k and ``scan_out[k]`` ends it. The
synthesized netlist ties each scan output low through a port buffer, and the
stitching removes that buffer and its tie cell. At the top, chains 0 to 15
are the top's own. The chains are listed in ``scan_chains.tsv`` (chain,
position, flop, clock tree), and global placement keeps its listing as
``scan_chains_placed.tsv`` as well, which the scan flush of the placed
netlists reads.

The chains of the placed partition are given below (trial r21s).

.. table::

   ======== ======= ============================
   Chain    Flops   Clock tree
   ======== ======= ============================
   0 to 7   950     ``clk_core`` port
   8        947     ``clk_core`` port
   9        699     ``clk_vault`` port
   ======== ======= ============================

The partition holds 9,246 scan flops on its 10 chains. The top held 15,086
on its own 16 chains in trial r21n.

5.2 Order by clock leaf
-----------------------

When the chains are stitched the clock tree does not exist yet, so
neighbours on a chain hang on different leaves of it. A scan link between
two leaves sees their skew and, at both corners, the derates on both
branches below the net that they share, and most such links need hold
cells. On the partition's balanced tree of trial r21s, 7,674 of the 9,236
scan links joined two leaves, and with the hold cells taken out 5,339 scan
inputs missed the 5 ps hold margin: 5,332 links between two leaves and 7
chain heads. No link within one leaf missed it (18.8 ps at worst).

The tree stage therefore orders each chain by leaf once the tree is built
and balanced, ahead of the port budgets and every repair
(``scan_order.tcl``, switched by ``scan_leaf_order``, on at both levels).
Each chain is traced from its scan input port, and each stretch between
lockup latches is ordered on its own. Its first and last flops stay in
place, so the scan ports, the lockup latches and the chain end rule are left
as stitched. The flops of the first flop's leaf come next, nearest first,
and then the leaf that has a flop nearest to the last one placed, until the
stretch ends on the leaf of its last flop. Each tree level between a
candidate leaf and the net that it shares with the last leaf counts as 4 um
more (``scan_leaf_level_um``), so that a chain moves to a sibling leaf before
a distant branch. The SI pins are then rewired, buffers that placement
repair had put on a scan link and that drive nothing are removed, and the
stage writes ``scan_chains.tsv`` and ``reports/scan_chains.txt`` again from
its netlist, with each chain's leaf changes and link length before and
after. With the switch off the listing is written in the stitched order.

The effect on the partition's tree stage is given below (trial r21s, with
the tree stage of the same placement without the step as reference).

.. table::

   ======================================== ============= =============
   Figure, tree stage                       Stitched      By leaf
   ======================================== ============= =============
   Scan links between two leaves            7,674         1,705
   Scan link length, cell to cell           11.5 mm       42.6 mm
   Scan inputs under the 5 ps hold margin   5,339         343
   Hold cells                               10,133        5,114
   Scan links padded                        5,393         349
   Utilization                              69.6 %        64.1 %
   ======================================== ============= =============

The leaves are sparse, about 10 flops over 13 by 10 um, and interleaved with
their neighbours, so a chain that keeps each leaf together is almost four
times as long. The run record r21s gives the global route figures and the
orders that were tried.

6 Placement
===========

Global placement is timing driven at a target density of 0.66 in the
partition and 0.55 at the top. Once the chains are stitched, every data port
gets a ``BUFx2`` of its own (``buffer_ports``), so that no port drives or
is driven by logic directly. Clock ports and the ports that the SDC holds
by case analysis are left out by the command. ``repair_design`` then works with 10 % slew and
capacitance margins, ``repair_timing`` repairs setup up to 70 % utilization,
and ``detailed_placement`` legalizes. Timing is reported at the slow corner
with ideal clocks, the constraints of the level's functional mode, 5 % derates
and the constraints' uncertainty. Wires are estimated from placement, with
clock wires on M5.

The results of the runs that decided the flow are recorded in ``runs/``,
with the run table in ``runs/index.rst``. The latest figures are given below.

.. table::

   ================================ =============== ===============
   Figure                           gsu_channel     gsu_top
   ================================ =============== ===============
   Run                              r08             r09e
   clk_core, global placement       -181.9 ps       n/a
   clk_core, detailed placement     +1.9 ps         -147.8 ps
   Utilization (section 3.1, 4.1)   n/a             49 % (design area)
   ================================ =============== ===============

In the partition the worst paths are inputs with 600 ps of input delay that
fan out widely (``core_rst`` and ``rsp_ready`` into ``u_return_buffer``),
which ``repair_design`` brings to a positive slack. At the top the die-switch
paths are closed once the fences take the inverters and buffers between the
stage registers and their ports, and the worst paths after detailed
placement are the index regfile read into the address add and the link
egress window. The global figure at the top counts the 600 um between the
two die-switch stages before repair buffers it. The records give the paths
and the fixes taken.

At the top the die-switch bus is laid out bit by bit before the scan chains
are stitched (``dsw_repeaters.tcl``), as the floorplan of the architecture
plan has it: stage 1 in the west end column, stage 2 in the east end column
and the bus on M6 over the partition row, with a repeater in each channel.
The ports of each edge are spread evenly, in order of bit, over the 68.3 um
stretch of their pin group on M4 and M6 in turn, so that bit b enters and
leaves at one height. Both stages stand in the bit's row (below), with the
inverters and buffers between them and their ports beside them, and each
bit gets a ``BUFx6f`` in the middle of each channel, 157 um apart. The
inverter after stage 1 becomes an ``INVx4`` and drives the first 158 um. The
nets from that inverter to stage 2 are marked dont-touch, so that repair
leaves the chain as placed, and in detailed placement the cells beside
stage 1 join its fence. Left to placement and repair, the repeaters stood in
the strip's lowest rows and the stages stood in their columns in no order of
their ports, whose 288 pins the pin placer had put into the upper 27 um of
each stretch; a three-pass global route of the placed top then overflowed
11,178 in the east column (run r09h). Laid out bit by bit it overflows 1,105,
spread over M4 and M6 (run r11).

Over a partition M6 is the only horizontal layer. In run r11 the bits whose
height fell on a strap pair were routed round through the strip on M2, with
about 215 ps of wire delay and 650 ps of slew a stretch. The heights then
left out the strap bands with 0.1 um to spare (``dsw_strap_clearance``) and
spread the bits evenly over the rest of the stretch, and M6 is not adjusted
at the top (section 7.2, run r14 record).

That did not keep the bus on M6. The global router takes M6 for a
transition layer, because its default via is wide for its pitch, and halves
its capacity in every tile over a block's M5 obstruction. A 0.57 um tile row
over a partition therefore keeps 4 of its 9 M6 tracks, and a row that a
strap touches keeps 0 to 3. Spread evenly, up to 4 bits fell into rows left
0 to 2, and the router's pattern and congestion passes took the free layers
below the partitions and in the strip. After global route of run r20, 432
of the 1,152 stretches ran at least 95 % of their span on M6 over the
partition row with no guide outside it, and 440 pins missed the slew limit
at SS in sign-off.

Since trial r21g every bit is given a tile row (``dsw_bus_rows``). The rows
are the router's tiles (``dsw_gcell``) within the partitions' height
(``dsw_band``) that no M6 strap touches, and each takes bits in order of bit
and in proportion to half of its tracks. Over partitions 72.09 um high, the
row straps' offset of 2.106 um leaves 100 of the 126 tile rows free, with
room for 400 bits, so 88 rows carry 3 bits and 12 carry 2 (93 of 118 rows
over the first outline, with 9 rows of 4 bits). No other offset frees more
rows. Both stages, the cells between them and the ports, and the three
repeaters of a bit stand in a cell row inside its tile row. The repeaters of
one cell row stand side by side about the channel's middle, on its sites,
and are fixed and held there, so that the legalizer moves the port buffers
around them. The ports keep their even spread in order of bit and reach
their row within a few microns inside the end columns.

Rows alone did not keep the bus on M6 either: with them, 384 of the 1,152
stretches kept their span there (trial r21g). After each global route of
the stage the bus therefore takes the routes of its rows, which serve as
its guides (``route_replace_script``): each stretch rises from its driver's
pin to M6 in the driver's tile, runs along its tile row and drops to its
load's pin, with a jog on M5 beside a cell in an end column that stands in
another row than its repeater. The stage writes the router's segments, puts
the bus's routes in place of the router's and reads them back, so that the
parasitic estimate, the repair and the stage's report see them, and writes
the same routes as the bus's guides, which detailed routing follows. Each
stretch starts and ends where the router's own route reaches lowest within
two tiles of the pin, because the router may take a pin that straddles a
tile edge into the neighbouring tile, and the route of the nearest tile
then missed it (``GRT-0263`` on one east stage, trial r21o). The rows
hold at most 4 bits, the router's own capacity over a partition, so the
routes take no more than the router grants.

Guides were chosen over pre-routes and reserved tracks. A net that already
has wires is left out of global routing and gets no parasitics from its
estimate, so a pre-routed bus would go unseen by the stage's repair and
report, and its via stacks down to every repeater would be drawn by hand. A
routing blockage holds tracks back from every net, the bus included.
``runs/probes/bus_guide_probe.tcl`` measures each stretch's M6 over the
partition row and the router's M6 use there, and
``runs/probes/bus_electrical_probe.tcl`` counts the pins over their slew
and capacitance limits at SS, TT and FF after global route (run record
r21g).

Hold is repaired from the clock tree on (section 7).

7 Clock trees and routing
=========================

7.1 Clock trees
---------------

The tree stage builds one tree for each clock net below the root or a clock
gate, with ``BUFx16f`` at the root, ``BUFx8`` to ``BUFx16f`` in the tree,
clusters of 20 sinks within 40 um and balanced levels. Clock wires are
estimated on M5. The partition's divider and its clear register hang on one
root buffer, which is taken off the ``clk_core`` port's net while the tree
is built and put back on it after. Balanced to the leaves, it would start
the divided clock a whole insertion delay late (run r05). At the top,
``clk_link_out`` and the forwarded vault clocks are removed while the tree
is built, because a forwarded clock on a net that the tree also serves stops
the tree builder, and they return with the constraints.

The tree builder balances the branches below each clock gate against the
register tree with whole root buffers, from its own estimate of their delays
and before the tree is legalized. In the partition its branches spread from
257 to 320 ps at SS (run r21c). The tree stage removes those delay buffers
and pads every branch below a root to the latest one from the measured
arrivals (``clock_balance.tcl``): a clock gate ahead of its clock pin, an
SRAM ahead of a strong buffer at its clock pin, and a register subtree ahead
of its load on the root net, with ``BUFx4f`` delay buffers. The latest
branches that together hold fewer than one register in twenty set no target.
A gate with gates behind it is padded for the latest of its registers and
theirs, and a last pass pads every leaf buffer that drives registers alone
and is still early. The partition's clock nets route from M4, because on M3
the global routes spread the core registers from 293 to 378 ps at SS
against 293 to 341 ps from M4 (run r21c). Each count is taken from one
timing state before the buffers of a round go in, because an arrival read
after an insertion times the whole design again, and the top's tree stage
took about two hours that way (run record r23, section 3).

Once the branches stand balanced, the registers named in
``cts_late_registers`` take delay buffers at their own clock pins. In the
partition these are the return buffer's failed flags and spare slot count,
which take ``rsp_ready`` 600 ps after the mean clock edge through eight
cells and a fanout of 25 and missed setup by 14.7 ps at SS in sign-off of run
r23. One buffer each gave -18.2 ps at global route against -30.3 ps (trial
r23l), so they take two, about 40 ps at SS. The done and read_pending
flags take two as well since run r26, and the response registers one. The
vault divider's clear register, clocked behind the root buffer alone, takes
two against the quiet test of the command register, an OR of 420 vault-domain
port registers that missed setup by 13.0 ps at SS in sign-off of run r26. Its
only load is the divider beside it, which has about 800 ps to spare, and the
registers that it takes from are clocked at least 280 ps after it. The
partition's repair stages also keep 15 ps of setup margin (``setup_margin_ps``),
because run r26's slow ECO read +0.1 ps on its own extraction where sign-off
read -13.0 ps. With both, the first partition of run r27 read -2.8 ps at SS
in sign-off, on three input paths, and its late flags stood up to 53.5 ps
from the mean port register arrival against 50 ps (run record r27, section 2).

In the partition the divided clock leaves the divider through
``u_divider_buffer`` on ``clk_vault_out`` and comes back through the top's
loop on the ``clk_vault`` port, the root of the vault tree. The tree stage
removes the BUFx2 port buffer that placement puts on the divider output and
resizes the divider buffer to BUFx12f (run r20c). The tree builder gives the
vault read gate, which stands alone on the root, two buffers of its own and
delays the register tree by a chain of single buffers. The tree stage
removes every buffer on the root net that drives one cell, so that the gate
and the register tree hang on the port (``cts_direct_gate_roots``). The path
from the ``clk_core`` pin to ``clk_vault_out`` took about 230 ps at SS in
RVT, while the core tree starts at the pin, so the vault registers could not
come within the crossing skew of the core registers. Every cell on the
timing path to that port takes its LVT twin (``cts_divider_port``), which
gives 180 ps at SS and 104 ps at FF (run r21c).

At the top the clock port drives a trunk of its own (``clock_trunk.tcl``).
The root scan mux stands beside the port and drives three buffers: one for
the repeaters to the partitions, one for a branch of three repeaters to each
die-switch column, and one for the top's own network. The repeaters stand
79 to 157 um apart and clear of the SRAM columns, and each partition pin has
a buffer of its own just above it, because the pin carries about 16 fF of the
partition's net. The tree builder builds the top's tree and one tree for each
die-switch column below its branch. Once the trees stand, the top's tree is
balanced as the partition's is, and ``BUFx4f`` delay buffers then go in
until the mean arrivals meet at SS: the inner partition pins to the outer
ones, whichever is earlier of the top's registers and the partitions'
registers (pin arrival plus the insertion delay of the partition's timing
view) to the other, the link registers to the top's registers, and each
die-switch column to the partitions' registers. The trunk, its cells
legalized before the tree is built, is held in place, because the tree
builder moved the buffer that drives the top's network to the middle of the
die. The mux, the trunk, the top's tree and its delay buffers take LVT
cells. At the flow's M5 estimate the RVT trunk reached the outer partition
pins at 366 ps and the inner ones at 310 ps at SS, and the LVT trunk at 289
and 242 ps (run r21c). The buffer behind the link clock gate drives the link
tree and the ``clk_link_out`` port; the port buffer that placement put there
is removed and the gate's buffer takes an LVT ``BUFx16f``
(``cts_divider_buffer``). After the tree the port gets a buffer of its own
beside it, padded with delay buffers until its output arrives with the mean
``clk_link`` arrival at the link registers, from which the link port budgets
count (``clock_trunk_link_port``).

Each vault clock leaves the partition on ``clk_vault_out`` ahead of the
partition's vault tree, and the top taps the loop for ``clk_vaultN_out``.
Tapped there, the vault controller's clock led the partition's vault
registers by the whole tree, and every read bit missed hold at the
partition pins (-231 ps at SS in run r19, design review D21). The last step
of the trunk's balancing, ``balance_forwarded_clocks``, pads the input of
each port buffer with the same delay buffers, placed at the buffer in the
channel, until its output reaches the ``clk_vault`` pin's arrival plus the
insertion delay of the partition's slow view. The functional constraints
create ``clk_vault0_out`` to ``clk_vault3_out`` on the ports and count the
vault budgets from them. In trial r20a the step placed 10 or 11 buffers on
each branch, and at global route hold stood at +64 to +97 ps at SS on both
sides of the vault interfaces (+26 to +45 ps at FF).

In shift mode ``scan_clk`` enters at the root mux, so every register of
both levels takes it through its functional tree and trunk, and shift-mode
skew equals functional skew. Until the new clock structure, ``scan_clk`` took
separate scan muxes at the top's core and link trees and at each
partition's core and vault trees. In the sign-off timing of r14 the link
registers took it about 360 ps at SS before the core tree's registers, and
shift missed hold by up to 451 ps (design review D20). A pad on the link
mux's scan input (``balance_scan_clock``, runs r16 to r20) left the core
tree's spread of about 260 ps, and run r20 still missed shift hold by 103 ps
at FF on about 2,000 endpoints. The pad and the link mux are gone: in shift
mode ``scan_mode`` holds the link clock gate's test enable high.

The top's repair stages read ``gsu_top_flow.sdc``, which adds to the
functional constraints a false path for hold between ``clk_link`` and
``clk_core``. With both corners in one session, the latency of a generated
clock mixes them, and hold repair found 6,839 false misses on these
crossings. On the routed top of run r18, a session with both corners read
hold at SS from ``link_beat_data`` into ``entry_beat`` as -230 ps, and one
with the slow corner alone as -54 ps, the figure of sign-off. Sign-off
found true misses on these crossings as well (-119 ps at SS, run r18), so
the top has a hold stage after the tree (``hold.tcl``). It loads the slow
corner alone, reads ``gsu_top_hold.sdc`` (the functional constraints with
the vault port exceptions below, the crossings timed) and repairs hold with
the same cells and margin. On the tree of run r19 it found 1,704 endpoints
at up to -95.6 ps and inserted 1,553 hold cells, and setup stayed at
-185.2 ps. Repaired at SS alone, these crossings still missed hold in
sign-off of run r20 by 45.3 ps at SS and 78.1 ps at FF, so the stage now
runs once for each corner (``9_hold`` and ``9_hold_fast``), in the partition
too, whose sessions with both corners give ``clk_vault`` the fast corner's
latency at SS as well (section 9.3). A session at FF alone sees FF setup
only. A path that meets setup at SS with nothing to spare still has about
450 ps of FF setup slack at 1 ns, so the fast stage keeps 400 ps of it
(``hold_setup_margin_ps``). On the tree of a clean run of commit 00d44fc the
partition's slow stage repaired 23 endpoints (hold -0.6 to +5.2 ps) and its
fast stage 61 endpoints with 27 cells, setup unchanged at -18.4 ps at SS.
The top's die-switch inputs, with a 550 ps budget, have less than 400 ps of
FF setup slack, and run r24's fast stage left them 27.0 ps short of hold at
FF, so the top's fast stages keep 300 ps. A port path with that budget then
keeps 150 ps or more at SS, and a register path with 300 ps at FF has failed
SS already.

The slow stage repairs setup before hold (``setup_repair_corners``). The
sessions with both corners give ``clk_vault`` one latency at both, so a path
launched late in the partition's vault domain looks 145 ps early at SS
there. Run r24 left the vault command register's empty-beat test into the
divider clear at -36.7 ps at SS in sign-off, and no stage had repaired it.
With the repair in the slow stage, run r25's partition read +1.9 ps of
setup at SS after it, against -12.4 ps after the tree.

The constraints are read again once the tree is built, so that every port
delay counts from the mean register arrival of its clock, and timing is then
repaired at the slow and fast corners together. ``repair_design`` skips a net
that case analysis holds constant, which left ``scan_en`` driving all 9,382
scan enables of the partition from its port (325 ns of slew, run r05d). The
ports named in ``repair_held_ports`` are therefore repaired with their case
analysis lifted, which gave the partition's scan enable 453 buffers (run
r07), and the constraints are read again. At the top ``scan_mode`` is
repaired so as well (run r14): held, it had reached the clock muxes' selects
unbuffered. Setup is repaired first.
Hold is repaired with a margin of 5 ps, because flat timing reads hold a few
picoseconds worse than a level alone. The kit's delay cells ``HB1xp67`` to
``HB4xp67`` are kept out of synthesis and setup repair and released for hold,
where one cell replaces three or four buffers.

Until trial r21s most hold cells sat on scan links, between flops on
different clock leaves. With the chains ordered by leaf (section 5.2), the
partition's scan links held 467 of its 5,353 hold cells at global route in
trial r21s (``runs/probes/hold_cell_census.tcl``). Of the rest, 1,402 are on
the vault read inputs, 2,526 on register and logic data paths, 829 between
logic and output ports and 120 on the request inputs. The minimum input
delays from the top are derived from its launch (clocking chapter, section
9.2), and the chain inputs keep their hold check in the functional file, so
the tree stage pads the chain heads.

7.2 Routing
-----------

Global routing holds back part of each layer's tracks (M2 0.5, M3 0.35, M4
0.2, M5 0.15, and at the top none of M6 and 0.15 of M7), routes clock nets from M4
up in the partition and from M3 at the top, and repairs slew, capacitance, setup and hold again on its parasitics,
with an incremental reroute. The tree builder's non-default rule on the clock
nets is removed first, because the incremental reroute stopped on it
(``GRT-0228``). At the top the die-switch bus takes the routes of its
rows after each global route (section 6). Detailed routing runs with eight threads at both
levels, with at most twelve passes at the top. The kit's
technology LEF has no antenna rules, so the antenna check can only confirm
that nothing is reported.

At the top, buffers between a port and a partition pin are taken out before
each global route. The vault ports and the partitions' scan ports are wires
to partition pins, and the port buffers of the placement stage stood above
the partitions, so that each of those nets crossed a partition twice on M6,
the only horizontal layer that the partitions leave to the top (run r09f).
For the same reason the top's flow constraints leave the vault ports out of
hold repair, which the partition does against the same budget, and the
macro stage moves each vault port to the M5 track under its partition pin
once the partitions stand. Placed by interface range before them, the vault
pins missed the partition pins, and each net needed a jog that only M6 over
the partition could take (run r09g).

The finish stage places ``FILLER`` cells of both flavours and no decap,
since decap added after routing can break the spacing to wires. It writes
``final.odb``, ``final.def`` and ``final.v`` ahead of extraction, which drops
the router's patches, then extracts with the kit's rules into ``final.spef``
and reports timing at both corners. ``flow/scripts/stream.py`` merges the DEF
with the kit's cell layouts, and at the top with the partition's GDS, and
fails on any cell without a layout other than the SRAM abstracts.

Both levels have two stages between detailed routing and the finish,
``11_eco`` and ``11_eco_fast`` (``flow/scripts/eco.tcl``), for hold repair
on the extracted routed layout, each with one corner loaded and the hold
stage's constraints. Each extracts its database and repairs hold with setup
protected, and places the new and resized cells with every other cell
locked. The slow stage repairs setup first by sizing and threshold voltage
swaps alone, with the incremental global route opened ahead of it: resizing
with none open crashed in the router's callback, and rebuffering crashed in
its pin lookup (run r25). Pin swaps, clones and removed buffers change
connections that the reroute of the touched nets would not follow. On the
routed partition of run r25 it took setup at SS from -25.7 to -3.2 ps with
six cells resized. The slow stage clears the wires of the nets it touched and passes
the database on. The fast stage then routes globally again and routes every
net in detail from the new guides, so the layout is routed once for both
corners. A corner left out of ``eco_corners`` (ECO section of each level's
settings) passes its database on unchanged.

The stage first cleared only the wires of the nets on new and resized cells.
On the routed database of run r12 its repair brought hold at FF from
-128.1 ps to -17.5 ps, and the detailed route that followed worked on the
whole die and stopped after its first pass, 29 minutes in with 32 GB, on
7,879 connectivity breaks. A chain of 18 delay buffers put in by the same
steps on the routed database of r14 broke the same way (trial r14e, run
record r15): the incremental global route, started on a database read from
disk, has no routes of its own and gave the router guides for all 78,495
nets (869,586 guides), and the router's first pass reported 684,255
violations at 20 % of the die, the new routes against the old wires. The
stage now clears the old wires of every net that the global router guided,
so that the detailed route starts from the guides alone, as a full detailed
route does. It saves the database ahead of its closing extraction, which
drops the router's patches (run record r17, section 3).

Where the level's settings ask for it (``eco_repair_design``, on in the
partition), the stage repairs slew and capacitance on the extracted wires
ahead of the hold repair. On the partition's routed database of run r17
(the layout of r08) the stage with both repairs changed 422 cells, and the
detailed route of all 31,724 nets ended with no violation in 40 minutes on
four threads (the flow gives the stage eight). Sign-off's parts then read
setup -31.6 ps at SS against -57.6 ps, functional hold and the slew limit
met, and routing, drc and lvs passing (trial r17g; with the hold repair
alone, trial r17f, setup stayed at -56.3 ps and 21 pins missed the slew
limit). At the top the detailed route is a full one, about an hour with
eight threads and 26 GB.

7.3 Views
---------

The partition's abstract LEF and its timing models are written from the
finished database and its SPEF, one corner in each OpenROAD session, since a
session with several corners gives the fast model the slow clock-to-output
delays. The constraints are read without ``set_driving_cell``, which would
add the clock port's driver to every arc. They are each level's functional
constraints (``VIEWS_SDC`` in ``mk/flow.mk``): for the top not its flow
file, whose hold exceptions serve only its repair stages and which sources
the functional file beside it, a file that the session's stripped copy
could not find (``make handoff`` of run r17 stopped there). CI has no routed partition, so it
checks the top against views written from the placed partition at the slow
corner (``make build/gsu_channel/placed/abstract.lef``).

A timing view is written in one mode. Until the new clock structure the
partition's scan flops ran on ``clk_core`` in the functional mode and on a
``scan_clk`` port of their own in shift mode, and the top's sign-off read
views that added the shift view's ``scan_clk`` arcs to the functional view
(runs r15 to r20). The partition now has no ``scan_clk`` port. In shift mode
``scan_clk`` reaches it on its ``clk_core`` pin and passes the same trees and
vault loop, so the functional view's arcs hold in both modes, except at the
chain inputs: the functional constraints bound ``scan_in`` as a static input
with no hold check, so that view has only a setup arc there, and the top's
shift mode would not check hold on the chain links into the partitions.
``scripts/merge_views.py`` therefore writes for each corner the functional
view with the ``scan_in`` pins of the shift view, which carry setup and
hold arcs (``build/gsu_channel/signoff_slow.lib`` and so on), and stops on a
shift view without those pins or without a hold arc on one of them. The
top's sign-off reads these views in both modes, and the flow builds the top
on the functional views.

``write_timing_model`` gives every arc of a view one value, taken at the
slews that the session puts on the ports, and the level above reads that
value at whatever slew it drives. The views are therefore written at a grid
of clock slews (5, 100, 200 and 400 ps) and data slews (5, 80, 160, 320, 640
and 1280 ps), 24 models a corner, which ``abstract.tcl`` merges. Checks
become tables of the clock pin's and the data pin's slew, clocked outputs
tables of the clock slew and the load, the clock tree insertion a table of
the clock slew, and combinational arcs tables of the data slew and the
load. The merge stops when two models differ in anything but their values.
One corner took 5.5 minutes on run r20's routed partition. The models still
carry no derates, which ``write_timing_model`` leaves out, and one
clock-to-output table, which hold reads at its late value.

8 Checks
========

``make ci-flow`` carries the partition through global placement and stops on
any of the faults below, checked in a session of each mode:

* an unconstrained endpoint (``check_setup``),
* a constraint that matches nothing (a ``not found`` or ``no valid objects``
  warning from ``read_sdc``),
* a macro that is not fixed, lies outside the die or off the manufacturing
  grid, or overlaps another,
* a supply pin with no net, or a supply net whose shapes do not connect.

With ``scan_en`` held at 1, OpenSTA passes no clock edge through an ICG, so
the shift-mode check releases ``scan_en`` and times it as a ``scan_clk``
input. Without that, 7,186 gated registers were reported as unconstrained.

``scripts/check_floorplan.py`` reads a placed database and the level's settings
and checks utilization against the band in the settings, the macro halos and
hold buffer rows, every pin against its edge, span and layers, every macro
against its planned place and orientation, the staging pairs' pin edges, the
routing and supply layers against the level's limits, and the scan chains.
Each chain is traced from ``scan_in[k]`` through the SI pins to
``scan_out[k]``. The check also walks back from every clock pin of a register,
a latch and a clock gate, a gate through its clock input alone, and from
every ``clk_*`` output through every input, a clock gate's enable included;
each flop met on the way makes a clock and must be named ``noscan_`` and
left off the chains, since the scan swap and the clock checks find these
flops by name. It fails on run r26's placed partition, where synthesis had
named the vault divider's high bit ``u_vault_clock_mux.clk_func_reg`` after
the clock mux input, and on the first placement of run r27, whose synthesis
passed the kept-wire selection as one word and split nothing. Synthesis now
splits wires with the keep attribute to bits before flattening, and the
attribute then gives the flop its name.

Both checks were seen to fail on bad input. A constraints file without the
``rsp_valid`` output delay and with a false path from a missing port gave 86
unconstrained endpoints and the ``not found`` warning. A copy of the partition
settings with ``req_*`` moved to the south edge and the top routing layer set
to M6 failed both of those checks. The chain length check fails on the current
partition.

9 Final checks
==============

The sign-off command does not measure the clock targets of the hierarchy,
utilization by the specification's definition, the channels between
partitions or the SLVT share. ``make own-checks`` (``mk/checks.mk``) measures
them on the final files of both levels. Each script prints one ``PASS``,
``FAIL`` or ``OPEN`` line for each item with its figure, writes its lines to
``build/checks`` and exits non-zero on any failure. A miss whose key stands
in signoff/pending is printed as ``OPEN``, and a listed key under which
nothing failed is a failure, as in the floorplan check. A missing file, a
session that stops early and an unreadable report all fail. The targets
depend only on ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` of
each level, which no rule makes, so they start no stage of the flow. The
flat timing also reads the Liberty copies in ``build/gsu_top/lib``.

The targets are listed below. ``CHECKS_BUILD`` points them at another build
folder.

.. table::

   ======================= =========================================== =============================================
   Target                  Script                                      Items
   ======================= =========================================== =============================================
   check-final-channel     ``check_floorplan.py gsu_channel``          Utilization, SLVT share, and the checks of
                           ``--stage final``                           section 8 on the final database
   check-final-top         ``check_floorplan.py gsu_top``              As above, and the channel widths
                           ``--stage final``
   check-flat-timing       ``check_flat_timing.py``, which runs        Setup and hold in both modes at the slow and
                           ``flat_timing.tcl`` and                     fast corners, annotation, insertion delay,
                           ``view_timing.tcl`` in ``sta``              skew, crossing skew, vault clock latency,
                                                                       views against flat timing, clock-path slew
   ======================= =========================================== =============================================

The items are listed below with their limits. The clock limits are the
specification's, the two 10 ps limits the plan's, and slack, warnings and
annotation must be clean.

.. table::

   ==================================================== =========== =====================================
   Item                                                 Limit       Keys in signoff/pending
   ==================================================== =========== =====================================
   Partition utilization                                58 %        floorplan_final_utilization_gsu_channel
   Top utilization                                      52 %        floorplan_final_utilization_gsu_top
   Channel between neighbouring partitions              12 um       floorplan_final_channels_gsu_top
   SLVT cells, each level                               25 %        floorplan_final_slvt_LEVEL
   Setup and hold slack, each mode and corner           0 ps        flat_setup_MODE_CORNER,
                                                                    flat_hold_MODE_CORNER
   Session warnings and parasitic annotation            none        flat_warnings_MODE_CORNER,
                                                                    flat_parasitics_MODE_CORNER
   clk_core insertion delay at partition registers      600 ps      flat_insertion_core_CORNER
   clk_vault0..3 insertion delay                        700 ps      flat_insertion_vault_CORNER
   Skew within clk_core, clk_link and each clk_vaultN   100 ps      flat_skew_CLOCK_CORNER
   Skew between clk_core and a divided clock            80 ps       flat_crossing_CLOCK_CORNER
   clk_vault latency in the partition's constraints     10 ps       flat_latency_CORNER
   against flat timing, SS, TT and FF
   View-based slack against flat slack at partition     10 ps       flat_views_MODE_CORNER
   pins, each mode and corner
   Registers on scan_clk that its edge reaches          all         flat_shift_clocked_CORNER
   ==================================================== =========== =====================================

9.1 Utilization, channels and SLVT
----------------------------------

Utilization is read from ``final.odb``. The partition's figure is its
standard cells over its core area, and the top's is its own standard cells,
its SRAMs and the four partition outlines over its core area. Fillers are left
out. Taps are counted, because they hold sites that no logic can use, and the
placed check of section 8 counts them in the same way. The target is taken as
a ceiling, so a figure below it passes and is printed.

A channel is the gap between the outlines of two neighbouring partitions,
which must stand side by side. The SLVT share counts instances of the
``_SL`` masters among all standard cells except taps and fillers.

9.2 Flat timing
---------------

One ``sta`` session is run for each corner and mode, two sessions at a time.
The slow corner reads the SS Liberty and the fast corner the FF Liberty, RVT
and LVT, with the SRAMs' own views. The session links
``build/gsu_top/final.v`` with ``build/gsu_channel/final.v``, so that the
partition's netlist stands under each ``u_channelN``, reads the top's SPEF and
the partition's SPEF once for each copy (``read_spef -path u_channelN``), sets
``::clock_tree_built`` and reads a copy of the top's constraints with
propagated clocks. A functional session at the typical corner reads only the
vault clock latency (section 9.3).

The copy is written to ``build/checks/flat/gsu_top_MODE_flat.sdc`` and
differs from the committed file in the points listed below. The committed
files are not changed.

.. table::

   ================================================ ============================================================
   Change                                           Reason
   ================================================ ============================================================
   The derates on ``*/gsu_channel`` are left out    No such library cell exists once the partition is linked
                                                    from its netlist. Its cells keep the 5 % derates of every
                                                    other cell.
   ``-to [get_pins u_channel*/vault_rst_n]``        A partition pin is no endpoint in the flat netlist, so the
   becomes ``-through``                             bound on the vault resets would be dropped
   Shift mode only: the ``set_disable_timing``      The top's file cannot name the partition's cells. Each cut
   lines of the partition's shift file, for each    is copied with the instance name in front, whatever cells
   partition                                        it names.
   Shift mode only: the cut of the partition        The flat partition has no such arcs, and its instance is no
   model's ``clk_core`` arcs is left out            library cell: the line stopped both shift sessions (run r17)
   ================================================ ============================================================

A driver that has loads but no parasitics fails the annotation item, and
drivers without a load are counted apart. Any warning of a session other than
the two that the kit's Liberty gives on reading (1212 and 1140) fails it too,
so that a SPEF or constraint that names a missing object cannot pass.

The clock figures come from the functional sessions. The arrival at a
register is the late arrival of the rising edge at its clock pin, less the
clock's own edge time, with the 5 % late derate. A generated clock carries its
latency from the ``clk_core`` port. Clock gates are not sinks. Insertion delay
is the latest arrival at a partition register of the clock. Skew within a
domain is the spread of arrivals over the domain's registers at both levels.
Crossing registers are the capture registers of the paths from a register on
one clock to a register on the other, and the registers in their fan-in on
the launching clock. The crossing skew of partition N is the largest
difference between a ``clk_core`` crossing register and a ``clk_vaultN``
crossing register, either way round. The skew between ``clk_core`` and
``clk_link`` at the top is found in the same way.

The dividers and the clear register beside each are clock-generation
registers. Their outputs are clocks, so they are left out of the
``clk_core`` skew, and the report lists them. They are found by the names
below, which the script matches in the form before and after the
``div_clear`` port registers were added. Every other register counts, the
port registers included. A level whose registers of either kind are not
found, and a register in the fan-in of a generated clock's source that
matches no name, fail the skew item.

.. table::

   ========== ================================================ ===================================
   Level      Clock-generation registers                       Name before the port registers
   ========== ================================================ ===================================
   Partition  ``u_vault_clock.noscan_count[1:0]_reg``          the same
   Partition  ``u_vault_clock.noscan_divider_clear_reg``       ``u_vault_clock.noscan_clear_reg``
   Top        ``u_clock_reset.noscan_link_divider_reg``        the same
   Top        ``u_clock_reset.noscan_link_divider_clear_reg``  ``noscan_link_div_clear_reg``
   ========== ================================================ ===================================

In shift mode only setup and hold slack are judged. The insertion, skew and
crossing targets are stated for the functional clocks, and in shift mode
``scan_clk`` takes every scan flop of both levels through the same trees, so
its spread is printed but not judged. The timer passes no rising edge
through a clock gate whose test enable is held at 1, so the registers behind
the gates have no ``scan_clk`` arrival and their shift paths are not timed.
The item ``flat_shift_clocked_CORNER`` fails while any register on
``scan_clk`` is left so. In run r20 it failed at both corners with 11,951 of
52,074 registers reached.

No committed constraint file sets ``set_max_transition -clock_path``, so
the script says so and measures no clock-path slew. It fails if a file
gains such a limit, because it has no measurement for it.

9.3 Vault clock latency
-----------------------

The partition's functional constraints give ``clk_vault`` a source latency
that stands for the path from its ``clk_core`` pin to its ``clk_vault`` pin:
the root buffer, the divider's clock-to-output, its wire to the south edge
and the loop through the top. ``scripts/vault_latency.py`` measures that path
on a layout of both levels, in flat functional sessions at SS, TT and FF, late
and early, for each of the four partitions, and writes
``constraints/gsu_channel_vault_latency.sdc``, which the functional
constraints source. A hierarchical pin has no arrival of its own in the
timer, so each pin is read at the earliest cell input on the net inside it.
The file holds one figure a corner, the middle of the four partitions'
range, so that none is further from it than half the spread.

The path is set by the partition's layout and the top's loop, so the
figures can be read once the top's tree is built.
``runs/probes/stage_netlist_probe.tcl`` writes the netlist of the top's
tree stage with the parasitics that the flow estimates from the placement,
as a build folder that the script reads with the partition's final
netlist and extracted parasitics. The figures in use come from run r28's
top at its tree stage in that way; flat timing of the final layout
compares them with the extracted path.

Sign-off, the views and the flat sessions time one corner a session, and
the file takes that corner's figures (``SIGNOFF_ROLE`` or ``FLOW_CORNER``).
The flow's stages after the tree load the slow and fast corners in one
session, where one latency serves both, and they take the fast corner's
figures, so that hold is repaired at FF against the vault clock's own
arrival there. The slow corner's late figure with the fast corner's early
one, used before, put the vault clock 145 ps late at FF (275.9 against
131.3 ps with the figures of run r20), and the tree stage of run r21 held
every crossing into the vault domain with about 1.2 ns of hold cells at SS
(run record r23, section 2). In those sessions the vault clock stands up to
145 ps early at SS, which hid a hold miss of 10.3 ps into the vault domain
until sign-off (run r23). The hold stages and the ECO therefore load one
corner a session and take its own figures (section 7.1). A probe that gave
each corner its own constraints in one session, as one mode for each scene,
read each corner's latency correctly, but the port budgets that the
sign-off helper derives from the tree were not found there, so the flow
does not use it.

Flat timing reads the partition's functional constraints as Tcl at each
corner, with every timing command stubbed, so that it finds the latency that
sign-off would set. It compares that figure with the flat delay of each
partition, late and early, and fails above 10 ps (``flat_latency_CORNER``).
The figures of run r20 are listed below in ps, late and early. Against the
hand-set 120 ps that r20's constraints carried, every comparison failed, by
14.9 to 179.9 ps.

.. table::

   =========== =============== =============== ===============
   Partition   SS              TT              FF
   =========== =============== =============== ===============
   u_channel0  299.9, 258.6    202.3, 174.7    143.7, 123.7
   u_channel1  251.9, 215.4    166.4, 142.2    119.0, 101.4
   u_channel2  252.0, 215.5    166.8, 142.5    119.5, 101.8
   u_channel3  281.8, 242.6    189.6, 163.4    134.9, 115.9
   =========== =============== =============== ===============

The spread between partitions, 48 ps at SS, comes from the top's trunk,
whose slew at the partitions' ``clk_core`` pins was 261 ps at partition 0,
53 ps at partition 1 and 215 ps at partition 3 (run r20, SS). The divider is
clocked straight from the pin, and its clock-to-output follows that slew.
One figure a corner therefore cannot meet all four. With the figures that
the script wrote from run r20 (clocking chapter, section 7), partitions 0
to 2 still fail, by up to 24.0 ps at SS, 18.0 ps at TT and 12.4 ps at FF,
and partition 3 passes. The comparison can pass only when the trunk drives
the four pins alike.

9.4 Views against flat timing
-----------------------------

The top's sign-off times the partitions on their views
(``signoff_CORNER.lib``). For each mode and corner a second session
(``scripts/view_timing.tcl``) times the top in the same way: its own netlist
and SPEF, the partitions by their views, and the committed constraints read
from the project's root with sign-off's corner variables. The worst setup
and hold slack through every partition pin is read in both sessions. An
input of a view is itself a check, so its own slack is read there, and in
flat timing the slack on the cells that the pin feeds inside the partition.
An output is read on the cells that it feeds outside the partition in both.
Clock pins, and the static and asynchronous ports (``scan_*``,
``vault_rst_n``), whose 1 ns bound ends at the pin in the views and at the
partition's flops in flat timing, are left out. The largest difference,
view slack less flat slack, fails above 10 ps either way
(``flat_views_MODE_CORNER``). The report gives the largest difference for
each pin group, and ``build/checks/flat/views_MODE_CORNER.tsv`` every pin.
A pin that is timed in one session and not in the other fails as well.

Run r20 failed in every mode and corner. Flat timing at SS reads -252.5 ps
on ``req_addr`` paths from the top into partition 3, which the view-based
timing reads as +47.4 ps. The path is compared below. Both sessions give the
same arrival at the pin, 1206.0 ps, behind an ``INVx3_ASAP7_75t_R`` that
drives 77.9 fF of wire, so the edge at the pin is 956 ps long.

.. table::

   ======================================================== ================ ================
   ``req_addr[102]_reg`` to ``u_channel3/req_addr[6]``, SS  View-based       Flat
   ======================================================== ================ ================
   Arrival at the pin                                       1206.0 ps        1206.1 ps
   Slew at the pin                                          956.4 ps         956.5 ps
   First cell behind the pin (``HB4xp67_ASAP7_75t_R``)                       398.4 ps
   Pin to ``request_addr[6]_reg/D``                                          572.8 ps
   Setup at the pin, from the view (fall)                   -58.2 ps
   Slack                                                    +47.4 ps         -252.5 ps
   ======================================================== ================ ================

The view's checks are single values, written by ``write_timing_model`` at
the slew that the session puts on the input, and ``abstract.tcl`` strips
the driving cells, so every check was taken at an ideal edge. Written at the
pin's 956 ps, the same check of ``req_addr[6]`` reads +233.4 ps, which
accounts for 292 ps of the 300 ps (a session on r20's routed partition). The hold buffers that repair placed behind
the inputs are the most slew-sensitive cells on these paths. The view is
blind to two more effects: the slew at its ``clk_core`` pin, which moves the
same check by 39 ps at 200 ps of slew, and the 5 % derates inside the
partition, which ``write_timing_model`` leaves out. With r20's own
constraints, which count the vault budgets from the mean arrival of
``clk_vaultN`` (the view's clock pin, design review D21), the vault pin
groups differ by 355 to 379 ps. With the forwarded vault clocks of the
current constraints they read 4 to 54 ps. The largest differences of run
r20 are listed below by group, view slack less flat slack, with r20's
constraints.

.. table::

   ======================= =============== =============== =============== ===============
   Pin group               Setup SS        Hold SS         Setup FF        Hold FF
   ======================= =============== =============== =============== ===============
   ``req_addr``            +300.0 ps       -194.5 ps       +182.7 ps       -84.4 ps
   ``req_data``            +206.6 ps       -122.0 ps       +129.9 ps       -60.2 ps
   ``cfg_busy``            +170.4 ps       -105.9 ps       +105.5 ps       -50.8 ps
   ``rsp_data``            +50.8 ps        +24.9 ps        +26.6 ps        +13.7 ps
   ``vault_rd_data``       +379.3 ps       -272.1 ps       +197.2 ps       -143.5 ps
   ``vault_wr_data``       -351.2 ps       +321.7 ps       -183.1 ps       +168.0 ps
   ======================= =============== =============== =============== ===============

Views written by the current ``abstract.tcl`` from r20's routed partition
(section 7.3) were compared at SS in the functional mode, with r20's
constraints, as listed below. The input groups come to within 50 ps and the
outputs' setup to within 2.4 ps. What remains is the partition's own 5 %
derates, which the views lack, on the inputs' setup and hold, and the
single clock-to-output table on the outputs' hold. The vault groups keep
the difference of r20's constraints.

.. table::

   ======================= =============== =============== =============== ===============
   Pin group, SS           Setup, r20      Setup, tables   Hold, r20       Hold, tables
                           views                           views
   ======================= =============== =============== =============== ===============
   ``req_addr``            +300.0 ps       +49.1 ps        -194.5 ps       +44.3 ps
   ``req_data``            +206.6 ps       +45.4 ps        -122.0 ps       +42.2 ps
   ``cfg_busy``            +170.4 ps       +39.4 ps        -105.9 ps       +40.3 ps
   ``div_clear``           +100.3 ps       +13.2 ps        -52.9 ps        +15.0 ps
   ``rsp_data``            +50.8 ps        -2.4 ps         +24.9 ps        +37.0 ps
   ``rsp_valid``           +50.5 ps        -1.5 ps         +25.3 ps        +78.6 ps
   ======================= =============== =============== =============== ===============

A copy of the table views with every ``rsp_*`` clock-to-output made 40 ps
short, as a view from an older layout can be, moved the ``rsp_data`` setup
difference from -2.4 to +43.5 ps, and the report showed it in that group.

9.5 Runs
--------

The final files did not exist when the scripts were written. They were run on
development copies in a scratch folder, with netlists and DEF written from the
``8_detail_place`` databases of both levels and SPEF from placement
estimates (``estimate_parasitics -placement -spef_file``). These have no clock
tree, so their timing and clock figures fail by far and serve only to show
that every item is measured. A functional session took about 3 minutes, of
which reading the constraints took almost 2, and a shift session 2 minutes.
``make own-checks`` took about 7 minutes in all. The figures that do not
depend on the tree are listed below.

.. table::

   ====================================== =============== ===============
   Figure                                 gsu_channel     gsu_top
   ====================================== =============== ===============
   Utilization (limit 58 %, 52 %)         51.6 %          48.4 %
   Channels (limit 12 um)                                 10.044 um each
   SLVT share (limit 25 %)                0 %             0 %
   Crossing registers, clk_core side      485 a copy      2,774 (clk_link)
   Crossing registers, divided side       699 a copy      1,031 (clk_link)
   ====================================== =============== ===============

A second copy took the partition from its ``10_global_route`` database,
with its clock tree and placement estimates, and the top as before. The top's
``clk_core`` has no tree there, so its own figures and the insertion delays
still fail, but the figures inside each partition are those of the built
tree. They are listed below. The same partition database reads 63.8 %
utilization against the limit of 58 %.

.. table::

   ============================================== ================ ================
   Figure (limit)                                 Slow             Fast
   ============================================== ================ ================
   Skew within each clk_vaultN (100 ps)           8.9 ps           5.8 ps
   Crossing skew, clk_core and clk_vaultN (80 ps) 116.5 to 121.6   55.4 to 58.1
                                                  ps               ps
   ============================================== ================ ================

Every check was seen to fail on bad input. A copy of the top's database with
``u_channel1`` moved 4 um east and a third of its cells swapped to their SLVT
twins failed the first channel at 14.044 um and the SLVT share at 33.3 %. A
copy of the partition's database with 2,500 extra ``BUFx16f_ASAP7_75t_R``
cells failed utilization at 60.2 %. The flat timing check failed with every
final file missing, with a truncated partition SPEF, on which ``sta``
stopped, and with a partition SPEF that names a net missing from the netlist,
which gave 8 warnings in each session. A copy of the constraints with a
clock-path limit added (``--constraints``) failed the clock-path slew item. On the development copies the 8 ``scan_out`` drivers of the top were
only partly annotated, because the stitched ``scan_out`` ports keep their old
drivers, as signoff/pending records.

9.6 Hand-off views
------------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``
from its final database. They are listed below.

.. table::

   ======================================== =====================================================
   File                                     Content
   ======================================== =====================================================
   ``LEVEL.gds``                            Final layout, the top with the partitions merged
   ``LEVEL.lef``                            Abstract for placement at the level above
   ``LEVEL_CORNER.lib``                     Functional timing model of each corner (slow,
                                            typical, fast), one corner a session (section 7.3)
   ``gsu_channel_shift_CORNER.lib``         Partition timing model in shift mode
   ``gsu_channel_both_modes_CORNER.lib``    Partition model that the top's sign-off reads in
                                            both modes
   ``LEVEL.v``                              Final netlist, scan chains stitched
   ``LEVEL.spef``                           Extracted parasitics, which serve every corner,
                                            since ASAP7 has one rule set
   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  Stand-alone constraints of each mode
   ``.done``                                Commit of the checkout that wrote the files
   ======================================== =====================================================

The working constraints are written for the project's own sessions. They
source the sign-off command's port budget helper, and the partition's also
source the generated vault latency file (section 9.3), which takes its corner
from ``SIGNOFF_ROLE`` or ``FLOW_CORNER``. Every port budget counts from the
mean clock arrival of the routed tree (``at_mean_arrival``). An integrator's
session has none of these, so ``scripts/handoff_sdc.py`` writes the hand-off
file of each level and mode from the working one.

The script reads the final database and SPEF in one OpenROAD session for
each corner (``scripts/handoff_sdc.tcl``), with the files that
``signoff/LEVEL.toml`` names for the mode, read as sign-off reads them: from
the project's root, after the helper, with ``SIGNOFF_CORNER``,
``SIGNOFF_ROLE`` and ``SIGNOFF_MODE`` set, and with every clock propagated.
The session logs each SDC command with its line and its text after variable
substitution, and the arrival at the reference pin of each port delay. The
working file is then copied with its comments, and only what it computes is
replaced, as shown below.

.. table::

   ========================================= =====================================================
   Working file                              Hand-off file
   ========================================= =====================================================
   ``source /opt/signoff/sdc.tcl``           Left out
   ``set V [at_mean_arrival CLOCK]``         A comment that names the reference register and
                                             gives the clock's mean, late and early arrival at
                                             each corner
   ``set_input_delay {*}$V -max B``          ``-clock CLOCK`` and, at each corner, B plus the
                                             register's arrival, late for ``-max`` and early for
                                             ``-min``
   ``set_output_delay {*}$V -max B``         The same, with the arrival taken from B
   ``source`` of a project file              Its first comment, and its commands as they ran
   A variable that no later line reads       Left out, its comment moved to the next line
   ========================================= =====================================================

A value that differs by corner is written as ``[dict get {slow ... typical
... fast ...} $::timing_corner]``, and the file stops unless the reader has
set ``timing_corner`` to ``slow``, ``typical`` or ``fast`` before reading it.
One file for each mode therefore serves the three Liberty corners. The
arrival is counted from the clock's source pin, because the timer adds the
source latency of a clock on a port, and the path from the master of a
generated clock, to any delay without a reference pin. The timer takes a
reference pin's arrival on the delay's own side at outputs as well as at
inputs. The values are written to 0.000001 ps. Written to 0.0001 ps on run
r20's layout, they gave the top's shift-mode hold TNS at TT 0.085 ps apart,
most of it from the 1,776 failing vault output bits, which share one value.

OpenSTA's ``write_sdc`` is not used. It writes the state of one corner,
leaves out every comment, and with them the written reasons that sign-off
wants beside each exception, and writes each port bit and pin on a line of
its own. For the partition's functional mode, sign-off's copy of it in run
r20 has 2,911 lines against the 121 of the file that it read. It also keeps
the reference pins. Resolving the working file's text keeps the file that
the team reviews, with the objects named as they are there.

After writing a file the script reads it in a session at each corner and
compares setup and hold WNS and TNS with the working file's. The hand-off
fails where a WNS differs by more than 0.1 ps, or a TNS by more than 0.1 ps
or 0.001 ps for each failing endpoint, whichever is larger, and the
endpoints that differ most are printed. The TNS bound grows because each
endpoint can differ by a few units of the timer's single precision, which
is about 0.0001 ps at 1 ns. On run r20's layout the four files took about
20 minutes on two threads, half of it the comparison, which
``HANDOFF_COMPARE=`` leaves out.

``scripts/check_handoff_sdc.py`` then fails a file that calls ``source``,
``read_sdc`` or ``include``, names an absolute path, or calls a command that
is neither SDC nor Tcl nor defined in the file. It runs each
file at every corner in a safe Tcl interpreter that holds stubs of the SDC
commands, so a variable that the file does not set stops it too. Given the
working ``constraints/gsu_channel_func.sdc`` it fails with 7 faults, among
them ``source`` at lines 42 and 64, the path ``/opt/signoff/sdc.tcl`` and
``at_mean_arrival`` at lines 65 and 104.

``make handoff-table HANDOFF_RUN=NAME`` writes ``build/handoff/table.md``
(``scripts/handoff_table.py``), a table of every hand-off file with its size,
the run and the commit in its level's stamp, for the README to take in.

The script was run on the finished layout of run r20 with the constraints of
commit c85836a, at SS, TT and FF, two sessions at a time on one thread each.
Run r20 has the older clock structure, so two parts of these constraints do
not match its netlist. The top's functional file names the buffer behind
the link clock gate (``u_clock_reset.u_link_clock_buffer/Y``), which r20
lacks, and its sessions read a copy that names r20's link clock mux output
(``u_clock_reset.u_link_clock_mux.u_mux/Y``) instead. In shift mode the
partition's ``scan_clk`` on its ``clk_core`` port reaches only r20's 3
divider registers, because r20's scan flops ran on a ``scan_clk`` port of
their own, and ``scan_clk_vault`` reaches none, so that comparison covers few
paths. r20's own constraints were run as well, on the same layout. The
largest difference between the two readings, over setup and hold WNS and
TNS, is given below in ps. Each is within 0.1 ps.

.. table::

   ============= ====== ==================== ========== ========== ==========
   Level         Mode   Constraints          SS         TT         FF
   ============= ====== ==================== ========== ========== ==========
   gsu_channel   func   commit c85836a       0.0145     0.0000     0.0001
   gsu_channel   shift  commit c85836a       0.0000     0.0000     0.0000
   gsu_top       func   commit c85836a       0.0000     0.0000     0.0000
   gsu_top       shift  commit c85836a       0.0000     0.0000     0.0000
   gsu_channel   func   run r20's own        0.0143     0.0000     0.0000
   gsu_channel   shift  run r20's own        0.0000     0.0000     0.0000
   gsu_top       shift  run r20's own        0.0000     0.0000     0.0000
   ============= ====== ==================== ========== ========== ==========

r20's own functional file of the top could not be written. It counts each
vault interface from ``at_mean_arrival clk_vault$n`` inside a loop, which the
script does not unroll, so it stops there with the line number. r20's own
shift file of the top was written but fails the check, because its cut of
the partition views' arcs calls OpenSTA's ``get_full_name``, which is not an
SDC command. The files of commit c85836a pass it.

10 Open items
=============

The items below are not met or not yet run. Each stands in signoff/pending.

* The partition overflows in global routing on commit c85836a, by 31,661
  at the first route with the chains as placed and by 33,273 after repair
  with the chains by leaf (trial r21s), and its setup misses by 518.5 ps on
  the crossings into the vault port registers.
* The top's own logic is about 54,000 instances against a limit of 32,000.
* The top is not signed off. Run r14 routed it with no router violation,
  and the whole sign-off run of that layout (run r15) passes the layout
  checks (placement, macros, grid, routing, drc, lvs) and the constraint
  checks; its timing, clocks, slew and IR drop are open (run r15 record).
* The top's setup misses by 290 ps and its hold by 35 ps in the finish
  stage's extracted report (run r14; r13: 464 and 43 ps), on clock-gate
  enable paths of the index buffer of about 900 ps of logic; sign-off reads
  hold -230 ps at SS on vault read-data ports wired to partition pins.
* 440 pins miss the slew limit at SS in the top (run r20), most of them on
  the die-switch bus, whose stretches the global router moved off M6. With
  the bus in its rows and on its own routes (section 6) no bus pin misses
  at global route (trial r21g), and it has not been routed in detail.
* The top's static drop is 4.29 % against 2.2 % on run r20's layout. The
  grid by region (section 4.4) reads 1.89 % on the same layout (trial
  r21g), and no layout has been routed with it yet.
* In shift mode the top misses hold by 451 ps at SS (run r15), with
  ``scan_clk`` at the link tree about 360 ps before the core tree. The pad
  of section 7.1 (run r16) leaves -172 ps at global route, from the core
  tree's spread, and no routed top has it yet.
* The hold ECO after detailed routing (section 7.2) is off at the top. It
  broke there twice while it cleared only the changed nets' wires; with
  every guided net's wires cleared it routed the partition clean (trials
  r17f and r17g), but it has not been tried at the top, where its detailed
  route is a full one of about an hour and 26 GB.
* The die-switch stage-1 column is clocked late, so its ``dsw_in`` inputs
  miss hold before repair (-200.0 ps at FF, run r13).
* Insertion delay at the partition registers is 743.4 ps at SS against
  600 ps in flat timing (run r14).
* The partition's final utilization was 65.8 % against 58 % in run r20.
  With the chains by leaf it read 65.2 % at global route in the first
  outline, and 59.4 % with no hold cell at all (trial r21s). In the outline
  of section 3.1 it reads 59.7 % at global route (trial r21o), and about
  2,200 of its 7,137 hold cells must go before it ends at 58 %.
* The flow repairs both corners in one session, so its hold repair on the
  partition's ``clk_core`` and ``clk_vault`` crossings is pessimistic and
  costs setup there (run r08).
* The flow repairs hold in the functional mode only, so shift-mode hold on
  the scan inputs is left.
* The SRAM views are the kit's typical ones, so SRAM timing is an estimate at
  every corner.
