.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===========================
Nakhodka-GSU integration
===========================

1 Hand-off views
================

The unit is delivered as the top ``gsu_top`` with its four partitions placed
inside it, and as the partition ``gsu_channel`` on its own. The views built by
``make handoff`` are listed below. They are built from the committed sources
and are never committed themselves.

.. table::

   ============ =========================== ==================================================
   View         Level                       Use
   ============ =========================== ==================================================
   GDS          gsu_channel, gsu_top        Layout, the top with the partitions merged
   LEF          gsu_channel, gsu_top        Abstracts for placement at the next level
   Liberty      gsu_channel, gsu_top        Timing models at SS and FF, one corner a session
   Netlist      gsu_channel, gsu_top        Final Verilog, with scan chains stitched
   SPEF         gsu_channel, gsu_top        Extracted parasitics at each corner
   SDC          gsu_channel, gsu_top        Constraints in func and shift modes
   ============ =========================== ==================================================

2 Vault controllers
===================

Each vault controller is clocked by ``clk_vaultN_out`` of its partition and
must meet the vault interface of the interface specification, section 7.
The top delays ``clk_vaultN_out`` so that its edge at the port stands with
the partition's vault registers, and the 1.6 ns input and output budgets
count from that edge at the port. The controller must therefore launch its
read data no earlier than its own clock edge. It
must take a command beat in every ``clk_vault`` cycle, execute the slots of a
beat in slot order, and return each read beat exactly three ``clk_vault``
cycles after its command beat, never stalled. It must enforce no bank timing
of its own beyond what the unit guarantees, which is the configured busy time
rounded up to whole vault beats.

Each vault controller must be reset together with its ``rst_vaultN_n``, and must still execute the command beats of the three ``clk_vaultN`` edges that follow its fall. The
unit completes every element issued to a vault in reset with an error, and a
read beat from before the reset must never arrive after it.

3 Link controller
=================

The link controller frames packets itself. The unit frames them by opcode and
count, and ``link_req_last`` is not used inside the unit. The link controller
must send the data lines of a scatter packet that it has begun, because the
unit waits for them. ``clk_link_out`` is the link clock and must clock the link
controller's side of both buses.

4 Resets and test
=================

The resets are asynchronous, active low and synchronized inside the unit.
Their minimum lengths are in the interface specification, section 9.1. A link
reset alone discards the responses of every descriptor received before it,
so the link controller must drop its own record of those requests.

``scan_mode`` must be static in each mode and switched only while
``scan_en`` is low. A scan shift disturbs the die-switch bus, which the
neighbouring unit must tolerate or hold off. After ``scan_mode`` falls, the
dividers restart in their fixed phase, so the link and vault controllers see
the same clock phase as after a core reset.

5 Power
=======

The top's grid ends at M7. It must be fed where the die's M8 grid lands on
the M7 straps, on a 40 um pitch. The static IR drop budget is 2.2% for the top
and 0.8% for each partition, which together meet the 3% limit of each rail.

6 Die-switch bus
================

``dsw_in`` enters on the west edge and ``dsw_out`` leaves on the east edge,
within the height of the partition row. The two pipeline stages inside the
unit give a fixed latency of two ``clk_core`` cycles and have no reset, so the
bus keeps running through a core reset of the unit.
