.. ===========================================================================
.. r21h_input_hold.rst : run record r21h, partition input hold budgets
.. ===========================================================================

======================================================
Run record r21h: minimum input delays of the partition
======================================================

1 Reason
========

The partition of run r20 ended at 65.8% final utilization against the
specification's 58%. Sign-off read setup at -31.6 ps at SS from
``cfg_bank_shift[4]`` to ``bank_select[4]_reg`` through two hold cells, and
shift hold at -53.0 ps at SS from ``scan_in[3]`` into
``u_vault_gearbox.build_addr[68]_reg`` (10 endpoints). Every input from the
top had a minimum input delay of 0.

2 Measurement
=============

``scripts/input_budgets.py`` times run r20's routed levels flat, as the flat
timing check does, and reads the earliest arrival at every partition input
pin of each group against that partition's mean register arrival. It ran as:

.. code-block:: text

   python3 scripts/input_budgets.py --build <r20 build> --flat <r20 build>/checks/flat --run r20 \
     --table runs/r21h_input_budgets.txt

The functional lines at FF of ``runs/r21h_input_budgets.txt`` are:

.. code-block:: text

   func fast: mean register arrival top 373.9 ps, partitions 402.1 353.4 349.7 382.1 ps; 8 pins reach no register
     group       pins    offset    launch     delay  less margin  earliest pin, launched by
     req_*        428      -5.6     -55.8      50.2          -26  u_channel0/req_tag[6], req_tag[6]_reg/QN
     rsp_ready      4      99.9     -20.1     120.0           79  u_channel2/rsp_ready, index_ret_pause_reg/QN
     cfg_*         44      57.4     -18.0      75.4           37  u_channel1/cfg_bank_shift[2], cfg_bank_shift[2]_reg/QN
     core_rst       4     136.2     -31.4     167.6          116  u_channel1/core_rst, u_clock_reset.noscan_clear_delay[3]_reg/QN

The eight pins without a register are ``req_addr[1:0]`` of each partition,
which the top ties low. Every SS offset is larger. Read alone on run r20's
routed partition, the register that the budgets count from has its early
arrival 17.8 ps ahead of the mean at FF and 36.8 ps at SS.

3 Change
========

The minimums below stand in both partition files, derived in the clocking
chapter, section 9.2. The sign-off configuration gives ``rsp_ready``,
``cfg_*`` and ``core_rst`` entries of their own in each mode, so that the
sdc check holds each minimum to its figure.

.. table::

   ============= =========== ===========
   Group         r20         r21h
   ============= =========== ===========
   ``req_*``     0 ps        0 ps
   ``rsp_ready`` 0 ps        79 ps
   ``cfg_*``     0 ps        37 ps
   ``core_rst``  0 ps        116 ps
   ``scan_in``   0 ps,       -11 ps, hold
                 shift only  in both
   ============= =========== ===========

The shift miss has a cause of its own. The chains are stitched by placement,
and in r20 six of the eight chains began on a register behind a clock gate,
up to 105 ps after the reference register at SS. The flow repairs hold
with the functional file alone, in which the chain inputs were static with
their hold cut, so no stage ever saw the chain heads. The functional file
now keeps the chain inputs' minimum and hold check, and the tree and global
route stages pad the chain heads like any other scan link. Choosing an
ungated chain head at stitching would serve as well, but it would not
survive the next change to the gates.

4 Trial
=======

Trial r21h ran the tree and global route stages on four threads from run
r20's detailed placement, with the flow of commit eddb9db, whose tree stage
carries trial r20c's vault clock changes. A control run of the same stages
with r20's constraints repeated trial r20c's figures exactly, so r20c is the
reference for the change and r20 the reference for the run:

.. code-block:: text

   FLOW_STAGE=9_cts FLOW_UPSTREAM=8_detail_place openroad -threads 4 -no_init -no_splash -exit flow/scripts/cts.tcl
   FLOW_STAGE=10_global_route FLOW_UPSTREAM=9_cts openroad -threads 4 -no_init -no_splash -exit flow/scripts/global_route.tcl

The tree stage's hold repair reported:

.. code-block:: text

   [INFO RSZ-0046] Found 5160 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -242.672 | -41435.074 | u_vault_clock.vault_phase[0]_reg/D
   final |       0 |      28 |            0 |    +9.7% |   2.960 |   0.000 | u_return_buffer.g_slot[24].slot_tag[7]_reg/SI

The figures are listed below. The flow's rows are its own stage reports,
both corners in one session. The probe's rows come from
``runs/probes/stage_timing_probe.tcl``, which routes each global route
database again and times one mode at a time per corner. In shift mode it
frees ``scan_en``, because the kit's clock gate passes no edge with its test
enable held, and then it also times functional data paths that are not used
in shift, so only its scan input rows are given for that mode. Utilization
is standard cells, taps included, over the core, from
``scripts/check_floorplan.py``, and the hold cells are counted by
``runs/probes/hold_cell_census.tcl``.

