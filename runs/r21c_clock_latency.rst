.. ===========================================================================
.. r21c_clock_latency.rst : run record r21c, clock latency of both levels
.. ===========================================================================

=======================================================
Run record r21c: clock latency of both levels
=======================================================

1 Reason
========

The plan's clock budget (section 6 of the plan) gives the trunk 250 ps at SS
from the ``clk_core`` port to each partition pin, the four within 20 ps, and
the partition 330 ps from its pin to its flops, clock gates included. Run r20
on the old clock structure read a partition view insertion of 406.2 ps, the
trunk at 291 ps on placement parasitics, the top's registers padded to 693 ps
and a flat insertion of 751.7 ps at SS:

.. code-block:: text

   clock trunk: block0 at 291.2 ps, target 291.2 ps, 0 delay buffers
   clock trunk: partition registers at 692.9 ps (pins plus 406.2 ps), top registers at 629.8 ps

Trial r21c took the new clock structure of commit c1b3623 (one scan mux at
the top's root, the partition's dividers behind one root buffer) to the
tree stage and global route on both levels, four threads, with the
partition's global-route views under the top (``BLOCK_VIEWS_FROM=early``).
No detailed route was run. Commit c1b3623 was the clock structure on a
side branch, before the review fixes that landed with it as 6723b69; the
trial's tree and balance scripts landed as 648a7b6, on top of the grid,
bus, pin and input-budget changes of trials r21a, r21g and r21h, which the
trial did not have. The run table marks the trial 648a7b6* for that reason.

Clock figures come from ``runs/probes/clock_arrival_probe.tcl`` (partition)
and from sessions on the top's databases with the flow's estimate, always
as late rising arrivals at SS with the 5% derates. Partition arrivals count
from the ``clk_core`` pin with no driving cell on it, as its timing views
are written.

2 Partition
===========

2.1 Diagnosis
-------------

On commit c1b3623 the tree stage gave, at SS on placement parasitics:

.. table::

   ================================================ ==============================
   Figure                                           c1b3623 tree stage
   ================================================ ==============================
   clk_core registers (mean, range)                 284.3, 257.0 to 320.0 ps
   The same with the constraints' BUFx4 driving     333.2, up to 369.5 ps
   the pin (``report_clock_latency``)
   clk_vault registers from the ``clk_vault`` port  155.2 to 183.4 ps
   ``clk_core`` pin to ``clk_vault_out``            229.5 ps (FF 120.3 ps)
   ================================================ ==============================

Three causes were found in the tree and its reports:

- The tree builder balances each clock gate's branch against the register
  tree with whole root buffers from its own estimate, before legalization.
  The ungated registers stood behind three such buffers (101 ps), and the
  135 gate branches spread from 257 to 320 ps, within 7 ps each. Three
  request queue entries whose registers spread over 40 um took a third tree
  level and stood latest.
- The vault tree's root buffer (``clk_vault_drive``, kept from run r20c)
  added 33 ps ahead of every vault register. The root is now the port,
  which the divider buffer drives through the top's loop.
- The path from the pin to ``clk_vault_out`` (root buffer, divider register,
  inverter, AO22 mux, divider buffer) took 229.5 ps ahead of the vault tree.
  With the vault tree at 150 ps or more, the vault registers stood 100 ps or
  more after the core registers, where the crossing skew allows 80 ps.

On global routes the clock nets took M3 and the core registers spread from
293 to 378 ps at SS, with single gate branches 40 ps past their placement
figure.

2.2 Change
----------

- ``clock_balance.tcl`` (new): after the tree builder, its delay buffers are
  removed, and every gate branch and register subtree below the
  ``clk_core`` and ``clk_vault`` ports is padded with ``BUFx4f`` to the
  latest branch that holds the last twentieth of the registers, from the
  measured arrivals (``cts_balanced_roots``). The tree stage reports:

  .. code-block:: text

     clock balance: 12 delay buffers of the tree builder removed
     clock balance: clk_core, 135 gate and block branches and 1 register subtrees from 252.5 to 354.2 ps, target 343.1 ps
     clock balance: clk_core, 155 gate delay buffers, branches from 331.5 to 356.7 ps
     clock tree: clk_vault_out at 217.3 ps

  These figures carry the pin's driving cell.
