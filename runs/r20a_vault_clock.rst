.. ===========================================================================
.. r20a_vault_clock.rst : run record r20a, forwarded vault clocks
.. ===========================================================================

===================================================
Run record r20a: vault clocks forwarded at the port
===================================================

1 Reason
========

Sign-off of run r19 misses hold on every vault read bit at the partition
pins (design review D21):

.. code-block:: text

   fail hold/func/SS: -0.230552 ns, vault3_rd_data[104] to u_channel3/vault_rd_data[104]
   min  hold  0  -0.163489  u_channel3/vault_rd_data[104]  vault3_rd_data[104]   (TT)
   min  hold  0  -0.128665  u_channel3/vault_rd_data[104]  vault3_rd_data[104]   (FF)

The top counted the vault ports from ``clk_vaultN`` as it leaves the
partition's ``clk_vault_out`` pin. The partition's timing view hides its
vault registers, which take the clock one tree insertion later (299 to
341 ps at SS in the r19 view), so the read data was launched a whole tree
ahead of the registers that take it. The vault controller really does run
on ``clk_vaultN_out``, which the top tapped straight from the loop, so the
miss was not only one of constraints. The vault command outputs had the
mirror image: +436 ps of output hold at SS.

Trial r19a moved the fix into the partition (minimum delay counted from the
pin) and overflowed global route with about 1,100 hold cells in the vault
pin band.

2 Change
========

The top now forwards each vault clock at the partition registers' arrival.

- ``clock_trunk.tcl`` has a new step, ``balance_forwarded_clocks``. After
  the trunk is balanced it pads the input of each ``clk_vaultN_out`` port
  buffer with ``BUFx4f`` delay buffers, placed at the port buffer in the
  channel, until the buffer's output arrives at the ``clk_vault`` pin's
  arrival plus the insertion delay of the partition's slow view
  (``max_clock_tree_path``). The pairs of port and pin are a setting
  (``clock_trunk_forwarded``), and the four forwarded clocks join
  ``cts_deferred_clocks``.
- ``gsu_top_func.sdc`` creates ``clk_vault0_out`` to ``clk_vault3_out`` as
  generated clocks on the ports, divided by 1 from ``clk_vaultN``, and
  counts the vault ports' 1.6 ns budgets from them. The forwarded ports'
  one-cycle bound and hold cut are gone, because no data path ends on a
  clock's source. Sign-off read 2 of its 24 exceptions as matching no path
  while they stood (check ``exceptions``, on run r19's layout with the new
  clocks).
- ``runs/probes/vault_port_probe.tcl`` reports the worst slack of each vault
  interface at one corner, and the arrivals at each port buffer and
  ``clk_vault`` pin.

3 Trial
=======

Trial r20a ran the tree stage, the hold stage and global route on six
threads from run r19's placed top (commit 8b22d3f with the change, in a
work tree). The tree stage placed 10 or 11 delay buffers on each branch:

.. code-block:: text

   clock trunk: clk_vault0_out at 861.0 ps with 10 delay buffers, u_channel0/clk_vault plus 340.8 ps at 528.9 ps
   clock trunk: clk_vault1_out at 881.2 ps with 11 delay buffers, u_channel1/clk_vault plus 340.8 ps at 531.0 ps
   clock trunk: clk_vault2_out at 874.5 ps with 11 delay buffers, u_channel2/clk_vault plus 340.8 ps at 529.5 ps
   clock trunk: clk_vault3_out at 872.8 ps with 11 delay buffers, u_channel3/clk_vault plus 340.8 ps at 526.1 ps

Before padding, the port buffer's output already stood about 100 ps after
the pin, from the loop's branch to the channel and the buffer itself.

The probe read both global-route databases at each corner alone, with
placement parasitics. The base is trial r19b, the same stages on the same
placement without the change. The table below gives the worst of the four
vaults.

