.. ===========================================================================
.. r21a_clock_root_trial.rst : run record r21a, the root scan mux at the top
.. ===========================================================================

=========================================================
Run record r21a: the top on the root scan mux structure
=========================================================

1 Reason
========

The clock structure changed after run r20 (design review P1, P2, R14, R16):
one scan clock mux at the top's ``clk_core`` root ahead of the trunk, the
partition without ``scan_clk``, ``div_clear`` through a port register and a
clear register behind one root buffer, and 16 top chains on scan ports
``[55:0]``. The link egress merge pick changed as well (trial r21e). This
trial takes the top of commit 5287071 through placement, the tree, the hold
stage and global routing, on the views of the partition at global route of
the same commit (``make BLOCK_VIEWS_FROM=early``), four threads.

2 Tree stage
============

The first tree stage stopped on the name of the link tree's net:

.. code-block:: text

   Error: cts.tcl, 142 clock trunk: no net clk_link_tree

The buffer behind the link clock gate drives the ``clk_link_out`` port, and
synthesis names its net after the port, so the branch is now named by the
buffer's output pin. The second tree stage balanced the link registers
against nothing near them:

.. code-block:: text

   clock trunk: partition registers at 727.8 ps, top clk_core registers at 810.5 ps, link registers at 1091.7 ps

The link clock gate had joined the top's register tree, so its gated tree
started from a leaf about 600 ps behind the root. The gate now stays on the
top buffer's net near the root, every other load moves to one more buffer
(``clk_trunk_core``) whose net the tree builder gets, and the link buffer is
resized to BUFx16f. The third tree stage gave:

.. code-block:: text

   clock trunk: partition registers at 736.3 ps (pins plus 363.7 ps), top registers at 637.4 ps
   clock trunk: partition registers at 727.8 ps, top clk_core registers at 747.7 ps, link registers at 752.8 ps

The partition pins stand at 261 to 363 ps before their padding, 411 ps at
the latest after it, against the plan's 250 ps, since the root mux now
drives the trunk. The placed top has 16 chains of 930 to 942 flops, and
``check_floorplan.py`` passes every item of the placed top but the pending
row of the chain length, which was removed.

3 Figures
=========

The flow's own figures at SS, against run r20's same stages, are listed
below.

.. table::

   ================================ ================= =================
   Figure                           r20               r21a
   ================================ ================= =================
   Setup after detailed placement   -176.3 ps         -163.1 ps
   Setup, hold after the hold stage n/a               -151.1, -4.4 ps
   Setup, hold at global route      -172.2, -71.9 ps  -266.0, -87.7 ps
   Global route overflow            0                 0
   Utilization at global route      50 %              50 %
   Longest chain                    2,008             942
   ================================ ================= =================

The worst setup paths at global route are those from
``u_index_buffer.held_from_queue`` into the address lanes (-266.0 ps, with
the launch 95 ps later than the capture) and the die-switch bus from the
west stage to the east stage (-236.5 ps, the west registers 108 ps later
than the east ones). The worst hold is on ``dsw_in`` into the west stage
(-87.4 ps), whose registers stand 175 ps behind the port budget's reference.
The link egress window, r20's worst path at -138.2 ps, no longer appears
among them. Each of these misses follows from the skew of the trunk and the
die-switch branches, which trial r21c works on.

4 Not checked
=============

The trial stopped at global routing, and no sign-off, flat timing or
netlist simulation was run on it. Its partition was placed with the scan
swap of the first form, which scanned the divider's high bit, and its top
has the scan pins of the first form, all at 454 to 476 um.
