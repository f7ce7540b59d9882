.. ===========================================================================
.. r02_channel_place.rst : partition placement runs
.. ===========================================================================

==============================
Run r02: partition placement
==============================

1 First placement
=================

The first placement ran at depth 24 on an RTL in which a core-side hold
register gated the vault command valid and write ports. Slack is at SS with
ideal clocks, 5% derates and the specified uncertainty.

.. code-block:: text

   worst slack clk_core            4.9 ps
   worst slack clk_vault        -750.8 ps
   Startpoint: u_vault_clock.port_hold_reg (clk_core)
   Endpoint:   vault_cmd_valid[0] (output port clocked by clk_vault)

The hold register launches on ``clk_core`` and the port is captured against
``clk_vault`` with a 1600 ps output delay, so the path has 1000 ps less the
budget, which no placement can meet. The hold was removed from the RTL. The
vault ports are then unknown from an all-X start until the first vault edge,
which is listed as an open item of the four-state simulation.

2 Placement at depth 26
=======================

The rerun used the RTL of commit "Partition: remove the core-side vault port
hold" at depth 26, with the corrected scan swap (three flops kept off the
chains: the divider clear register and the two counter bits).

.. table::

   ========================= ============== ===============
   Figure                    First run      Depth 26
   ========================= ============== ===============
   Instances after scan      19,604         21,105
   Scan flops                8,748          9,245
   clk_core slack, global    -12.0 ps       -52.3 ps
   clk_core slack, detailed  +4.9 ps        +2.0 ps
   clk_vault slack           -750.8 ps      +403.2 ps
   Utilization               48.6%          51.6%
   ========================= ============== ===============

The floorplan check passes every item except the chain lengths, which are
listed in signoff/pending: seven chains hold 1,220 or 1,221 flops against the
limit of 1,000, because 9,245 scan flops share eight chains.

No clock tree, hold repair or routing was run.