- No root buffer is put back on the vault tree's root.
- Every cell on the timing path to ``clk_vault_out`` takes its LVT twin
  (``cts_divider_port``): the divider root buffer, the divider output
  register, the mux and the divider buffer. The inverter was LVT already.
- Clock nets route from M4 (``min_clock_layer``).

2.3 Figures
-----------

The figures of the partition's global-route database are listed below.

.. table::

   ================================================ ================= =================
   Figure, SS unless noted                          c1b3623           r21c
   ================================================ ================= =================
   clk_core registers, placement parasitics         284.3 mean,       300.1 mean,
                                                    257.0 to 320.0    281.8 to 324.1
   clk_core registers, global routes                not routed        314.1 mean,
                                                                      293.2 to 350.4
   clk_vault registers from their port, placement   155.2 to 183.4    147.2 to 153.3
   clk_vault registers from their port, global      not routed        168.0 to 196.5
   routes
   ``clk_core`` pin to ``clk_vault_out``, SS, FF    229.5, 120.3      179.0, 103.5
   View's clk_core insertion (max_clock_tree_path)  not written       351.2
   Setup WNS, TNS; hold WNS, tree stage (flow,      -3.5, -7.1;       -8.4, -61.4;
   two corners)                                     -22.7 ps          -25.1 ps
   The same at global route                         not routed        -11.6, -106.2;
                                                                      -25.3 ps
   Cell area, utilization, tree stage               5,799 um2, 62%    5,880 um2, 63%
   Cell area, utilization, global route             not routed        5,936 um2, 64%
   Overflow                                         not routed        0
   ================================================ ================= =================

The view's insertion is 27 ps above the flow's own figure, because the view
is written with the kit's clock wire resistance (51 ohm/um) where the flow
estimates M5 (19 ohm/um). It lies at the maximum of the global-route
figures. On global routes 395 of the 8,551 core registers stand above
330 ps, in the return buffer's data slots.

3 Top
=====

3.1 Diagnosis
-------------

Probes on the top's placement built only the trunk and read its pins. The
r20 repeater places with a buffer at each pin read the outer pins at
365.9 ps and the inner ones at 309.9 ps at SS in RVT. The root mux (AO22x2)
took 64.5 ps into 8.3 fF, and the longest stage was the 152 um leg from
``clk_trunk_west`` to pin 0 (106.6 ps). In LVT the same places read 288.8
and 241.6 ps. Other places (an H over the SRAM columns, repeaters in the
long legs, BUFx12f or BUFx24) read 287.9 to 414.4 ps at the outer pins, so
the places were kept. At the flow's M5 estimate the 350 um from the port
to an outer pin costs about 240 ps of repeated wire, so 250 ps is out of
reach with every clock wire estimated on M5.

Five tree stages were run on the same placement:

- 1: RVT tree. The top's register tree reached 686 ps, and the trunk was
  padded to it. The link gate drives five registers of its own and two
  gates, and padded for its five it left the link registers at 839.9 ps
  against 682.4 ps.
- 2: LVT tree. The register tree reached 596.5 ps. The tree builder had
  moved ``clk_trunk_top``, the driver of the net it was given, 62 um to the
  middle of the die, and the pins moved by 34 ps once a delay buffer stood
  between it and the mux.
- 3: the trunk held in place and gates padded for the latest of their
  registers and the gates behind them. Link registers met their target.
  The link gate's own five registers stayed at 506 ps, and an SRAM clock
  pin driven by a delay buffer took 64 ps with 103 ps of slew, which made
  the worst setup path (``lane_address[33]``, -258.8 ps at SS).
- 4: stopped on a name that ``insert_buffer`` had changed.
- 5: a strong buffer at each SRAM clock pin, a last pass over leaf buffers
  and LVT delay buffers (the inner pins, padded with RVT buffers at SS,
  stood 22 ps ahead of the outer ones at FF in stage 3).