.. table::

   ============================= ============ ============ ============ ============
   Worst vault slack             r19b SS      r20a SS      r19b FF      r20a FF
   ============================= ============ ============ ============ ============
   Read data hold                -230.3 ps    +70.0 ps     -128.5 ps    +26.3 ps
   Command and write hold        +436.0 ps    +63.9 ps     +219.9 ps    +29.9 ps
   Read data setup               +2,332 ps    +1,960 ps    +2,315 ps    +2,125 ps
   Command and write setup       +1,470 ps    +1,770 ps    +1,878 ps    +2,032 ps
   ============================= ============ ============ ============ ============

The r19b figures at SS equal sign-off's of r19 (-230.6 ps read hold,
+436.0 ps command hold), so the probe is calibrated there. Hold now stands
on both sides of the interface with 64 to 97 ps at SS and 26 to 45 ps at
FF.

The flow's own figures at global route are given below.

.. table::

   ====================================== =============== ===============
   Figure at global route                 r20a            r19b
   ====================================== =============== ===============
   Setup after repair, before hold repair -171.3 ps       -171.3 ps
   Setup WNS, TNS (flow, two corners)     -253.7 ps,      -208.7 ps,
                                          -21,516 ps      -19,755 ps
   Hold cells, hold stage and global      1,553 + 939     1,553 + 945
   route
   Overflow                               0               0
   Worst setup at SS, slow corner alone,  -142.2 ps,      -142.6 ps,
   placement parasitics (clk_core)        -9,109 ps       -9,369 ps
   ====================================== =============== ===============

Setup repair ended at the same slack in both. The two-corner figure at the
end of global route moved by 45 ps; with the slow corner alone both read
the same path (``u_link_egress.window`` registers) within 0.4 ps. The
vault clock paths have more than 1.3 ns of slack, and the path behind the
two-corner figure was not traced.

4 With the partition's new clock path
=====================================

Trial r20c changes the partition's vault clock path (run record r20c),
and with it the view's ``clk_vault`` insertion: 188.9 to 245.2 ps at SS,
against 299.4 to 340.8 ps in run r19. Trial r20d ran the same top
stages from run r19's placed top on views of the r20c partition. That
partition was taken through detailed route, fill and extraction but not
through its ECO, which was stopped to leave memory to run r20's detailed
route, so its views lack the ECO's hold cells. The tree stage then placed
7 or 8 delay buffers on each vault clock branch:

.. code-block:: text

   clock trunk: clk_vault0_out at 685.4 ps with 7 delay buffers, u_channel0/clk_vault plus 245.2 ps at 445.3 ps
   clock trunk: clk_vault3_out at 698.3 ps with 8 delay buffers, u_channel3/clk_vault plus 245.2 ps at 443.5 ps

The probe read its global-route database as in section 3. The worst of the
four vaults is given below.

.. table::

   ============================= ============ ============
   Worst vault slack             SS           FF
   ============================= ============ ============
   Read data hold                +92.0 ps     +35.7 ps
   Command and write hold        +47.8 ps     +20.2 ps
   Read data setup               +1,874 ps    +2,098 ps
   Command and write setup       +1,963 ps    +2,125 ps
   ============================= ============ ============

Global route ended at -242.3 ps (TNS -21,620 ps, hold -84.1 ps, 1,595 and
735 hold cells, overflow 0). With the slow corner alone the probe reads a
new worst path: ``u_clock_reset.noscan_div_clear_reg`` to
``u_channel0/div_clear`` at -182.7 ps (+27.2 ps in trial r20a). Global
route's hold repair put an HB4xp67 (158 ps at SS) on the register's output,
ahead of every partition's ``div_clear``. The partition views' arcs of
``div_clear`` are the same in both trials to 0.2 ps, and which endpoint
the cell was placed for was not traced. This stands open for the next run.

5 Not checked
=============

The trial was not routed in detail, and sign-off has not read it. The
sign-off command read only the new constraints on run r19's layout (checks
slack, clocks, sdc, constrained and exceptions): sdc and constrained
passed, clocks failed on the items already pending, and vault read hold at
SS read -153.1 ps there, because r19's layout has no delay buffers. TT was
not probed. The partition's view changes with trial r20c, and the padding
follows it, because the target is read from the view.