.. table::

   ============================================ ============ ============ ============
   Figure                                       r20          r20c         r21h
   ============================================ ============ ============ ============
   Tree: setup WNS, TNS (flow)                  -27.0 ps,    -28.5 ps,    -20.3 ps,
                                                -492 ps      -603 ps      -265 ps
   Tree: hold WNS (flow)                        -6.5 ps      -5.1 ps      -2.8 ps
   Tree: hold cells                             5,617        5,209        5,186
   Tree: utilization                            64.6%        64.1%        64.1%
   Global route: setup WNS, TNS (flow)          -52.9 ps,    -31.2 ps,    -20.4 ps,
                                                -2,594 ps    -1,127 ps    -587 ps
   Global route: hold WNS (flow)                -23.0 ps     -26.0 ps     -16.1 ps
   Global route: overflow                       0            0            0
   Global route: hold cells, area               6,296,       6,044,       5,954,
                                                642.5 um2    616.8 um2    607.7 um2
   Global route: utilization                    65.3%        65.0%        64.9%
   func SS setup, probe                         -26.9 ps     -26.8 ps     -20.4 ps
   func SS hold, probe                          -3.4 ps      -3.8 ps      +10.3 ps
   func FF hold, probe                          -24.1 ps     -26.2 ps     -16.1 ps
   shift chain inputs, SS and FF, probe         -51.0 ps,    -29.3 ps,    +60.9 ps,
                                                -45.8 ps     -24.8 ps     +7.7 ps
   shift scan inputs, FF, probe                 -45.8 ps     -24.8 ps     -14.8 ps
   ============================================ ============ ============ ============

The chain inputs meet hold in shift mode at both corners with 10 cells at
their heads. The worst setup path at global route is now ``rsp_ready`` into
``u_return_buffer.failed[37]_reg`` (-20.4 ps at SS), through logic and no
hold cell, and ``cfg_bank_shift``, whose two hold cells carried r20's worst
setup path, has none. The shift scan input row at FF is now a scan link,
``g_slot[11].slot_data[29]_reg`` into ``g_slot[48].slot_data[2]_reg``, the
same miss that the functional FF row shows, which global route's repair
leaves to the ECO.

Two other minimums were tried first on the same placement:

- ``req_*`` at -26 ps, the offset less 20 ps. The request inputs took a
  second delay cell, and at global route setup read -51.6 ps at SS from
  ``req_addr[26]`` to ``request_addr[26]_reg`` through ``HB4xp67``,
  ``BUFx4`` and ``HB4xp67`` (136.2, 52.1 and 112.0 ps at SS) against the
  600 ps budget, so ``req_*`` keeps 0.
- ``scan_in`` at -37 ps, the SS offset less 20 ps. Global route's repair
  left the chain heads 7.6 ps short at FF against that minimum, with their
  one-cycle bound still 176 ps clear at SS. The chain inputs take the FF
  figure like every other group, and their SS offset is covered by the
  partition's early reference (section 2).

5 Hold cells and utilization
============================

The hold cells at global route are listed below by what they follow and
what they feed.

.. table::

   =========================================== ========= =========
   Hold cells at global route                  r20       r21h
   =========================================== ========= =========
   Scan links (register to SI)                 4,975     4,926
   Other register and logic paths              866       446
   Vault read inputs                           280       402
   Request inputs                              162       163
   ``cfg_*``, ``core_rst``, ``div_clear``      13        7
   Chain inputs                                0         10
   All                                         6,296     5,954
   =========================================== ========= =========

The input minimums removed the few cells that ``cfg_*`` and ``core_rst``
held, but the hold cells were never mainly on inputs. On trial r21h's tree
database with its hold cells taken out
(``runs/probes/link_slack_probe.tcl``), 4,247 of the 9,245 scan links missed
the 5 ps margin, and the 4,917 links padded at global route took 4,926
``HB4xp67`` cells. Even with no hold cell at all the global route database would
hold 5,449 um2 of cells, 58.4% of the core, so the outline of 140.94 x
67.77 um cannot reach 58%.

6 Outline
=========

Run r20's final database held 43.1 um2 more cells than its global route
database. With that growth, r21h would end at about 6,100 um2, which needs
about 10,500 um2 of core at 58%. Two rows of margin on each side and the
present aspect give the outline below, within the limit of 10,850 um2 on
``die_area_um2``.

.. table::

   =========================================== ====================
   Quantity                                    Value
   =========================================== ====================
   Die, 2,761 sites by 267 rows                149.094 x 72.09 um
   Die area                                    10,748 um2
   Core                                        148.014 x 71.01 um,
                                               10,510.5 um2
   =========================================== ====================

A second trial ran the partition flow from r20's scan netlist through global
route in that outline, with the north pin groups moved 4 um east (to keep
them at the middle of the edge) and the south groups spread to 145.1 um, and
with the constraints of r21h. It placed at 56.7% after the tree and 57.5%
(6,038.7 um2) at global route, with no overflow, setup -37.9 ps at SS (TNS
-1,882 ps, ``rsp_ready`` into the return buffer, whose loads now spread
further) and hold -17.9 ps. With r20's growth after routing it would end at
about 57.9%. The same trial with ``HB2xp67`` as the only hold cell reached
56.6% (5,953.4 um2) at global route, with setup -33.6 ps and hold -20.8 ps,
because most scan links need less delay than ``HB4xp67`` gives.

The outline and the hold cell are not changed by this record. The wider
partition lengthens the top's partition row by 4 x 8.154 um, so the top's
floorplan must be derived again with it.

7 Not checked
=============

No trial was routed in detail, so the ECO, extraction, sign-off and the final
utilization were not reached, and the final figures above are estimates from
r20's growth. Flat timing was not run on a trial, since no top was built
with it. The single scan mux at the top's root was not in these trials, and
the shift minimums rest on the reasoning of the clocking chapter, section
9.2. The ``core_rst`` minimum holds only while its registers stay on the
top's balanced control branch. The outline trial's settings were a copy
outside the repository.