3.2 Change
----------

- ``clock_trunk.tcl``: a buffer at each partition pin; a branch of three
  repeaters to each die-switch column, whose registers the tree builder
  then gets as a tree of their own (``clock_trunk_register_drivers``); the
  trunk legalized before the tree is built and held in place; the top's own
  tree balanced by ``clock_balance.tcl``; each column padded to the
  partitions' registers.
- ``gsu_top.tcl``: the root mux, the trunk, the tree and the delay buffers in
  LVT, and a BUFx16f at each SRAM clock pin.

3.3 Tree stage
--------------

The trunk lines of the final tree stage (stage 5) are listed below.

.. code-block:: text

   clock trunk: 288 registers u_dsw_pipe.west_stage* on clk_trunk_dsw_west
   clock trunk: 288 registers dsw_out*_reg on clk_trunk_dsw_east
   clock balance: trunk_top, 124 gate and block branches and 1 register subtrees from 289.6 to 569.8 ps, target 568.1 ps
   clock balance: trunk_top, 1531 gate and 93 leaf delay buffers (85 leaves), branches from 519.9 to 576.2 ps
   clock pad: trunk_block0 at 288.9 ps, target 288.9 ps, 0 delay buffers
   clock pad: trunk_block1 at 290.0 ps, target 288.9 ps, 2 delay buffers
   clock pad: trunk_block2 at 288.3 ps, target 288.9 ps, 2 delay buffers
   clock pad: trunk_block3 at 286.3 ps, target 288.9 ps, 0 delay buffers
   clock trunk: partition registers at 639.6 ps (pins plus 351.2 ps), top registers at 570.6 ps
   clock trunk: partition registers at 634.9 ps, top clk_core registers at 638.1 ps, link registers at 633.8 ps
   clock trunk: registers on clk_trunk_dsw_west at 642.3 ps
   clock trunk: registers on clk_trunk_dsw_east at 640.1 ps

3.4 Global route
----------------

The top's global-route database was timed in sessions of one corner and one
mode with the flow's placement estimate and the partition's global-route
views, and the partition's own figures come from the probe on its
global-route database. The figures are listed below. The flow's own report
of the stage (global-route parasitics, both corners) is given as well. Flat
figures are sums of the two levels: the top's arrival at the partition pin
plus the partition's own arrival from the pin, and for the vault registers
the pin, the divider path to ``clk_vault_out`` with 3 ps for the loop, and
the vault tree.

.. table::

   ================================================ ================= ===================
   Figure, SS unless noted                          r20               r21c
   ================================================ ================= ===================
   Trunk to the partition pins, SS                  283.8 to 291.2    279.7 to 283.8
   (tree stage, after padding)                                        (global-route
                                                                      database)
   Trunk to the partition pins, FF                  not read          174.6 to 191.5
   Top's clk_core registers                         696.7 (tree       620.6 to 688.9,
                                                    stage, mean)      median 643.3
   Link registers                                   691.0 (tree       502.0 to 648.8,
                                                    stage, mean)      mean 633.9
   Die-switch registers, SS                         57.6 to 71.2 ps   639.9 to 646.3
                                                    from the mean     (3.6 ps from the
                                                    (sign-off)        mean)
   Die-switch registers, FF                         see above         413.0 to 418.5
   clk_core insertion at partition registers        751.7 (flat,      634.2 (607.9 with
                                                    routed)           the partition's
                                                                      placement figure)
   clk_vault insertion at partition registers       970.3 (flat,      669.5
                                                    routed)
   clk_core skew across both levels                 not read          116.0 (127.4)
   Crossing skew in a partition, SS                 250.0 (r19 flat)  85.1 (42.6 on
                                                                      placement figures)
   Crossing skew in a partition, FF                 114.8 (r19 flat)  63.9 (30.3)
   Setup WNS, TNS, func SS                          n/a               -242.9, -7,479.1 ps
   Hold WNS, TNS, func SS                           n/a               +2.6 ps
   Setup WNS, hold WNS, TNS, func FF                n/a               +218.1; -33.5,
                                                                      -6,432.2 ps
   Setup WNS, hold WNS, TNS, shift SS               n/a               +300.0; -8.4,
                                                                      -209.8 ps
   Setup WNS, hold WNS, TNS, shift FF               n/a               +569.6; -36.0,
                                                                      -21,316.2 ps
   Flow's report: setup WNS, TNS; hold WNS          -172.2, -21,735.1 -247.9, -18,052.7
                                                    ps; -71.9 ps      ps; -5.6 ps
   Hold cells: tree stage, hold stage, global route 5,145, 1,576,     9,014, 105, 787
                                                    1,294
   Cell area, utilization; overflow                 58,696 um2, 50%;  59,058 um2, 50%; 0
                                                    0
   ================================================ ================= ===================

