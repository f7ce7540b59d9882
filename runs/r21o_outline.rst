.. ===========================================================================
.. r21o_outline.rst : run record r21o, partition outline and top floorplan
.. ===========================================================================

=====================================================================
Run record r21o: the partition outline and the top floorplan derived
=====================================================================

1 Reason
========

The partition of run r20 ended at 65.8% final utilization against the
specification's 58%, in an outline of 140.94 x 67.77 um. Trial r21h found
that its cells at global route would fill 58.4% of that core even with no
hold cell, and placed the netlist at 57.5% in a trial outline of 149.094 x
72.09 um whose settings were not kept. The top's partition row, die, macro
places, pins, clock trunk, grid bands and bus rows all follow the partition's
width and height, and none had been derived for a larger partition.

2 Change
========

The partition is 147.312 x 72.09 um (2,728 sites by 267 rows, 10,619.7 um2)
and the top 639.9 x 193.59 um (123,878.2 um2), both inside their goals on
``die_area_um2`` (10,850 and 123,900 um2). The derivation stands in the
specification, section 7, and in *Nakhodka-GSU physical implementation*,
sections 3.1 and 4.1. The partition core holds 6,022.7 um2 at 58%, which is
trial r21c's 5,936 um2 at global route with a margin of 1.5% (87 um2), twice
run r20's growth of 43.1 um2 from global route to the final layout. The top
then takes the tallest core that its goal allows with the new partition row,
709 rows, and with its own cells at 13,145 um2 (trial r21c at global route
with the adders of probe r21i) it stands at 51.9%. The outline of trial r21h
would have left the top at 52.4%, and the largest partition within its goal
(150.498 x 72.09 um) at 52.7%. In the trial the top's own cells came out
160 um2 above the plan, and the top stood at 52.0% at global route.

Every coordinate that follows the outline was derived again, as listed
below. Positions are lower left corners or spans in um.

