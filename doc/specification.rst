.. ===========================================================================
.. specification.rst : Nakhodka-GSU specification and implementation plan
.. ===========================================================================

==============================
Nakhodka-GSU specification
==============================

1 Design
========

Nakhodka-GSU is the near-memory stream gather-scatter unit that serves four
vaults of the memory cube's logic die. The die carries eight units, one for
each group of four vaults. The unit is built in ASAP7 for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C).

The design has two levels. The partition ``gsu_channel`` serves one vault. It
is hardened once and placed four times (``u_channel0`` to ``u_channel3``). The
top ``gsu_top`` holds the shared logic, every SRAM and the four partitions.
The planned sizes are given below. Measured counts are in the implementation
chapter and in the README.

.. table::

   =========== ========= ========================================================== =========================
   Level       Instances Macros                                                     Sizing parameter
   =========== ========= ========================================================== =========================
   gsu_channel 21,000    none                                                       ``QUEUE_DEPTH``, 16 to 30
   gsu_top     56,000    4 fakeram_256x128, 2 fakeregfile_128x64, 1 fakeram7_64x256 none
   Whole unit  140,000   7 SRAMs
   =========== ========= ========================================================== =========================

The first plan gave the top 16,000 instances of its own and the whole unit
100,000. The top has no sizing parameter, and its synthesized size of 55,389
cells in run r20 became its planned size at RTL freeze (56,000, with the
specification's ceiling at twice that). Run r21u synthesized each top unit of
run r20's RTL alone with the flow's synthesis script. The counts are listed
below. They add up to 56,960 cells, about 3% more than the flat synthesis,
which shares logic across unit boundaries.

.. table::

   ================= ====== ====== ==================================================================================
   Unit              Cells  Flops  Main content
   ================= ====== ====== ==================================================================================
   link_egress       16,009 5,277  Read-ahead line of each vault, order FIFO, response line and its clk_link crossing
   index_buffer      10,913 1,704  Two four-entry write queues with bypass, index words and their error bits
   staging           10,095 2,438  Holding registers, scatter line staging and the four SRAM controllers
   steer_xbar        6,215  1,679  Lane group registers and a skid FIFO for each partition
   address_gen       5,999  622    Four address lanes (base plus scaled index)
   link_ingress      3,996  2,077  512-bit request capture and its crossing to clk_core, packet parser
   dsw_pipe          1,152  576    Two 288-bit die-switch stages
   pack_xbar         885    304    Element order and line assembly
   descriptor_queue  782    249    Descriptor SRAM control
   descriptor_engine 778    194    Stride and index expansion, index credits
   config_regs       72     15     Interleave and busy time
   clock_reset       64     22     Link divider, reset and scan_mode synchronizers
   Sum               56,960 15,157
   ================= ====== ====== ==================================================================================

The cell counts include the SRAM macros of each unit. Flops make up about
half of the area, and every one of them holds state that the function needs.

``QUEUE_DEPTH`` is a default of the partition module and is never overridden
at instantiation. It is set from the first synthesis to the value in range
whose partition count comes nearest 21,000.

The ports, packets, ordering rules and resets that can be seen from outside
are given in the *Nakhodka-GSU interface specification*. The chapters listed
below describe the inside of the unit.

.. table::

   ====================================== ====================================================
   Chapter                                Content
   ====================================== ====================================================
   Nakhodka-GSU interface specification   Ports, packets, responses, ordering, resets
   Partition gsu_channel                  Request queue, bank table, pick, gearbox, returns
   Top request side                       Link ingress to steer crossbar, index loop
   Top response side                      Staging SRAMs, pack crossbar, link egress
   Clocks, resets and constraints         Dividers, reset sequencing, modes, SDC budgets
   Ordering models                        Murphi models of the messages and the pipeline
   Verification                           Reference model, testbench runs, figures
   Implementation                         Synthesis, floorplan, grid, placement
   Integration notes                      What the chip team must provide and observe
   Design review                          Review findings and the tests that cover them
   ====================================== ====================================================

2 Data flow
===========

A request enters on the 512-bit link request bus on ``clk_link`` (500 MHz).
The bus moves 64 bytes every 2 ns, which is 32 GB/s. The response bus is the
same width and rate. Four vaults, each taking one 8-byte element every
``clk_core`` cycle, also move 32 GB/s, so the unit is balanced when every
vault takes an element every cycle.

``link_ingress`` parses packets. Descriptors and configuration beats go in
request order into ``descriptor_queue`` (64 entries of 256 bits in the
64x256 SRAM). Scatter data lines go into the scatter buffer in the staging
SRAMs. ``descriptor_engine`` takes descriptors in order. For an indexed
descriptor it first fetches the index vector from the vaults into
``index_buffer``. ``address_gen`` makes up to four element addresses a cycle,
and ``steer_xbar`` sends each element to the partition of its vault.

Each partition queues subrequests, picks the oldest one whose bank is free in
every cycle, and packs four issued elements into one 256-bit vault command
beat on ``clk_vault`` (250 MHz). Read beats come back three ``clk_vault``
cycles later. ``return_buffer`` puts the data back in allocation order and
returns it to the top.

At the top, ``pack_xbar`` takes the returns. Index words go to
``index_buffer``. Read data goes into the gather FIFO of its vault in the
staging SRAMs. ``link_egress`` merges the four FIFOs in element order, by a
FIFO of vault numbers that ``steer_xbar`` writes, into 64-byte lines and
sends them on the response bus.

The die-switch bus of the neighbouring unit crosses the top from west to
east through ``dsw_pipe``, two 288-bit register stages with a fixed latency
of two ``clk_core`` cycles.

3 Staging SRAMs
===============

The four 256x128 staging SRAMs are shared by address range. Words 0 to 127 of
SRAM w form the gather return FIFO of vault w. Two consecutive 8-byte returns
(or four 4-byte returns) of that vault are joined in a holding register and
written as one word, so no write mask is needed. Words 128 to 255 of all four
SRAMs form a 128-line scatter buffer in element order, in which word w of a
line lies in SRAM w, so a whole request line is written in one cycle.

At full rate each staging SRAM sees one write and one read every other cycle,
which is all of its single port. Each gather FIFO therefore passes data
straight through when it holds no words, and ``link_egress`` keeps a
read-ahead of one line for each vault. The port is granted in the fixed order
gather writes, gather reads, scatter line writes, scatter reads.

The full rate holds at a vault interleave of 8 or 16 bytes, at which every
line takes one word from each SRAM. At a coarser interleave a line takes all
its words from one SRAM, so the rate falls. The measured rate is given in the
verification chapter.

4 Index loop
============

The index-to-address loop runs from one partition's return port to another
partition's queue. It is bounded at seven ``clk_core`` cycles, with the stage
budget given below.

.. table::

   ======= =======================================================
   Cycle   Stage
   ======= =======================================================
   1       Top input register at the partition return port
   2       Index write queue, with bypass capture
   3       Index buffer or write queue read
   4       Address add (base plus index scaled by element size)
   5       Vault select and steer crossbar
   6       Wire stage towards the far partition
   7       Partition input register and queue allocation
   ======= =======================================================

Index fetches are issued only against free index buffer words (256 credits),
so a returned index can always be written. Each regfile writes one word a
cycle while up to four words can return in one cycle, so each regfile has a
write queue in front of it. The return ports pause while a write queue could
overflow with the words still in flight. The pause register drives the
partitions' ``rsp_ready`` directly, so one cycle of returns is in flight when
it rises, and each queue holds seven words. The queue always drains into its
reserved words, so the pause cannot deadlock.

5 Issue loop
============

The partition's issue pick must grant every cycle without a bubble, so that a
vault can take back-to-back subrequests. The granted entry's bank is marked
busy by a bypass into the next cycle's ready vector, so the loop from
``bank_table`` through ``issue_pick`` and back is one cycle. It is the hardest
timing path of the design.

The bank busy time is rounded up to a whole number of ``clk_vault`` periods
before it loads the bank timer. Without the rounding, two commands to one
bank issued six cycles apart can land in successive vault beats, 4 ns apart,
while the bank needs 6 ns.

6 Clocks and modes
==================

The clocks are listed below with their SDC names.

.. table::

   ============ ========= ================================================ ===========
   Clock        Period    Source                                           Level
   ============ ========= ================================================ ===========
   clk_core     1.0 ns    Port ``clk_core``                                Both
   clk_link     2.0 ns    Divide-by-2 of ``clk_core`` in ``clock_reset``   gsu_top
   clk_vault    4.0 ns    Divide-by-4 of ``clk_core`` in ``vault_clock``   gsu_channel
   scan_clk     10.0 ns   Port ``scan_clk``, asynchronous, muxed onto the  Both
                          ``clk_core`` root
   ============ ========= ================================================ ===========

At the top the vault clocks are named ``clk_vault0`` to ``clk_vault3``. There
are two timing modes. In ``func``, ``scan_mode`` and ``scan_en`` are held at 0
and the functional clocks run. In ``shift``, both are held at 1 and
``scan_clk`` clocks every register of both levels through one mux at the
top's clock root, ahead of the trunk, so shift-mode skew equals functional
skew. The partition has no ``scan_clk`` port: its ``clk_core`` pin carries
``scan_clk`` in shift mode.

Crossings between ``clk_core`` and the divided clocks are timed as
synchronous paths with no synchronizers. All five dividers are cleared by
``div_clear`` through the same number of registers, so they leave reset and
return from scan shift on one ``clk_core`` edge in one phase. The clock and
reset chapter gives the structure, the reset sequencing and the constraints.

7 Floorplan
===========

The die is about 3:1, with the four partitions in a row along the south edge
and the top's strip above them. The first cut was derived before synthesis
as listed below. The implementation chapter re-derives it from the
synthesized area.

.. table::

   ================================================ =================================
   Quantity                                         First cut
   ================================================ =================================
   Partition cell area after synthesis              21,000 x 0.15 um2 = 3,150 um2
   Partition cell area after scan, tree and repair  3,650 um2 (plus 16%)
   Partition outline at 58% of routed area          105 x 60 um = 6,300 um2
   SRAM area                                        7,736 um2
   Top cell area after repair                       16,000 x 0.18 um2 = 2,900 um2
   Die                                              468 x 150 um = 70,200 um2
   Top utilization                                  51%
   Partition row                                    4 x 105 um, three 10 um channels,
                                                    9 um end columns
   Strip                                            90 um high
   ================================================ =================================

The outline at RTL freeze was derived from the final cell areas of run r20,
as listed below, and stands in the specification's limits as a goal on the
die area of each level.

.. table::

   ============================================================== ===============================================
   Quantity                                                       Value
   ============================================================== ===============================================
   Partition cell area, final (run r20, with hold and slew cells) 6,105 um2
   Partition core at 58% (cells and taps, 6,137 um2)              10,580 um2
   Partition die goal                                             at most 10,850 um2 (about 149 x 72 um)
   Top cell area, final (run r20)                                 12,453 um2
   SRAM area                                                      7,736 um2
   Top occupied area with four partition outlines at 58%          63,500 um2
   Top core at 52%                                                122,000 um2
   Top die goal                                                   at most 123,900 um2 (about 627 x 198 um, 3.2:1)
   ============================================================== ===============================================

The first implemented partition, 140.94 x 67.77 um, ended at 65.8% (run
r20), and its cells would fill 58.4% of its core at global route even with
no hold cell (trial r21h). The implemented outline of both levels is
therefore derived again below, from the partition's cell area at global
route with a growth margin of 1.5%, twice the growth of run r20 from global
route to the final layout. The top's die goal bounds the partition too,
because the partition row sets the top's width.

.. table::

   ============================================================== ===============================================
   Quantity                                                       Value
   ============================================================== ===============================================
   Partition cell area at global route (trial r21c)               5,936 um2
   Partition cell area with the growth margin                     6,023 um2
   Partition core at 58%                                          10,384 um2 (146.232 x 71.01 um)
   Partition die, 2,728 sites by 267 rows                         147.312 x 72.09 um = 10,620 um2
   Partition row (two end columns, four partitions, three         637.74 um
   channels of 9.936 um)
   Top cell area at global route (trial r21c, with probe r21i)    13,145 um2
   Top occupied area (own cells, SRAMs, four partition outlines)  63,360 um2
   Top core, 709 rows                                             637.74 x 191.43 um = 122,083 um2 (51.9%)
   Top die                                                        639.9 x 193.59 um = 123,878 um2 (3.31:1)
   ============================================================== ===============================================

Both dies are inside their goals. The top's core is the tallest that its
goal allows with this row, so an outline with a larger growth margin would
take the top past 52%.

Top utilization is the top's own standard cells, its SRAMs and the four
partition outlines over the top's core area. Partition utilization is its
standard cells over its core area. The project's scripts measure both.

The staging SRAMs stand in two pairs, one over the channel between partitions
0 and 1 and one over the channel between partitions 2 and 3. In each pair the
west SRAM is R0 with its pins west and the east SRAM is MY with its pins east,
so every pin edge faces logic, and each pair sits next to the return ports of
its two partitions. The centre of the strip holds ``descriptor_queue``,
``index_buffer``, ``address_gen`` and ``steer_xbar`` under the link ports. The
two regfiles face ``address_gen`` and the 64x256 SRAM sits by
``link_ingress``. SRAM pin edges get 6 um of free rows for hold buffers.

Each partition has its ``req_*`` and ``rsp_*`` pins at the middle of its
north edge and its ``vault_*`` pins along its south edge. The die-switch bus
enters on the west edge and leaves on the east edge within the partition
row's height. Stage 1 sits in the west end column and stage 2 in the east end
column, and the bus runs on M6 over the partition row between them.

Partitions route on M1 to M5 and the top on M1 to M7. The partition grid has
M1 and M2 rails and M5 straps, which are its supply pins. The top adds M5 and
M6 straps in the strip, M6 straps over the partitions landing on their M5
pins, and M7 straps. The top's grid ends at M7, because M8 and above belong
to the die's own grid, and is fed where that grid lands on the M7 straps on a
40 um pitch. The static IR drop limit of 3% is shared as 2.2% for the top and
0.8% for the partition.

8 Clock trees
=============

Insertion delay is counted from the top's ``clk_core`` port. It must be at
most 600 ps at partition flops on ``clk_core`` and 700 ps on the divided
clocks. Skew within each domain, across both levels, must be at most 100 ps.
Skew between ``clk_core`` and each divided clock at the crossing registers
must be at most 80 ps, and is reported per partition at both corners.

The top tree runs from the north-centre port, through the root scan clock
mux, to the four partition ``clk_core`` pins by a balanced trunk, and the
top's own flops are balanced to the partitions' mean arrival. Each
partition's divider is tapped behind one root buffer at its ``clk_core`` pin,
so its vault tree can be balanced to the ``clk_core`` leaves. The top's link
divider only enables the link clock gate, whose output copies the muxed root,
so it stands on the top's balanced tree. Hold on
the 4:1 crossings at the fast corner is met by that balance, with hold
buffers only for the remainder.

9 Test
======

Every functional flop is a scan flop, except the clock-control flops: the
core reset synchronizer, the ``scan_mode`` synchronizer, the ``div_clear``
registers and the dividers. Their names contain ``noscan_``. The partition
has 10 chains and the top 16 chains of its own, at most 1,000 flops each,
stitched by placement (run r20 counted 9,245 scan flops in the partition and
15,087 in the top). The top's ``scan_in[15:0]`` and ``scan_out[15:0]`` serve
its own chains, and bits ``10k+16`` to ``10k+25`` serve partition k. A lockup
latch is inserted where a chain moves from one clock tree to another. Clock
gates are ``ICGx1_ASAP7_75t_R`` with SE on ``scan_en``, except the link clock
gate, whose SE takes ``scan_mode`` so that it passes the muxed root in shift
mode.

10 Targets
==========

The targets of the design are listed below. The README gives the measured
figure of each, with the run that gave it.

.. table::

   ================================================= ===========================================
   Target                                            Value
   ================================================= ===========================================
   Clock                                             1.0 GHz at SS, 0.63 V, 100 C
   Setup uncertainty                                 3% of each period
   Hold uncertainty                                  10 ps, also checked at FF
   Link bus input and output delay                   900 ps against clk_link
   Vault interface input and output delay            1.6 ns against clk_vault
   Die-switch bus input and output delay             550 ps against clk_core
   Crossing-register skew                            80 ps
   Insertion delay at partition flops                600 ps clk_core, 700 ps divided clocks
   Skew within each domain                           100 ps
   Partition utilization                             58%
   Top utilization                                   52%
   Channels between partitions                       12 um at most
   Routing layers                                    M1 to M5 partition, M1 to M7 top
   SLVT share                                        25% of cells at most, per level
   Static IR drop                                    3% per rail (0.8% partition, 2.2% top)
   Sustained strided throughput                      32 GB/s gather and scatter
   ================================================= ===========================================
