.. ===========================================================================
.. r06_top_tree.rst : top placement and clock tree runs
.. ===========================================================================

=====================================
Run r06: top placement and clock tree
=====================================

1 Placement on early partition views
====================================

The top was placed on views of the partition's global-route database (run
r05, ``BLOCK_VIEWS_FROM=early``), with the RTL of commit d59f651 and the flow
of commit 591db8b, so that it could start while the partition was being
routed. The abstract LEF of the global-route database is the same as that of
any later stage, since every partition layer from M1 to M5 is blocked whole.

The die-switch fences now take the inverters and buffers between each stage
register and its port (732 cells in the west column, 912 in the east).

.. table::

   ============================= =============== =============== ===============
   Figure                        r03b            r03c            r06a
   ============================= =============== =============== ===============
   clk_core slack, global        -297.9 ps       n/a             -962.2 ps
   clk_core slack, detailed      -589.1 ps       -606.1 ps       -154.5 ps
   Total negative slack          -269,178 ps     -268,927 ps     -35,424 ps
   Worst path, detailed          die-switch out  die-switch out  index regfile
                                                                 read to
                                                                 ``lane_address``
   Utilization (design area)     48.6%           n/a             48%
   ============================= =============== =============== ===============

The global figure of r06a is worse because the die-switch registers now sit
in their columns before repair, with the 600 um between the two stages not
yet buffered. The detailed figure is the one that counts. The worst paths
are the index regfile read into the address add (``u_index_buffer.g_bank[1]``
into ``lane_address[31:33]``) and the link egress window.

2 Clock trees
=============

Three tree runs were made on the placed top. None completed: in each, hold
repair left thousands of endpoints and legalization or the stage stopped.

.. table::

   ===== =========================================== ============================================ =========
   Run   Change                                      Result                                       Hold ends
   ===== =========================================== ============================================ =========
   r06b  Link divider and ``div_clear`` source       ``clk_link`` 525 to 1,097 ps of source       7,259
         clocked from the port                       latency, link registers up to 1,451 ps,
                                                     hold -1,240.9 ps at ``link_rst_reg``,
                                                     8,538 hold buffers, DPL-0036
   r06c  Link divider back on the tree               The same to within a few ps                  7,260
   r06d  ``clk_link`` divided from a combinational   Link registers 293 to 751 ps, ``clk_core``   8,718
         copy of ``clk_core`` on the gate output,    registers about 800 ps, stopped during
         link clock gate clocked from the port       hold repair
   ===== =========================================== ============================================ =========

The tree builder puts the four partition clock pins, the link clock gate and
the scan clock mux on one net and balances them with the partitions'
insertion delay from their timing models (405 ps at SS). The top's own
registers, behind the scan mux, then arrive at about 800 ps at SS. The
partition's flops are 405 ps behind their clock pin, so the 600 ps insertion
limit at partition flops leaves about 195 ps for the top's path to the four
partition pins. The stock tree does not meet that, and the top's own flops
must then be balanced to the partitions' mean arrival, as the plan sets out.
That needs a trunk of the top's own to the four partition pins and a tree of
the top's registers balanced to it, which was not built in this session.

The first run also showed an OpenSTA behaviour: ``clk_link`` generated on the
clock gate output from the ``clk_core`` port took its latency through the
enable register as well as through the clock pin, 570 ps late at SS. It is
now divided from a combinational copy of ``clk_core`` on the gate output
(commit 4fa7d6a).

3 Not done
==========

The top was not routed, and no GDS, extraction or sign-off run of the top
exists. The partition views used here are those of r05's global-route
database, not of its routed database.
