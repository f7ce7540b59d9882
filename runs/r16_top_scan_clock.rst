.. ===========================================================================
.. r16_top_scan_clock.rst : scan_clk balanced between the link and core trees
.. ===========================================================================

=================================================================
Run r16: the top with scan_clk balanced at the link clock mux
=================================================================

Run r16 took the top from its clock tree stage on, on the placed database
of r13 and the routed partition views of r08, as r14 did. Against r14 it
changes one thing: at the end of the trunk's balancing,
``balance_scan_clock`` (``flow/scripts/clock_trunk.tcl``) pads the link
clock mux's scan input until the link registers take ``scan_clk`` with the
core tree's registers in shift mode (design review D20). The functional
clocks and their tree are as in r14.

1 The measure
=============

In shift mode ``scan_clk`` reaches the link clock mux near its port and the
core clock mux across the die, and the core tree below its mux is the
deeper one. In the sign-off timing of r14 the link registers took
``scan_clk`` at 394 to 418 ps at SS and the core tree's registers at 763 ps
on average, and shift missed hold by up to 451 ps (run record r15,
section 3).

The flow times the functional mode only, so the stage puts its session in
shift mode for the measure: the generated clocks are deleted, ``scan_mode``
is held high and ``scan_clk`` becomes a clock; the functional constraints
are read again afterwards. The port's net is first repaired as the stage
repairs it later, so that its wire buffers count.

A first attempt measured with the generated clocks in place and before the
port's net was repaired. ``clk_link``, generated at the link mux's output,
stops ``scan_clk`` there, so the link registers read 257.5 ps whatever the
pad; the stage had placed 33 delay buffers when it was stopped.

In r16 the stage read, on placement parasitics:

.. code-block:: text

   in shift mode, top clk_core registers at 903.4 ps, link registers at 457.7 ps
   scan at 457.7 ps, target 903.4 ps, 0 delay buffers
   ...
   scan at 907.1 ps, target 903.4 ps, 20 delay buffers
   in shift mode, top clk_core registers at 901.1 ps, link registers at 907.1 ps

The tree stage's timing then read as in r14: setup -333.8 ps and TNS
-174,896 ps at SS, hold -38.5 ps at FF.

2 Stages
========

.. table::

   ======================================= ============ ============ ============
   Figure (flow reports)                   tree         global route r14, global
                                                                     route
   ======================================= ============ ============ ============
   Setup WNS, SS                           -333.8 ps    -345.6 ps    -347.9 ps
   Setup TNS                               -174,896 ps  -255,008 ps  -260,310 ps
   Hold WNS, FF                            -38.5 ps     -49.6 ps     -56.3 ps
   Wire length, first and repaired route   n/a          1,202,076 um 1,198,321 um
                                                        1,224,770 um
   Overflow                                n/a          0            0
   Hold buffers after global route         n/a          1,117        1,124
   ======================================= ============ ============ ============

The detailed route was started beside the whole sign-off run of r15 and was
stopped by the kernel for memory (26 GB, with the sign-off run's 13 GB
process beside it) in its second pass; the machine had no
room for both. r16 therefore ends at global route, and no routed top has
the pad yet.

3 Shift mode at global route
============================

``runs/probes/shift_hold_probe.tcl`` reads a top database with the slow
corner's views and the partition's view for both modes, applies the top's
shift constraints with the tree built, and estimates placement parasitics.
It was run on the global-route databases of r14 and r16 twice: with the
kit's sequential views, where the registers behind clock gates go untimed
with ``scan_en`` held at 1, and with the sequential views that sign-off
wrote for its own timing in the r14 sign-off parts, which time them.

.. table::

   =============================== ================ ================
   Shift mode, SS, own timing      r14              r16
   =============================== ================ ================
   Hold WNS, sign-off's views      -504.9 ps        -172.3 ps
   Hold TNS, sign-off's views      -830,719 ps      -133,175 ps
   Hold endpoints failing          2,553            2,058
   Setup WNS                       -113.8 ps        +9.9 ps
   Hold WNS, kit's views           -320.2 ps        -127.2 ps
   Hold TNS, kit's views           -39,557 ps       -20,784 ps
   =============================== ================ ================

The setup miss of r14 here is the ``div_clear`` path of run record r15,
section 1. In r16 the worst hold path runs the other way: from a link
egress register on an early branch of the core tree (675 ps) into
``link_rsp_data[166]_reg`` on the link tree (931 ps). The core tree's
registers spread over about 260 ps at SS, so one padded link tree meets its
average and leaves misses on both sides; those need hold repair in shift
mode, which the flow does not time.

4 Open
======

* A routed top with the pad, and its sign-off.
* Shift-mode hold repair for the core tree's spread.
