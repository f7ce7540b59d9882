.. ===========================================================================
.. r19b_top_hold_stage.rst : run record r19b, the top's hold stage
.. ===========================================================================

==========================================================
Run record r19b: hold on the link crossings at one corner
==========================================================

1 Reason
========

The top's flow leaves hold between ``clk_link`` and ``clk_core`` out of its
repairs, because with both corners in one session the latency of the
generated ``clk_link`` mixes them (run r09d: 6,839 false misses). Sign-off,
one corner at a time, then found true misses there: -119.2 ps at SS from
``u_link_egress.entry_data[1009]_reg`` to ``link_rsp_data[497]_reg`` in run
r18, and hold at FF met.

A probe (``runs/probes/corner_mix_probe.tcl``) read the routed top of run
r18 with its SPEF and the functional constraints, once with the slow corner
alone and once with both:

.. table::

   ============================================== =============== ===============
   Worst hold path at SS                          Slow alone      Slow and fast
   ============================================== =============== ===============
   ``entry_data[1009]`` to ``link_rsp_data[497]``  -119.22 ps      -133.24 ps
   ``link_beat_data[60]`` to ``entry_beat[60]``    -54.23 ps       -230.43 ps
   ============================================== =============== ===============

With the slow corner alone the figure equals sign-off's. With both, the
``clk_link`` launch into ``clk_core`` arrives 162 ps early, and the capture
side only 14 ps off.

2 Change
========

The top gets a hold stage between the tree and global routing
(``flow/scripts/hold.tcl``, output ``9_hold.odb``). It loads the slow
corner alone, reads ``gsu_top_hold.sdc``, which is the functional
constraints with the vault port exceptions and without the link crossing
ones, and repairs hold with the tree stage's cells and margin on placement
parasitics. ``gsu_top_flow.sdc`` now sources ``gsu_top_hold.sdc`` and adds
the crossing exceptions for the two-corner stages. The partition's flow is
unchanged.

3 Trial
=======

Trial r19b ran the new stage and global route on four threads on the tree
database of run r19 (commit 8b22d3f, in a work tree). The hold stage took
about 90 seconds:

.. code-block:: text

   [INFO RSZ-0046] Found 1704 endpoints with hold violations.
       0 |  0 |    0 | 0 | +0.0% | -95.628 | -85635.859 | u_link_ingress.entry_beat[91]_reg/D
   final |  0 | 1553 | 0 | +0.3% |   5.058 |      0.000 | u_link_ingress.entry_beat[1109]_reg/D
   worst slack -185.2 ps, total negative slack -6402.0 ps, worst hold slack 5.1 ps

Setup after the tree was -185.2 ps (TNS -6,393.7 ps) before it. Global
route against run r19's, from the same tree:

.. table::

   ====================================== =============== ===============
   Figure at global route                 r19b            r19
   ====================================== =============== ===============
   Setup WNS, TNS (flow, two corners)     -208.7 ps,      -269.8 ps,
                                          -19,755 ps      -27,701 ps
   Hold WNS (flow, crossings left out)    -76.7 ps        -84.4 ps
   Hold cells, this stage and global      1,553 + 945     0 + 730
   route
   Overflow                               0               0
   Worst crossing hold at SS, slow        +4.7 ps         -94.2 ps
   corner alone (probe)
   ====================================== =============== ===============

The probe's last row reads both global-route databases with the slow corner
alone, the functional constraints and placement parasitics. Its worst hold
path overall is a vault read port in both (-230.3 ps), which the partition
must answer (run record r19a). Read with the fast corner alone and the hold
stage's constraints, r19's database misses hold on the same crossings by up
to 80.3 ps (``link_beat_data[69]`` to ``entry_beat[69]``), and the trial's
meets them: its worst hold path at FF is then ``dsw_in[89]`` into
``u_dsw_pipe.west_stage[89]_reg`` (-46.4 ps), a miss of the die-switch
inputs that global route's repair already leaves in both (RSZ-0064). Run
r19's routed sign-off reads the crossing at -129.8 ps at FF, so the slow
corner's cells cover FF too, and a fast-corner session was not added. Setup differences at global route are within
the spread that a changed placement gives, and the die-switch bus still
leads both.

4 Not done
==========

The trial stopped at global route, since its detailed route would have run
beside run r19's. Hold at FF and in shift mode is not repaired by the new
stage, and the link crossings in shift mode (design review D20) stay open.
The next clean run routes and signs off the top with the stage.