.. table::

   ============================== ========================== ========================== ==============================
   Item                           Before                     After                      Rule
   ============================== ========================== ========================== ==============================
   Partition die                  140.94 x 67.77             147.312 x 72.09            Section 3.1 of the flow
                                                                                        chapter
   Partition north groups         50 to 94                   53.2 to 97.2               Middle of the edge (+3.2)
   Partition south groups         4 to 137, clock pins at    4 to 143.4, clock pins at  Spread to 3.9 um from the
                                  69.5 to 71.5               72.7 to 74.7               east corner, clock pins in
                                                                                        the middle
   Top die                        614.088 x 195.21           639.9 x 193.59             Section 4.1 of the flow
                                                                                        chapter
   Channels                       9.828 (182 sites)          9.936 (184 sites)          Pitch 157.248 = 364 x 0.432
   Partitions                     10.368 + 150.768 k         10.368 + 157.248 k         Multiples of 0.432
   Staging SRAMs                  139.34, 156.06, 441.308,   145.82, 162.54, 460.748,   Same place over channels 0-1
                                  458.028 at y 72.096        477.468 at y 76.416        and 2-3, 3.246 above the row
   Regfiles                       278.684, 327.044 at        291.59, 339.95 at          40 um apart about the die's
                                  y 114.768                  y 116.016                  centre, halfway up the strip
   Descriptor SRAM                213.794, 144.192           226.7, 142.56              93.25 west of the centre,
                                                                                        3.15 under the core's top
   Link and clock pins (north)    160 to 454                 173 to 467                 Die centre (+13)
   Top scan pins by chain         454, 86, 124, 478, 540     467, 89, 137, 491, 563     Beside their link groups
                                  (24 um each, 22 for the    (same widths)              and above each partition's
                                  top's own)                                            scan pins
   Die-switch ports               2 to 66                    2 to 70.3                  Partition row height less
                                                                                        2.87 um
   Vault ports                    11 to 150, 162 to 301,     11 to 156.4, 168.2 to      Under each partition's vault
                                  313 to 452, 464 to 603     313.6, 325.5 to 470.9,     pins
                                                             482.7 to 628.1
   Die-switch fences              x 1.08 to 8.098 and        x 1.08 to 8.098 and        End columns, row height
                                  605.99 to 613.008, y to    631.802 to 638.82, y to
                                  68.85                      73.17
   Bus repeaters                  156.222, 306.99, 457.758   162.648, 319.896, 477.144  Channel centres
   Bus band                       1.08 to 68.85              1.08 to 73.17              Partition row
   Trunk to the partitions        307.4 from y 192.0 to      320.3 from y 190.38 to     Die centre, 7.15 above the
                                  76.0, sides 232.0, 383.0   80.32, sides 241.7, 398.9  row, sides over the clock
                                                                                        pins of partitions 1 and 2
   Die-switch branches            309.4/186, 200/120,        322.3/184.38, 212.9/121.4, Symmetric about the trunk,
                                  100/76, 4.6/72 and         106.3/80.32, 4.6/76.32     ends 3.15 above each end
                                  415/120, 515/76, 609.5/72  and 427.7/121.4,           column, clear of the SRAMs
                                                             534.4/80.32, 635.31/76.32  and their hold rows
   Row M6 strap offset            2.106 (93 of 118 tile      2.106 (100 of 126 tile     No other offset frees more
                                  rows free)                 rows free)                 rows
   Supply landings                75 a net                   80 a net                   40 um pitch over the new die
   ============================== ========================== ========================== ==============================

The strip's M6, the core's M5 and M7 straps and the SRAM grids keep their
offsets, because they count from the core's lower left corner, which did
not move, and the row band ends at the partitions' top edge by itself
(``grid_row_cells``). ``signoff/gsu_top.sources.toml`` was written again
from the pdn stage's landings.

``scripts/check_floorplan.py`` failed on the top before it read a database:
it took each setting from Tk as a value whose text no longer split into the
elements of a list built with ``lappend``, which the scan pin groups by
chain are, and it matched the bus bits of those groups as fnmatch sets. It
now reads every setting as a string and matches a bus bit by its exact name.

3 Trial
=======

The trial ran in a work tree with the settings above, on four threads. The
partition went from synthesis through global route on commit c7328b0, and
the top from synthesis through global route on the partition's global-route
views. The top's tree stage and global route ran on commit 79b1207, whose
balancing is faster with the same counts and places, and ``-o`` kept the
partition's and then the hold stage's databases:

.. code-block:: text

   make build/gsu_channel/10_global_route.odb
   make build/gsu_channel/early/abstract.lef build/gsu_channel/early/abstract_fast.lib
   make BLOCK_VIEWS_FROM=early gsu_top_THREADS=4 build/gsu_top/8_detail_place.odb
   make -o build/gsu_channel/10_global_route.odb BLOCK_VIEWS_FROM=early gsu_top_THREADS=4 \
     build/gsu_top/10_global_route.odb

Utilization is read by ``scripts/check_floorplan.py`` at each stage, setup
and hold by the stage reports (both corners in one session) and, for SS and
FF apart, by ``runs/probes/stage_timing_probe.tcl``, which routes the
global-route database again. The hold cells are counted by
``runs/probes/hold_cell_census.tcl``.

3.1 Partition
-------------

The partition placed at 47.0% and reached 59.7% at global route:

.. code-block:: text

   PASS utilization 47.0% within 40.0% to 58.0%                 (8_detail_place)
   FAIL utilization 59.2% within 40.0% to 58.0%                 (9_cts)
   FAIL utilization 59.7% within 40.0% to 58.0%                 (10_global_route)
   slow  setup worst    -43.8 ps  total    -4162.9 ps  endpoints    199  rsp_ready to rsp_data[10]_reg/D
   fast  hold  worst    -23.3 ps  total     -417.6 ps  endpoints     83  u_return_buffer.g_slot[17].slot_data[40]_reg/QN to u_return_buffer.g_slot[20].slot_data[40]_reg/SI

The clean run r23 (commit 79b1207, the first outline) gives the reference.
Its figures are those of its stage logs, whose utilization OpenROAD rounds
to whole percent. Commit 79b1207 changed only the speed of the tree stage's
balancing, not its counts or places.

.. table::

   ============================================ ================ ================
   Figure                                       Run r23          Trial r21o
   ============================================ ================ ================
   Die                                          140.94 x 67.77   147.312 x 72.09
                                                um               um
   Placement: cell area, utilization            4,881 um2, 52%   4,885 um2, 47.0%
   Tree: cell area, utilization                 6,118 um2, 66%   6,143 um2, 59.2%
   Tree: setup WNS, TNS; hold WNS (flow)        -8.7, -29.5 ps;  -30.7, -1,033 ps;
                                                -2.6 ps          +0.2 ps
   Global route: cell area, utilization         6,173 um2, 66%   6,203 um2, 59.7%
   Global route: overflow                       0                0
   Global route: setup WNS, TNS; hold WNS       -30.3, -749 ps;  -43.8, -4,156 ps;
   (flow)                                       -17.9 ps         -23.3 ps
   Global route, SS: setup; hold (probe)        not read         -43.8 ps; +5.6 ps
   Global route, FF: setup; hold (probe)        not read         +130.0 ps;
                                                                 -23.3 ps
   ============================================ ================ ================

The cells at global route fill 6,203 um2 of the 6,023 um2 that the outline
holds at 58%, so the trial misses the target by 180 um2 before any growth
after global route. The hold cells make the difference:

.. table::

   =========================================== ========= =========
   Hold cells at global route                  r21h      r21o
   =========================================== ========= =========
   Scan links (register to SI)                 4,926     5,946
   Other register and logic paths              446       780
   Vault read inputs                           402       281
   Request inputs                              163       114
   ``cfg_*``, ``core_rst``, ``div_clear``      7         8
   Chain inputs                                10        8
   All                                         5,954     7,137
   Area                                        607.7 um2 728.4 um2
   =========================================== ========= =========

Without them the cells would fill 5,474 um2, 52.7% of the core. All but one
are ``HB4xp67`` (0.102 um2 each). The scan links took about a thousand hold
cells more than in trial r21h, which had the older tree. To end at 58% after
run r20's growth the partition must hold at most 5,980 um2 at global route,
so about 2,200 of these cells, 37% of those on scan links, must go.

The worst setup path starts at ``rsp_ready``, whose 600 ps input budget
leaves 306 ps of logic to the response registers, which now stand further
apart (-43.8 ps at SS against -30.3 ps in run r23). Trial r21h saw the same
path move in its wider outline.

3.2 Top
-------

The top placed at 50.4%, and every one of the floorplan check's 110 items
passed on the placed database. The bus took its rows as planned:

.. code-block:: text

   die-switch bus: 100 free tile rows for 288 bits, room for 400
   die-switch bus: 288 bits in line with their ports, 864 repeaters, 1152 nets held
   PASS utilization 50.4% within 47.0% to 55.0%
   clock trunk: partition registers at 660.9 ps, top clk_core registers at 658.4 ps, link registers at 652.6 ps

The trunk reached the outer partition pins at 292.0 and 289.1 ps at SS and
the inner ones at 241.4 and 239.2 ps, which two delay buffers took to 289.3
and 287.1 ps (trial r21c on the first outline: 289 and 242 ps, then 280 to
284 ps). The partition pitch grew by 6.48 um, so the outer pins lie about
13 um further from the centre.

The table compares the trial with the first outline's last figures, from
trials r21n (placement) and r21c (global route), which had older flows. The
flow's figures take both corners in one session, except the hold stage's,
which takes SS alone.

.. table::

   ============================================ ==================== ====================
   Figure                                       First outline        Trial r21o
   ============================================ ==================== ====================
   Die                                          614.088 x 195.21 um  639.9 x 193.59 um
   Detailed placement: utilization              49% (r21n)           50.4%
   Detailed placement: setup WNS, TNS (SS,      -183.4, -4,372 ps    -64.8, -240 ps
   ideal clocks)                                (r21n)
   Tree: setup WNS, TNS; hold WNS               not read             -65.4, -361 ps;
                                                                     -27.7 ps
   Hold stage: cell area, utilization           not read             63,548 um2, 52.05%
   Hold stage: setup WNS, TNS; hold WNS (SS)    not read             -65.4, -376 ps;
                                                                     +5.1 ps
   Global route: own cells, utilization         13,116 um2, 50%      13,304 um2, 52.0%
                                                (r21c)
   Global route: overflow                       0 (r21c)             0
   Global route: setup WNS, TNS; hold WNS       -247.9, -18,053 ps;  -95.4, -3,400 ps;
                                                -5.6 ps (r21c)       -56.9 ps
   Bus stretches routed in their rows           1,152 (r21g)         1,152
   ============================================ ==================== ====================

The top's own cells, taps included, came to 13,333 um2 after the hold stage
and 13,304 um2 at global route, once the port buffers before the partition
pins were taken out, about 160 um2 more than the plan took from trial r21c.
The top therefore stands at 52.0% (52.03%) instead of 51.9%, and the
floorplan check passed all 110 items on the global-route database as well.
The worst setup paths at global route run from ``config_vault_shift`` into
``u_address_gen.stride_multiple`` and from ``u_index_buffer.held_from_queue``
into ``lane_address`` (-95.4 ps at SS, against -242.9 ps on the index loop
in trial r21c).

The first global route of the top stopped in the bus's own routes:

.. code-block:: text

   [ERROR GRT-0263] Pin(s) dsw_out\[129\]_reg/D not covered in net dsw_bus_129_2.

The legalizer had put that east stage one cell row below its repeater's,
with its D pin from 33.046 to 33.104 um, across the tile edge at 33.06 um.
The router took the pin into the lower tile, while the bus's route ran in
the tile nearest the pin's centre. Each stretch now ends at the route point
within two tiles of its pin that reaches the lowest layer
(``dsw_repeaters.tcl``), and the stage ran again from the hold stage's
database with every stretch in its row.

The tree stage could not read the partition's insertion delay from its
timing view at first:

.. code-block:: text

   Error: cts.tcl, 171 clock trunk: no insertion delay for gsu_channel/clk_core in .../early/abstract_slow.lib

The views have been written as tables of the clock slew since commit
4f38397, and ``clock_trunk.tcl`` reads a single value. For the trial alone
the script took the first value of the table, the insertion at a 5 ps clock
slew (376.0 ps). The patch is not part of the change, and commit bf9391a
has since made the script read the table at the slew that the pin sees.

4 Failed and not checked
========================

- A first trial on commit c85836a, before the partition's ``clk_vault``
  source latency took the fast corner's figures in two-corner sessions
  (commit ef20a8f), put 10,700 hold cells into the partition's tree stage
  (6,508 um2, 62.7%, setup -415.6 ps on ``clk_vault``), as run r21 did in the
  first outline, and its global route overflowed (22,880). It was stopped.
- The partition's 58% was not met at global route (59.7%). The outline is
  the one that both goals allow, and the partition must lose about 220 um2
  of hold cells before it meets 58% at the end.
- The trial predates the scan chains ordered by clock leaf (commit
  53c564a) and the partition's late-register padding (commit 9451610). In
  trial r21s the order left 467 hold cells on scan links, on run r21's
  constraints. With the trial's 5,946 scan-link cells cut that far, the
  partition would hold about 5,650 um2 at global route, 54.4% of its core,
  but no run has combined the order with the corrected constraints and this
  outline.
- No stage was routed in detail, so the ECO, extraction, sign-off, the final
  utilization and the growth after global route were not measured. The
  final figures above are estimates from run r20's growth.
- The top's grid was not analysed for static drop on the new die. The west
  stage-1 column stands as far from its nearest landings as before, but the
  partition row is 4.32 um taller and the die 25.8 um wider, so the figure
  of trial r21g does not carry over.
- Flat timing, the views against flat timing and the clock latency scripts
  were not run on the trial. The top's setup and hold are the flow's
  two-corner figures, not read by corner, and the top's hold of -56.9 ps at
  global route was not traced.
- The bus's guides and electrical figures (``bus_guide_probe.tcl``,
  ``bus_electrical_probe.tcl``) were not measured on the trial.
- The top's tree stage ran with a local patch of ``clock_trunk.tcl`` that
  is not committed (section 3.2).
