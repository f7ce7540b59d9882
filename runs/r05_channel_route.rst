.. ===========================================================================
.. r05_channel_route.rst : partition clock tree and routing runs
.. ===========================================================================

=============================================
Run r05: partition clock tree and routing
=============================================

1 First clock tree
==================

Run r05a took the placed partition, on the working tree just before commit
d59f651, through the new clock tree stage. The tree builder split ``clk_core`` at the scan mux and at
every clock gate (135 gates) and balanced the two dividers and the divider
clear register on the raw ``clk_core`` net to the leaves, with 25 delay
buffers. Register latencies at SS, midway between early and late, were 392 to
446 ps on ``clk_core`` and 404 to 412 ps on ``clk_vault``. The latest
``clk_core`` registers were the divider bits, so the divided clock started a
whole insertion delay late.

Hold repair then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 7834 endpoints with hold violations.
   final |  0 | 4985 | 0 | +9.0% | -99.083 | -22853.471 | u_vault_clock.noscan_clear_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

A path count on the tree showed two causes. Every input port has a minimum
input delay of 0 against the mean register arrival, so with 5% derates on
about 400 ps of latency each input needs about 90 ps of delay at SS (for
example ``req_addr[16]`` into ``request_addr[16]_reg``, -92.2 ps). Scan links
run from a flop on one clock gate to a flop on another, with up to 56 ps of
skew at FF (``g_slot[30].slot_data[4]`` to ``g_slot[39].slot_data[4]``,
-21.0 ps). A hold margin of 15 ps added a third group of register-to-register
paths of a few ps.

The fixes were:

* The dividers and the clear register are clocked from the ``clk_core`` port,
  ahead of the tree, and ``div_clear`` and ``clk_vault_out`` count from the
  clock port (their budgets are against the pin).
* The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are released for hold
  repair only, where one cell replaces three or four buffers.
* The hold margin is 5 ps.

With these the stage completed with 6,751 hold cells, and global routing had
no overflow (r05b, table below).

2 Global routing
================

The incremental reroute after repair first stopped with ``[ERROR GRT-0228]
Horizontal edge usage exceeds the maximum allowed ... usage=65535``. The tree
builder's non-default rule on the clock nets was removed ahead of global
routing, after which the stage completed.

3 Chain order by clock gate
===========================

Run r05c kept the flops of one clock net together on a chain, so that no scan
link crosses between gated branches. Hold endpoints after the tree fell from
6,072 to 866 and utilization after the tree from 63% to 58%. Global routing
then overflowed:

.. code-block:: text

   M2   136021   99406   73.08%   5 /  0 / 3930
   M3   271844  212368   78.12%   2 /  3 / 240
   M4   255447  181319   70.98%  13 /  1 / 10265
   M5   268515  113736   42.36%   3 /  3 / 450

The flops of a gated register (a return buffer slot, a queue entry) are
spread over the partition, so a chain that visits them in turn runs links of
tens of microns, and routing demand rose by about 70%. The location order was
restored. The scan links' hold cells remain, and so does the utilization
above 58%, which is listed as open.

4 Figures
=========

The runs are compared below. Slack is at SS and FF with propagated clocks
and 5% derates, on global-route parasitics.

.. table::

   ========================= ============ ============ ============
   Figure                    r05a         r05b         r05c
   ========================= ============ ============ ============
   Stage reached             clock tree   detail route global route
   Hold cells                4,985 (stop) 6,751        not counted
   Utilization after tree    n/a          63%          58%
   Global route overflow     n/a          0            14,885
   Setup WNS, global route   n/a          -54.0 ps     n/a
   Hold WNS, global route    n/a          -26.5 ps     n/a
   ========================= ============ ============ ============

Run r05b was stopped during detailed routing, with 15,286 violations after
the first of the router's passes (18 minutes on eight threads), to free the
machine for the next run.

5 Routed partition
==================

Run r05d is the partition at commit 05fa664: chains in location order with no
chain ending on a synchronizer stage, a full reroute after repair and six
router passes. The router passes went from 15,723 violations to 2,877, 2,318,
179, 69 and 58. The layout is shown in ``runs/gsu_channel_routed.png``
(written by ``flow/scripts/picture.py`` from ``final.def``).

.. table::

   ============================== ===================
   Figure                         r05d
   ============================== ===================
   Global route overflow          0
   Setup WNS, global route        -42.1 ps
   Setup WNS, extracted (flow)    -36.0 ps
   Hold WNS, extracted (flow)     -16.6 ps
   Router violations              58
   Utilization, final             64.0 %
   Wire length                    224,059 um
   ============================== ===================

The sign-off run of this database (``signoff run signoff/gsu_channel.toml``)
gave, among others:

.. code-block:: text

   FAIL  lock       timing.port.against set outside the locked files
   OPEN  slack      setup/func/SS: -0.023371 ns, rsp_ready to u_return_buffer.done[16]_reg/D
   OPEN  slack      hold/func/FF: -0.016583 ns, u_vault_gearbox.build_data[72]_reg/QN to ...build_data[8]_reg/SI
   OPEN  clocks     tree/func: clk_core: drives 3 registers with no tree between
   OPEN  clocks     port_skew/func/SS/clk_core: 0.35319 ns, u_vault_clock.noscan_clear_reg/CLK
   OPEN  electrical slew/func/SS: 9382 pins over; worst entry_bank[101]_reg/SE 324.6 ns
   OPEN  lvs        shorts: VDD to VSS to _05510_ to req_addr[12]
   OPEN  drc        M4.S.2, M5.AUX.3, M5.S.1 at the south edge
   OPEN  crossings  1535 crossings with no [[crossing]] entry
   OPEN  routing    router checker: M4 end-of-line keep-out between vault pins at the south edge
   ERROR bench      fakeram7_64x256 not found (no SRAM models named)
   PASS  sdc, constrained, exceptions, size, design

The lock failure came from ``against = "pin"`` on the divider ports, which
the lock check refuses outside the locked files; it was removed. The bench
error came from a configuration that named no SRAM models for the unit
testbench in which the partition is checked; with them named, bench passes
17 of 17 items. The crossings were then declared (``clk_core`` and
``clk_vault`` related, ``vault_rst_n`` a synchronizer input cleared by the
core reset), and ``--only crossings`` passes. None of these changes was
followed by another whole run. The
remaining items stand in signoff/pending with their causes. Two of them
follow from design review D9: the dividers clocked from the port have no
tree, and their clear register is far from the mean arrival that the port
budgets count from. The scan enable is unbuffered because ``repair_design``
skips a net that case analysis holds constant, so the flow needs an explicit
buffer tree on ``scan_en``.
