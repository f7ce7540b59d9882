.. ===========================================================================
.. r20c_channel_clocks.rst : run record r20c, partition clock paths
.. ===========================================================================

=======================================================
Run record r20c: vault clock path of the partition
=======================================================

1 Reason
========

Run r19's flat timing misses the crossing skew and both insertion targets in
every partition:

.. code-block:: text

   FAIL insertion slow clk_core at partition registers: 750.3 ps, limit 600 (u_channel3/u_vault_gearbox.build_data[17]_reg/CLK)
   FAIL insertion slow clk_vault0..3: 953.7 ps, limit 700 (clk_vault3 u_channel3/vault_wr_data[168]_reg/CLK)
   FAIL crossing slow clk_core and clk_vault0 (partition 0): 250.0 ps over 485 and 699 registers, limit 80
   FAIL crossing fast clk_core and clk_vault0 (partition 0): 114.8 ps over 485 and 699 registers, limit 80

The crossing figure is the widest pair, the latest register of one clock
less the earliest of the other. Every register on clk_vault is a crossing
register.

2 Probe
=======

The probe ``runs/probes/channel_loop_probe.tcl`` times the partition alone
with the loop through the top closed by a wire that carries the top's
parasitics, and derives clk_vault at ``clk_vault_out`` as the flat
constraints do. A flat session of run r19 gave the timing at partition 0's
``clk_core`` pin that the probe is driven with: 249 ps and 190 ps of slew at
SS, 174 ps and 171 ps at FF. Read on run r19's routed partition, it repeats
the flat figures of partition 0 to within 1.5 ps, as the table below shows.

.. table::

   ============================== =================== ===================
   Figure, partition 0            Flat timing, r19    Probe, r19 routed
   ============================== =================== ===================
   clk_core crossing registers,   658.0 to 718.3 ps   656.5 to 716.8 ps
   SS
   clk_vault registers, SS        888.9 to 908.0 ps   888.8 to 907.9 ps
   Crossing skew, SS              250.0 ps            251.4 ps
   Crossing skew, FF              114.8 ps            115.6 ps
   ============================== =================== ===================

Partitions 1 to 3 read 11 to 14 ps more in flat timing. Their loop nets in
the top carry 10.7 to 11.2 fF and about 2.3 kohm on the branch to the
``clk_vaultN_out`` buffer, against 7.4 fF and 1.1 kohm for partition 0.

3 Diagnosis
===========

The table below follows the clock from partition 0's ``clk_core`` pin at SS,
on the global-route databases, with arrivals in ps. In run r19 the vault
clock reached its scan mux at 287 ps and took 377 ps more to its registers,
while the core clock left its mux at 103 ps and took 341 ps more.

.. table::

   ========================================== ========== ==========
   Point                                      r19        r20c
   ========================================== ========== ==========
   Divider register clock pin (204 ps slew)   4.6        4.6
   Divider register output                    131.1      131.1
   Divider buffer output                      201.9      203.0
   Port buffer output (BUFx2, 112 ps slew)    281.4      removed
   Vault clock mux input                      286.7      216.5
   Vault clock mux output                     399.8      267.6
   clk_vault crossing registers, mean         663.8      468.0
   Core clock mux output                      103.2      103.2
   clk_core crossing registers, mean          444.3      427.1
   ========================================== ========== ==========

Three causes account for the difference:

- The port buffer that placement puts on every output (``output3548``,
  BUFx2) drove the loop and the 19 um wire to the vault clock mux. It took
  80 ps and left 112 ps of slew at the mux.
- The mux (AO22x2) drove 17 fF with 140 ps of slew and took 113 ps.
- The tree builder treats the vault read gate as a macro sink alone on the
  mux output and gave it two buffers of its own. It then balanced the
  register tree to that branch:

  .. code-block:: text

     [INFO CTS-0011]  Clock net "u_vault_clock.u_vault_clock_mux.clk_out" for macros has 1 sinks.
     [INFO CTS-0011]  Clock net "u_vault_clock.u_vault_clock_mux.clk_out_regs" for registers has 419 sinks.
     [INFO CTS-0033] Balancing latency for clock clk_vault
     [INFO CTS-0036]  inserted 2 delay buffers

  Together with the register tree's root buffer, that chain held the
  register branch 123 ps behind the mux output (``delaybuf_0``,
  ``delaybuf_1``, ``clkbuf_regs_1``).

The divider register loses about 30 ps at SS to the 204 ps of clock slew at
the pin, and the core clock mux about as much. That slew
comes from the top's trunk (``clk_trunk_west`` drives 41 fF), so it is left
to the top.

4 Change
========

The tree stage now removes the port buffer on the divider output and resizes
``u_vault_clock.u_divider_buffer`` from BUFx4 to BUFx12f, so that the
divider's own buffer drives the port and the loop. After the tree is built,
every buffer on the vault clock mux output that drives one cell is removed,
which hangs the read gate and the register tree's first branching buffer on
the mux again, and one BUFx16f placed beside the mux drives both. The
settings ``cts_divider_buffer`` and ``cts_direct_gate_roots`` in the
partition's settings select this. The core tree is unchanged.

The tree stage reports the removed cells:

.. code-block:: text

   u_vault_clock.u_vault_clock_mux.u_mux: removed delaybuf_0_clk_vault, delaybuf_1_clk_vault,
   clkbuf_regs_1_clk_vault, clkbuf_0_u_vault_clock.u_vault_clock_mux.clk_out,
   clkbuf_1_0__f_u_vault_clock.u_vault_clock_mux.clk_out

