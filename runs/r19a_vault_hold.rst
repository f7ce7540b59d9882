.. ===========================================================================
.. r19a_vault_hold.rst : run record r19a, vault read hold budget
.. ===========================================================================

=====================================================
Run record r19a: vault read data counted from the pin
=====================================================

1 Reason
========

In runs r17 and r18 the top's sign-off missed hold on every vault read bit
of every partition: -230.6 ps at SS, -163.5 ps at TT and -128.7 ps at FF in
run r18, while the partition's own sign-off met hold at every corner. The
worst path of the top:

.. code-block:: text

   Startpoint: vault3_rd_data[104] (input port clocked by clk_vault3)
   Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk_vault3)
     0.4473   clock network delay (propagated)
     0.4496 ^ u_channel3/vault_rd_data[104] (gsu_channel)
     0.5026 ^ u_channel3/clk_vault (gsu_channel)
     0.2222   library hold time
    -0.2306   slack (VIOLATED)

The vault controller takes ``clk_vaultN_out`` from the loop at the
partition's ``clk_vault`` pin, so its read data can change as soon as the
clock reaches that pin. The partition counted the minimum input delay of
``vault_rd_*`` from the mean arrival at its registers, one tree insertion
later, and its hold repair never saw the gap.

2 Constraint
============

The trial's partition constraints count the minimum delay of ``vault_rd_*``
from the ``clk_vault`` pin (``-clock clk_vault`` without a reference pin), and
the maximum of 1,600 ps plus 350 ps from the pin too, so that the 1.6 ns
budget still holds at the mean register arrival while the insertion below
the pin stays under 350 ps (339 ps at SS in run r18). Three forms were
tried on the r18 layout with ``signoff run signoff/gsu_channel.toml --only
slack,sdc``:

.. table::

   ================================================ ===================================================
   Form                                             Result on the r18 layout
   ================================================ ===================================================
   Minimum from the pin, maximum at the mean        OpenSTA keeps one reference pin per port and
   arrival (two commands, ``-add_delay``)           clock: the maximum's reference pin replaced the
                                                    minimum's, and hold read as before
   Both at the mean arrival, minimum -350 ps        Hold -306.7, -321.9 and -334.4 ps at SS, TT and
                                                    FF: the FF figure asks about 190 ps more than
                                                    the pin does there
   Both from the pin, maximum 1,950 ps (trial)      Hold -268.5, -187.7 and -145.9 ps at SS, TT and
                                                    FF on the 282 read endpoints, the top's figures
                                                    plus the partition's own margin; the sdc check
                                                    passes the vault inputs
   ================================================ ===================================================

3 Trial
=======

Trial r19a took the partition with this constraint from global placement, where
the constraints first enter, to global route on four threads, in a work
tree of commit 8b22d3f. The tree stage found the read inputs at -316.8 ps
and the partition grew from 30,786 to 31,908 cells. The figures against run
r18 at global route:

.. table::

   ================================= ============== ==============
   Figure                            r19a           r18
   ================================= ============== ==============
   Setup WNS, TNS                    -125.4 ps,     -52.9 ps,
                                     -9,251.5 ps    -2,593.7 ps
   Hold WNS (flow report)            -165.6 ps      -23.0 ps
   Utilization                       67 %           65 %
   Routing usage, overflow           55.5 %, 3,899  43.1 %, 0
   Router violations, 7 passes       7,127          0 after 7
   ================================= ============== ==============

The worst setup paths are not on the vault inputs: they run from
``u_return_buffer.head[51]_reg`` to ``rsp_data`` registers and from
``req_addr`` inputs, paths that the new placement moved. The flow's hold
figure after the second global route was not reproduced by a session on the
saved database with placement parasitics at both corners, which read
-7.1 ps on the ``cfg_bank_shift`` inputs; its cause was not found.

The trial's timing views of the global-route database (``early``, one
corner a session) give the hold constraint of ``vault_rd_data[104]``
against ``clk_vault`` at the pin, which the top's check meets when it is at
most zero:

.. table::

   ======================== ===================== =====================
   View                     Hold constraint       Setup constraint
   ======================== ===================== =====================
   r18, global route, SS    +152.6 to +189.5 ps   -135.3 to -100.7 ps
   r18, routed, SS          +180.5 to +222.2 ps   -169.3 to -129.6 ps
   r19a, global route, SS   -502.8 to -334.7 ps   +419.8 to +578.6 ps
   r18, global route, FF    +88.0 to +106.9 ps    -79.8 to -62.3 ps
   r19a, global route, FF   -213.8 to -149.3 ps   +187.1 to +247.2 ps
   ======================== ===================== =====================

At SS the hold cells that FF needs give more than the pin asks, and the
setup constraint rises by about 600 ps, which leaves the read data about
1.4 ns inside the 4 ns vault period against the 1,950 ps bound.

4 Routing
=========

Global routing overflowed by 3,899 after repair, in 1,500 of its gcells
below 20 um, the band along the south edge that holds the vault pins and the
gearbox's read registers:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_00485_ ... net:vault_rd_data[204] net:vault_rd_data[1] ...
     comment: capacity:15 usage:19 overflow:4
     bbox = (98.0400, 3.4200) - (98.6100, 3.9900) on Layer -

The detailed route went from 26,875 violations to 7,127 in seven passes
(run r18: none after seven) and was then stopped, because with it the
machine had 7 GB left beside run r19's detailed route of the top (27.8 GB).

5 Decision
==========

The constraint is right for hold, and the views show that the top's check
passes with it, but the hold cells do not fit in the vault pin band as the
partition is placed. It did not land. The next attempt must give those
cells room first, for instance with a partial blockage along the south edge
or read registers placed away from the pins, and be judged at global route.
The top's vault read hold stays open (design review D21).
