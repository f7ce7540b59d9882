.. ===========================================================================
.. r03_top_place.rst : top placement runs
.. ===========================================================================

========================
Run r03: top placement
========================

1 First placement (r03a)
========================

The top was placed with four copies of the partition's abstract, from a top
netlist of 64,475 instances (the RTL of the working tree shortly after commit
7389f96). Slack is at SS with ideal clocks, 5% derates and the specified
uncertainty.

.. code-block:: text

   global placement    worst slack clk_core   -473.5 ps
   detailed placement  worst slack clk_core  -2325.5 ps
   Startpoint: u_index_buffer.g_bank[1].u_regfile.u_macro  (rdata_out, 239.8 ps)
   Endpoint:   lane_address[33]_reg                        (34-bit ripple carry, 20 MAJ stages)

Three causes were read from the paths and the placement.

- The lane address sum behind the index regfile read was mapped to a ripple
  carry chain of about 1.2 ns.
- The die-switch fences were applied after placement repair, so the repair
  buffered the bus from where global placement had left the stages.
- ``core_rst`` fanned out unbuffered to every entry of ``u_link_ingress``.

2 Second placement (r03b)
=========================

The rerun used commit 5d4c973: a Kogge-Stone adder (``gsu_prefix_adder``) on
the lane sums, the core-side link port hold removed, ``QUEUE_DEPTH`` 26 in the
partitions, and the fences applied before repair.

.. table::

   ============================== ============== ==============
   Figure                         r03a           r03b
   ============================== ============== ==============
   Top instances after scan       64,475         54,104
   Top standard cell area         10,351 um2     11,472 um2
   clk_core slack, global         -473.5 ps      -297.9 ps
   clk_core slack, detailed       -2,325.5 ps    -589.1 ps
   clk_link slack, detailed       -249.0 ps      +203.4 ps
   Utilization (plan definition)  48.7%          48.6%
   ============================== ============== ==============

The index add is off the critical list. At global placement the worst path
is now the lane-ready chain from ``u_steer_xbar.older`` into the index write
queue registers (-297.9 ps). After detailed placement the worst paths are the
288 die-switch outputs (-589.1 ps): the east stage stands 8 um from its ports,
but its scan links were stitched at global placement, when the stage was
still near the middle of the die, and the repair strung ten repeaters on
each of those nets. The fix moves the fenced registers into their columns
before the chains are stitched (r03c).

The floorplan check passes every item but the chain lengths (1,951 flops on
seven of the eight top chains), which are listed in signoff/pending.

3 Third placement (r03c)
========================

The rerun on commit ae312d8 moved the fenced registers into their columns
before the chains were stitched. It did not help.

.. code-block:: text

   global placement    worst slack clk_core  -1626.7 ps  dsw_out[6]_reg -> dsw_out[6]
   detailed placement  worst slack clk_core   -606.1 ps
   dsw_out[6]_reg/QN   462.0 ps into _49191_/A (INVx3), 555 ps of wire

Each output register drives its port through the inverter that synthesis adds
after QN, and the inverter and the placement buffers behind it stay where
global placement put them, near the middle of the die. The next fix is to move
the fenced registers' output inverters with them, or to run global placement
with the die-switch stages fixed in their columns. It was not run.