5 Trial
=======

Trial r20c ran the tree stage and global route on two threads from run r19's
detailed placement, in a work tree of commit 14227d7 with this change. The clock figures
below come from the probe with partition 0's pin timing, and insertion is
counted from the top's ``clk_core`` port. The flow figures come from the
stage's own report and log.

.. table::

   ======================================== ============== ==============
   Figure at global route                   r19            r20c
   ======================================== ============== ==============
   Crossing skew, SS (mean difference)      260.3 (219.5)  70.4 (40.8)
   Crossing skew, FF (mean difference)      120.4 (83.1)   36.6 (15.5)
   clk_vault insertion, SS and FF           925.3, 519.7   735.9, 436.0
   clk_core insertion, SS and FF            723.7, 448.3   724.5, 446.6
   Setup WNS, TNS (flow, two corners)       -52.9 ps,      -31.2 ps,
                                            -2,593.7 ps    -1,126.9 ps
   Hold WNS (flow, two corners)             -23.0 ps       -26.0 ps
   Hold cells, tree stage and global route  20 + 2         28 + 2
   Cell area, utilization                   6,094 um2, 65% 6,066 um2, 65%
   Overflow, wire length                    0, 305,308 um  0, 290,504 um
   ======================================== ============== ==============

With partition 3's pin timing (276 ps and 230 ps of slew at SS) and its
longer loop net, the probe reads a crossing skew of 76.5 ps at SS (r19:
278.8 ps) and a clk_vault insertion of 774.3 ps. That loop model reads run
r19's routed partition 6 ps above the flat figure.

The core crossing registers spread over 19 ps in the trial and 59 ps in run
r19, because the global router took different detours on the gated core
trees (``u_vault_gearbox.g_build[0].build_clock``). With run r19's spread
the widest pair would read 70.9 ps at SS and 36.7 ps at FF, because it is
set by the earliest core register, which is the same in both runs.

The partition's own sign-off items were read on both global-route databases
with the partition's constraints and global-route parasitics. They are
listed below.

.. table::

   ======================================== ============== ==============
   Item (limit)                             r19            r20c
   ======================================== ============== ==============
   Clock pin slew at TT (60 ps)             45.2 ps        43.5 ps
   Port registers from the mean, clk_core,  15.6, 12.4 ps  15.5, 12.5 ps
   SS and FF, dividers left out (50 ps)
   Port registers from the mean, clk_vault, 12.7, 13.3 ps  19.1, 12.0 ps
   SS and FF (200 ps)
   Functional hold, SS, TT, FF              -1.5, -14.6,   +2.7, -15.5,
                                            -23.7 ps       -26.5 ps
   Shift hold, SS and FF                    -20.5, -17.7   -30.5, -24.5
                                            ps             ps
   ======================================== ============== ==============

The worst functional hold paths at FF are scan links inside clk_core in
both (``u_vault_gearbox.build_data[55]`` in r19, ``u_return_buffer`` slot
28 in r20c), which the routed ECO repairs. The shift hold loses about 10 ps
on ``u_return_buffer.unpack_data[0]``, because the vault tree now reaches
its registers earlier in shift mode too.

Three other forms were tried on the same placement:

.. table::

   ============================================ ============ ============ ==========
   Form                                         Skew, SS     Skew, FF     Setup WNS
   ============================================ ============ ============ ==========
   Port buffer and gate buffers removed, no     144.5 ps     72.3 ps      -47.9 ps
   root buffer (mux output 172 ps slew at SS)
   Root buffer added, ``clkbuf_regs_1`` kept    95.1 ps      61.5 ps      -19.5 ps
   The same with sink clusters of 30            98.7 ps      62.7 ps      -53.7 ps
   ============================================ ============ ============ ==========

Clusters of 30 took 20 ps off the core insertion and cost setup, so they
were dropped. A DFFHQNx3 divider register was slower than the DFFHQNx1 at
this clock slew (140 against 129 ps to its output) and was not used.

6 Routed without the ECO
========================

For the top's trial r20d the trial partition was then routed on four
threads (passes from 13,200 to 2,487, 2,054, 122, 11 and no violation, 31
minutes, peak 11.9 GB), filled and extracted, and its views were written.
Its ECO was stopped after 34 minutes to leave memory to run r20's
detailed route, so the finish stage read the routed database: setup -34.3 ps, TNS
-673.3 ps and hold -25.4 ps, against run r19's -21.8 ps, -365.3 ps and
-2.6 ps after its ECO. The views give ``clk_vault`` an insertion of 188.9
to 245.2 ps at SS (r19: 299.4 to 340.8 ps).

7 Not checked
=============

The trial stopped at global route, and its routed form above lacks the
ECO. The ECO, the partition's sign-off (equivalence, electrical, clocks)
and flat timing with the top were not run. The partition's timing views will change (the arc from
``clk_core`` to ``clk_vault_out`` and the clk_vault insertion), so the top's
tree and its vault read hold (design review D21) must be read again. The
registers now stand about 125 ps closer to the ``clk_vault`` pin at SS,
which should shrink that miss. FF was not probed with partition 3's pin
timing.

Both insertion targets stay open. clk_vault reads 735.9 ps and clk_core
724.5 ps at SS, and the 249 ps that the top's trunk takes to the pin, with
its 190 ps of slew, is most of the gap. The constraint's 120 ps source
latency on clk_vault predates both runs and was not changed. The partition
chapter still lists ``u_divider_buffer`` as BUFx4.
