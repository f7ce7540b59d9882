.. ===========================================================================
.. r21n_netlist_sims.rst : trial r21n, netlist simulations of the root mux
.. ===========================================================================

=============================================================
Trial r21n: netlist simulations of the new clock structure
=============================================================

1 Reason
========

The clock structure now has one scan mux at the top's root, no ``scan_clk``
port on the partition, a port register and a clear register in front of each
divider, and 10 chains a partition and 16 at the top on ``scan_in[55:0]``.
The four-state testbench and the scan flush were written for the structure
before, with the partition's own ``scan_clk``, 40-bit scan ports, eight
chains and the first divided edge on edge 6 of the testbench's count. The
trial brings them to the new structure and runs them on netlists placed from
it. The specification requires the four-state simulation to show one fixed
phase of all five dividers after reset and after scan shift.

2 Scan swap
===========

The first placement of the trial showed the partition with far fewer scan
flops than run r20 (9,245), as the scan swap reported:

.. code-block:: text

   instances 21048, scan flops 7865, kept 1385

The scan swap kept every flop clocked from the ``clk_core`` port through
buffers alone, a rule made for clock-control flops that sat ahead of the old
scan muxes. In this structure the partition's ``clk_core`` pin carries the
top's muxed root and feeds the whole core tree, so 1,380 functional flops
were left off the chains. The rule cannot simply be dropped, because the
divider's high bit is named after the vault clock mux input that it drives
(``u_vault_clock.u_vault_clock_mux.clk_func_reg``) and was kept off by its
clock alone.

In the trial the scan swap kept off the chains the flops named ``noscan_``
and those clocked through ``u_vault_clock.u_divider_root_buffer``. The form
that landed keeps the divider's own name with a synthesis attribute, as the
top's ``div_clear`` source already did, and the scan swap keeps off only the
flops named ``noscan_``. Both forms keep the same five partition flops off.
The figures before and after, from the trial's form, are listed below.

.. table::

   ========================== ================== ==================
   Figure                     Old rule           New rule
   ========================== ================== ==================
   Partition scan flops       7,865              9,245
   Partition flops kept off   1,385              5
   Top scan flops             not placed         15,086
   Top flops kept off         not placed         16
   ========================== ================== ==================

The CI floorplan check exempted every flop whose clock root is the
``clk_core`` port, so it could not see this fault. It now fails on any flop
outside ``noscan_`` that is not a scan flop, and failed on 1,381 such flops in
a placement made with the old rule.

3 Placement
===========

Both levels were placed again with the new rule by ``make
BLOCK_VIEWS_FROM=placed gsu_top_THREADS=4 place-channel place-top`` in
20 min 1 s, with a peak of 1.1 GB. The top's synthesis had run before the
change and was kept. The flow's own figures at detailed placement are
listed below, at SS with ideal clocks.

.. table::

   =========== ======== ========= =============== ============
   Level       WNS (ps) TNS (ps)  Area (um2)      Utilization
   =========== ======== ========= =============== ============
   gsu_channel +2.3     0         4,882           52%
   gsu_top     -183.4   -4,372.0  57,302          49%
   =========== ======== ========= =============== ============

4 Results
=========

Every check passed on the synthesized and on the placed netlists, as the
netlist simulation chapter lists in section 4. The lines of the placed
runs were:

.. code-block:: text

   PASS fourstate unscanned registers: gsu_top 16 kept, 15086 scanned, gsu_channel 5 kept, 9245 scanned
   PASS fourstate core reset end: core_rst falls on clk_core edge 7 in 10 releases
   PASS fourstate div_clear in shift with clk_core stopped: every partition sees div_clear from scan_clk edge 3 to the end of the shift, 24 clear and divider registers held, in 5 shifts, with no clk_core edge
   PASS fourstate phase after shift with clk_core stopped: all five divided clocks rise first on clk_core edge 7 in 5 releases, then every 2 and 4 edges
   PASS scan flush gsu_channel: 10 chains, lengths 699 to 950, each with its expected length and inversion
   PASS scan flush gsu_top: 56 chains, lengths 699 to 950, each with its expected length and inversion

The first divided edge moved from edge 6 to edge 7 of the testbench's count,
which is edge 6 of the interface specification, section 3, as the RTL
testbench already checks. The edited netlists failed as listed below.

.. code-block:: text

   python3 scripts/netlist_sim.py fourstate --stage 8_detail_place --jobs 3 --inject clear-bypass
   FAIL fourstate phase after power-up reset: first edges seen ['6', '7'], expected 7 (clk_vault2_out 6)
   python3 scripts/netlist_sim.py fourstate --stage 8_detail_place --jobs 3 --inject raw-clock-sync
   FAIL fourstate phase after shift with clk_core stopped: first edges seen ['1', '2', '3'], expected 7 (clk_link_out 1, clk_link_out 2, clk_vault0_out 1, clk_vault0_out 2, clk_vault0_out 3)
   python3 scripts/netlist_sim.py scan-flush --stage 8_detail_place --inject short-chain
   FAIL scan flush gsu_channel: chain 3 expected length 950, true, seen length 949, inverted
   FAIL scan flush gsu_top: chain 19 expected length 950, true, seen length 949, inverted; chain 29 ...

5 Not checked
=============

The trial stopped at detailed placement. The clock tree, repair, routed and
final netlists were not simulated, so ``make fourstate`` and ``make
scan-flush`` remain to be run by the next full run, and skew is not
simulated at all. The ``link-clear-register`` and ``open-output`` edits were
not run again. The netlist simulations were not repeated on the landed form
of the scan swap (names kept by the RTL attribute). Sign-off was not run on
the trial.
