.. ===========================================================================
.. r18_steer_ready.rst : run record r18a, the steer crossbar's ready
.. ===========================================================================

==========================================================
Run record r18a: the steer crossbar's ready from registers
==========================================================

1 Reason
========

In run r17, 1,207 of the 1,445 endpoints of the top that missed setup after
the tree started at one register, ``u_steer_xbar.older_reg``, the age bit of
the steer crossbar's two lane-group registers (run record r17, section 2.1).
The crossbar's ready to address_gen waited for the current cycle's sends: a
group register was free for a new group if every pending lane in it was sent
in that cycle, which takes the age bit, each partition's oldest-lane search
over both groups and the credits. The ready then fans out through
address_gen into the index buffer's clock-gate enables, held words,
``present`` bits and regfile read enable, about 870 ps of logic in all.

2 Change
========

The crossbar takes a new group only into a register that holds no pending
lane at the start of the cycle, so that its ready depends on registers
alone. A register that empties in one cycle then takes a group only in the
next, and two registers no longer keep the full rate when two consecutive
groups share the partitions (a 16-byte interleave). A scratch copy with two
registers read ``gather16_gbps`` 21.30 GB/s and ``gather64_gbps`` 12.81 GB/s
(32.00 and 14.23 before), and the bench's new 16-byte rate check failed on
it. The committed change therefore holds three group registers, written into
the first empty one, with an age order among them (``ahead``): each partition
takes the first pending lane of its vault from the oldest group that has one.
The Nakhodka-GSU top, request side, section 2.7 Steering, describes it.

On the RTL with the change, all twelve bench runs pass with
``gather_gbps``, ``scatter_gbps`` and ``gather16_gbps`` at 32.00 and
``gather64_gbps`` at 14.23, as before. ``signoff run signoff/gsu_top.toml
--only design,bench,mutants,coverage`` on a work tree with the change passed
all four (bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with two
survivors in the staging SRAM's error word and the index regfile's write
clock). A scratch copy whose age order is never updated fails the ordering,
hotbank, indexed, busy and interleave64 runs on wrong data.

3 Trial
=======

Trial r18a took the top through the tree stage in a work tree with the
change, on four threads, against early views (``BLOCK_VIEWS_FROM=early``) of
the partition's global-route database from run r18 (commit 9df0b8f, the
partition's RTL unchanged). Run r18 builds the same top without the change,
on the routed partition's views, and serves as the reference.

.. table::

   ================================ ============== ============== ==============
   Figure                           r18a           r18            r17
   ================================ ============== ============== ==============
   Synthesised cells (top)          55,389         54,451         n/a
   Global placement, clk_core WNS   -188.1 ps      -280.3 ps      n/a
   Global placement, TNS            -13,480 ps     -196,495 ps    n/a
   Detailed placement, WNS, TNS     -174.8 ps,     -151.7 ps,     n/a
                                    -5,399 ps      -42,603 ps
   Tree stage, setup WNS, TNS       -136.3 ps,     -326.4 ps,     -333.8 ps,
                                    -6,123 ps      -178,824 ps    -174,896 ps
   Tree stage, hold WNS             -53.6 ps       -38.6 ps       -38.5 ps
   Tree stage, hold buffers         5,884          125            n/a
   Global route, setup WNS, TNS     -273.0 ps,     -338.2 ps,     -349.1 ps,
                                    -21,103 ps     -240,689 ps    -261,710 ps
   Global route, hold WNS           -74.1 ps       -64.5 ps       -59.7 ps
   Global route, hold buffers,      1,339, 0       1,041, 0       1,309, 0
   overflow
   ================================ ============== ============== ==============

At global placement the twenty worst ``clk_core`` paths of run r18 all start at
``u_steer_xbar.older_reg`` (the index buffer's ``present`` bits, -280.3 ps);
in trial r18a none of the twenty worst does. At detailed placement the
trial's worst path is worse than r18's (-174.8 against -151.7 ps), from the
index buffer's regfile read to ``lane_address`` registers, a path that does
not pass through the crossbar and that the tree stage's repair closed. After
the tree, the worst path
of the trial runs from ``u_link_egress.head_offset[1]_reg`` to the egress
window and ``ahead_fill`` registers (-136.3 ps), a cone of its own. The
tree stage's hold figure is not comparable: the early views carry the
partition's global-route clock latency, not the routed one, and with them the
tree stage found 5,757 hold endpoints and inserted 5,884 hold buffers,
against 125 in run r18.

At global route the worst path of both runs but for the crossbar's cone is
on the die-switch bus: ``u_dsw_pipe.west_stage[179]_reg`` to
``dsw_out[179]_reg`` at -273.0 ps in the trial (r18: bit 180 at -269.2 ps),
with 320 to 500 ps of slew at the repeaters' inputs and the stage register
clocked 162 ps after the output register (design review D18). In run r18
the crossbar's cone still leads, at -338.2 ps on the index buffer's clock
gates; the trial's setup TNS is a tenth of r18's.

The change costs 938 cells (1.7 %) and 2.4 % of synthesised area at the top,
whose own-logic size item is open already. It was judged at the tree stage
and at global route and landed; the top is routed with it in the next run.
The trial stopped at global route, since its detailed route would have run
beside run r18's.