The crossing figures are those of partition 0's global-route database with
the loop taken at 3 ps; the four partitions share the database, and their
pins stand within 4.1 ps at SS. With the vault pin's arrival that the top
reads through the partition's view (206.3 ps after the ``clk_core`` pin at
SS, 122.7 ps at FF, against 189.2 and 110.7 ps from the partition's own
timing), the crossing skew reads 102.2 ps at SS and 75.9 ps at FF.

The worst setup path at SS runs from the index buffer's register file to
``lane_address[33]``, the index loop of the plan, at -242.9 ps (run r20's
global route: -172.2 ps on its worst path). The worst hold at FF is on
``u_link_ingress.lines_remaining`` in func and on the vault read pins of
partition 0 in shift.


4 Failed or not checked
=======================

The trunk misses its budget. At the flow's M5 estimate the LVT trunk reaches
the pins at 279.7 to 283.8 ps at SS against 250 ps, and RVT reached 366 ps.
Only a cheaper wire gets closer, for example the trunk routed and estimated
on M6 and M7, which the flow cannot ask of the global router net by net.
The four pins stand within 4.1 ps at SS and 16.9 ps at FF.

The partition meets its 330 ps on placement parasitics (324.1 ps at most)
and misses it on global routes (350.4 ps at most, 395 registers above
330 ps), where single gate branches took 30 to 40 ps more than their
placement figure. Its view reads 351.2 ps. The flat insertion therefore
stands at 634.2 ps against 600 ps, the clk_core skew across both levels at
116.0 ps against 100 ps (the top's registers at the partition ports, such
as ``index_ret_data`` and ``req_data``, stand latest at 685 to 689 ps), and
the crossing skew at 85.1 ps against 80 ps at SS on global routes, where the
vault tree took 32 ps more than on placement parasitics. The clk_vault
insertion (669.5 ps) and the die-switch port skew (3.6 ps) are met.

Five link registers that the link clock gate drives itself stand about
130 ps ahead of the link domain at SS, because the gate is padded for the
gates behind it and the leaf that drives them drives those gates too.

The tree stage's hold repair placed 9,014 buffers against r20's 5,145, most
of them on the die-switch inputs (``u_dsw_pipe.west_stage``), whose
registers now take the clock at the partitions' arrival. Setup at SS is
worse than run r20's on the index loop (-242.9 against -172.2 ps).

The partition's databases were built before the last changes to
``clock_balance.tcl`` (gates with gates behind them, the strong buffer at
SRAM pins and the leaf pass). The partition has neither nested gates nor
SRAMs, and a tree stage of the committed scripts on the same placement
added 7 leaf delay buffers and read its core registers from 280.8 to
315.3 ps (281.8 to 324.1 ps as built). Its views were not rewritten.

Not run: detailed routing, the ECO, sign-off, flat timing (``flat_timing.tcl``
needs routed netlists and SPEF), the partition's own sign-off items, and the
top's shift mode with the partition's shift views (the top was timed in
shift on its functional views). The partition's ``clk_vault`` source latency
of 120 ps in its constraints stands below the measured divider path and loop
(189 ps at SS, 111 ps at FF); the constraints were not changed, so the
partition repairs its crossings against a vault clock that is early in the
model by about 70 ps at SS.
