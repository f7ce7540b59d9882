.. ===========================================================================
.. top_response.rst : response side of gsu_top
.. ===========================================================================

=====================================
Nakhodka-GSU top response path
=====================================

1 Design
========

The response side of ``gsu_top`` takes every return of the four partitions,
keeps the gathered elements in the four staging SRAMs, merges them in element
order into 64-byte lines and drives those lines on the link response bus. It
also holds the scatter data lines between the link ingress and address
generation. Three units make up the path, listed below in the order that data
passes through them.

.. table::

   ============== =============================================================
   Unit           Function
   ============== =============================================================
   pack_xbar      Input register at each partition return port, routing of
                  index returns, read data and write completions
   staging        The four 256x128 SRAMs with the four gather return FIFOs and
                  the 128-line scatter buffer
   link_egress    Order and response record FIFOs, read-ahead, line merge,
                  crossing to ``clk_link`` and the ``link_rsp_*`` port
   ============== =============================================================

Every register of the path is on ``clk_core_tree`` except the line register
behind ``link_rsp_*``, which is on ``clk_link_tree``. All resets are
synchronous and active high.

``gsu_top`` instantiates these units with the request side, ``clock_reset``
(``u_clock_reset``), ``dsw_pipe`` (``u_dsw_pipe``) and the partitions
``u_channel0`` to ``u_channel3``. Each partition's ``clk_vault_out`` drives
both its own ``clk_vault`` input and the port ``clk_vaultN_out``. The vault
ports are wires to the partition pins. The partitions take the port
``clk_core`` directly, because each has its own scan clock mux. The top's
``scan_out[7:0]`` is tied to zero in the RTL and the flow connects the top's
own chains. ``link_req_last`` is not read.

The link domain sees no clock edge while the dividers are cleared, so the link
divider's clear register takes the clear only while ``link_req_ready`` and
``link_rsp_valid`` are both low, outside scan mode. After power-up the link
clock therefore runs until ``link_rst`` has masked both ports, and stops only
then. Both ports stay driven by ``clk_link_tree`` registers alone, so they keep
their 900 ps output budget. ``link_rsp_last`` and ``link_rsp_error`` are
masked with ``link_rsp_valid``.

2 Return ports
==============

pack_xbar registers the returns of each partition in the first cycle of the
index loop. A return is taken at an edge where ``rsp_valid`` and ``rsp_ready``
are both high. In the next cycle an index return is presented to the index
buffer on ``index_ret_*``, and read data or a write completion is presented to
the staging FIFO of that vault as one element. A write completion is an
element with no data. The data of a failed element and of a write completion
is forced to zero at this point.

``rsp_ready`` is the inverse of ``index_ret_pause``, which is a register in
the index buffer, and goes to all four partitions with no register of its own.
While the index buffer pauses, no return is taken from any partition. When the
pause rises, only the returns taken in the cycle before still reach the index
buffer, in the first cycle after the rise. ``rsp_ready`` has no reset term,
because the path crosses the strip to all four partitions. It is high during a
core reset, in which the partitions return nothing. The request side chapter,
section 2.6, derives the queue depth from this one-cycle window and the path
delay of about 400 ps against the 600 ps partition input budget.

Returns of data elements are never stopped by the staging FIFOs. Every element
that a partition returns has a record in the order FIFO of link_egress until
the merge takes it, so a vault never holds more unmerged elements than the
256 records of that FIFO. A gather FIFO holds 128 words of two elements, 256
elements, so it cannot overflow. An assertion in staging checks this.

3 Staging
=========

3.1 Gather return FIFOs
-----------------------

Words 0 to 127 of SRAM w form the gather return FIFO of vault w. Each word
holds two elements, the older in bits 63:0. An element takes one 64-bit slot
whatever its size, and a 4-byte element lies in bits 31:0 of its slot. The
partition return carries no element size, so four 4-byte elements cannot be
joined into one word without the order records. At one element a cycle a
vault writes one word every other cycle for either size, which is within the
port budget below, and the FIFO holds 256 elements for either size.

Each FIFO has a holding register for one element and an error bit for each
element. The error bits are held in a flop array of 128 by 2 bits beside the
FIFO, because a failed element reads as zero and cannot be told apart by its
data. The array is read through a decoded read pointer and an AND-OR. The
holding register loads through its own clock gate.

An element is routed by the rules listed below. The read-ahead is the
eight-element buffer of that vault in link_egress (section 4.3). Its room is
taken from the registered fill, so the elements that the merge takes in the
same cycle are not counted.

.. table::

   ================================= =========================================================
   State                             Action
   ================================= =========================================================
   No word in the SRAM, no read      Held element and new element go to the read-ahead while
   in flight                         it has room. With room for only the held element, the
                                     new one is held. With no room, a held and a new element
                                     are written to the SRAM as one word
   Words in the SRAM or a read in    A new element is held. A held and a new element are
   flight                            written as one word. A read is issued when there is no
                                     gather write and the read-ahead has room for the word
                                     and for any word still in flight
   ================================= =========================================================

A held element moves to the read-ahead as soon as the SRAM is empty and there
is room. An element is therefore never kept waiting for a partner to complete
its word. This covers the case of a gather whose element 0 is in vault 0 and
whose following elements are all in vault 1. Vault 0 holds one element with
no partner, and it reaches the merge through the read-ahead while vault 1
streams behind it.

3.2 Scatter line buffer
-----------------------

Words 128 to 255 of the four SRAMs form a buffer of 128 scatter data lines.
Word w of a line lies in SRAM w. A line is written to all four SRAMs in one
cycle and read from all four in one cycle. A line from link ingress is taken
into an input register, written to the buffer in a later cycle, read back and
placed in an output register that drives ``scatter_out_*``. Lines leave in the
order in which they arrived. ``scatter_in_ready`` is high only while the input
register is empty, so one line is taken every two cycles at most, which is the
rate of the link.

A read takes two cycles to reach the output register, and address_gen uses a
line of 8-byte elements for two cycles. The next line is therefore read while
the output register still holds the current one. The read data is loaded only
if the output register is empty or released in the cycle that the data
arrives. Otherwise it is dropped and the same line is read again, because the
read pointer and the line count move only when a line is loaded. One line
leaves every two cycles at full rate.

3.3 Port priority
-----------------

Each SRAM has one port. The port is granted in the fixed order listed below.

.. table::

   ========= ===================== ===============================================
   Priority  Access                Condition
   ========= ===================== ===============================================
   1         Gather write          A word of two elements is ready
   2         Gather read           As in section 3.1, with no gather write
   3         Scatter line write    Input register full, buffer not full, no gather
                                   access on any of the four SRAMs
   4         Scatter line read     A line in the buffer, no read in flight, no
                                   other access on any of the four SRAMs
   ========= ===================== ===============================================

A full-rate gather leaves no cycle for scatter lines. Scatter lines wait until
the gather traffic stops, which it does once the read-ahead is full or the
returns end, so no access waits forever.

4 Link egress
=============

4.1 Order FIFO
--------------

The order FIFO holds 256 element order records of 3 bits (vault and last
mark). Record n is stored in bank n mod 4, so four records can be written and
four read in every cycle. The two rows at the head are copied in a window
register, and the four records from the head are copied once more in
``lane_record``, which the merge reads. The row two past the head, which
refills the window, is read through a row pointer that moves with the head.
The pointer is held as two one-hot parts of eight bits (row / 8 and row mod
8), and each row is selected by the AND of one bit of each. The head is held
as a row and a one-hot offset, and the number of records held has a register
of its own. ``order_ready`` is a register that is high when at least four
records are free after the current edge, counting this cycle's arrivals but
not its takes, so that the late pick stays off its path.

The depth covers the time from steering to the merge at four elements a
cycle. With a round trip of up to 64 ``clk_core`` cycles, 256 records keep the
four vaults busy. With 128 records the workload run still measured
32.00 GB/s in both directions, but the busy-bank run took 5% and the indexed
run 3% more cycles, so the depth stays at 256.

``order_write`` is not stored. The direction of every element follows from its
response record.

4.2 Response record FIFO
------------------------

The response record FIFO holds 16 records of opcode, size, count and discard
bit. Each record loads through its own clock gate, and the head record is read
through a decoded head pointer. ``resp_ready`` is a register that is high while
a record is free after the current edge. A descriptor is loaded from the head
of this FIFO when the previous one has ended, which costs one cycle between
descriptors.

4.3 Read-ahead
--------------

Each vault has a read-ahead of eight elements (one line of 8-byte elements),
with the error bit of each. staging fills it with up to two elements a cycle
and the merge takes up to two a cycle from its head. Element n of the
read-ahead is kept in half n mod 2, so the two elements of a push or of a
take always lie in different halves. Each entry is loaded through its own
clock gate. Each merge lane takes its element from the eight half heads of the
four vaults through one AND-OR under a one-hot select, which combines the
choice of vault with the choice of first or second element. The fill and the
head pointer of each read-ahead are updated as section 4.6 describes.

4.4 Merge
---------

The merge takes up to four records a cycle from the head of the order FIFO in
two stages. In the first stage it takes the longest run of records for which
all of the following hold:

* each record's element is among the first two of its vault's read-ahead,
* no earlier record in the run is the last of its descriptor,
* the elements fit in the current line,
* a line entry is free, for a gather that is sent.

In the second stage the chosen elements are written into the open line entry.
Element j of a gather lies in line ``j / E`` at byte offset ``(j mod E) * size``,
with E equal to 8 for 8-byte and 16 for 4-byte elements. The line closes when
it is full or holds the last element of its descriptor. Bytes that were never
written are sent as zero, because every 32-bit chunk that no element wrote is
loaded with zero in the cycle that the line closes. ``link_rsp_error`` is set
on a line that holds a failed element and ``link_rsp_last`` on the last line of
each response.

The elements of a scatter are consumed in the same way with no line written.
Their error bits are collected, and once the last element's completion has
been taken a status line is written with the opcode in bits 3:0 and the count
in bits 31:16. It carries ``link_rsp_error`` if any element failed.

The elements of a discarded descriptor are consumed at the same rate and
write nothing.

4.5 Line entries and crossing
-----------------------------

Lines are assembled in two entries of 512 bits. The completed entry at the
head is offered to the link side. The link register loads it at a rising edge
of ``clk_link`` when ``link_rsp_valid`` is low or ``link_rsp_ready`` is high.
This is a path of one ``clk_core`` cycle from the core register to the link
register. No multicycle path is used.

The link side reports the load on ``link_took``, a register on
``clk_link_tree``. The core frees the entry at the end of the one cycle after
that edge in which ``link_phase`` is low. The stage that chooses elements
already counts that entry as free in the same cycle, because its chunks are
written two cycles later. Without this the two entries give one line every
three ``clk_core`` cycles.

The line register keeps its valid bit through the first ``clk_link`` cycle in
which ``link_rst`` is high, so ``link_rsp_valid`` is the register masked by
``link_rst``. No line is offered while the link domain is in reset.

4.6 Pick timing
---------------

The first merge stage and the state that it reads form a loop of one
``clk_core`` cycle. The pick, which is the number of records taken and the
number of elements taken from each vault, is known only at the end of that
cycle. Every register of the order FIFO and the read-ahead that the pick
updates therefore loads one of a few values that were formed from registers
and from this cycle's writes and pushes, and the pick only selects among
them. These registers are listed below. The line position, the line end and
the line credit still add the take count, on paths that met timing in run
r20.

.. table::

   ========================= ====================== ==============================================
   Register                  Selected by            Values formed in advance
   ========================= ====================== ==============================================
   ``lane_record``           Take count, 0 to 4     The eight records from the head, with this
                                                    cycle's bank writes
   ``window``                Move to the next row   The two head rows, or the second row and the
                                                    refill row, with this cycle's bank writes
   Head row, one-hot offset, Move to the next row,  Row plus one, offset rotated by 0 to 4,
   refill pointer            take count             refill pointer moved on by one row
   Order fill                Take count             Fill with this cycle's records, less 0 to 4
   ``ahead_count``,          Pop count, 0 to 2      Fill with this cycle's push less 0 to 2, head
   ``ahead_head``                                   plus 0 to 2
   ========================= ====================== ==============================================

The merge picks exactly as section 4.4 states, so the function at the ports is
unchanged. In trial r21e the top testbench passed all twelve runs at the rates
of run r20, and its runs caught every drawn mutant (30 of 30, and 20 of 20 in
control logic). Before this arrangement the lanes read the window through the
binary head offset, and sign-off of run r20 read -138.2 ps at SS from
``u_link_egress.head_offset[0]_reg`` (bit 0 of the order FIFO head, named by
synthesis after the offset it drives) to the ``ahead_fill`` registers (the
read-ahead counts, named after the port they drive), through
about 30 cells. In that run the clock tree launched the offset register
137 ps after it clocked the capturing register.

Trial r21e synthesized link_egress alone with the top's synthesis settings,
once from the RTL of run r20 and once from the present RTL, and timed both
netlists at SS with ideal clocks at 1 ns, 30 ps of setup uncertainty and no
wire load. It also synthesized the whole top both ways with the flow's own
synthesis script and timed the paths that start at the order FIFO's pointer,
fill, window and lane registers in the same way. The synchronous resets were
left out there, because their unbuffered fanout hides every other path. Its
results are listed below.

.. table::

   ============================================= ============= =============
   Figure (trial r21e)                           RTL of r20    Present RTL
   ============================================= ============= =============
   link_egress, worst slack into ``window``      -319.2 ps     +272.1 ps
   Cells on that path                            18            9
   link_egress, worst slack into ``ahead_fill``  -132.9 ps     +272.0 ps
   Cells on that path                            19            13
   link_egress, cells                            15,973        16,688
   link_egress, flops                            5,277         5,250
   link_egress, cell area                        2,695.8 um2   2,714.2 um2
   gsu_top, worst slack from the order FIFO      -377.3 ps     +63.5 ps
   Cells on that path                            24            13
   gsu_top, cells                                55,389        55,482
   ============================================= ============= =============

The same link_egress netlists, placed and buffered to a fanout of 16 with the
wire load still left out, read -293.4 and -119.9 ps into ``window`` and
``ahead_fill`` before and +214.2 and +267.8 ps after. The worst endpoint of
the first stage is then a ``head_row`` register at +204.7 ps. These figures
are estimates, because the new RTL has not yet been placed and routed.

5 Resets
========

The behaviour of the path under each reset is listed below.

.. table::

   ================== ==========================================================
   Reset              Response path
   ================== ==========================================================
   Core reset         Every FIFO, the scatter buffer, the read-ahead and both
                      line entries are emptied. ``order_ready``,
                      ``resp_ready`` and ``scatter_in_ready`` are low
   Link reset alone   The scatter buffer and its registers are emptied. Both
                      line entries and the partly sent line are dropped. Every
                      response record held, and every record received while
                      ``link_rst_core`` is high, is marked discard. The elements
                      of those descriptors are still consumed in order
   Vault reset alone  No action. Failed elements arrive with ``rsp_error`` and
                      mark their lines
   ================== ==========================================================

A descriptor received after a link reset has its discard bit clear, so the
first line after the reset belongs to it.

6 Rates
=======

The rates measured in the unit test of the three units are listed below. The
partitions were modelled as returning one element a cycle after a fixed 30
cycles, with no stall on the link.

.. table::

   ===================================================== ==========================
   Case                                                  Rate
   ===================================================== ==========================
   Gather, 8-byte elements, 8-byte vault interleave      1.00 line per clk_link cycle
   Gather, 8-byte elements, 16-byte vault interleave     1.00 line per clk_link cycle
   Gather draining full staging FIFOs after a link stall 1.00 line per clk_link cycle
   Scatter lines through the buffer                      1 line per 2 clk_core cycles
   ===================================================== ==========================

A vault interleave of 32 bytes or more puts two or more words of a line in
one SRAM, so the rate is bounded by that SRAM's port. The rate of such streams
is measured by the top-level workload run.

7 Decisions
===========

The interface specification leaves the points listed below to the design.

.. table::

   ===================================== ===================================================
   Point                                 Decision
   ===================================== ===================================================
   Packing of 4-byte elements            One 64-bit slot per element, two per word, because
                                         the return port carries no size
   Write completions                     Pass through the vault's gather FIFO as elements
                                         without data, so one record matches one element
                                         for both directions
   Back-pressure on data returns         None. The staging FIFO of a vault holds as many
                                         elements as the order FIFO holds records
   ``link_rsp_valid`` in link reset      Low from the ``clk_link`` edge at which
                                         ``link_rst`` rises
   Responses between link reset and      Every response record received while
   its release                           ``link_rst_core`` is high is discarded
   ``link_rsp_last`` and                 Low whenever ``link_rsp_valid`` is low
   ``link_rsp_error`` between lines
   Link control ports from power-up      Low from the first ``clk_link`` edge of the first
                                         core reset, because the link clock stops only once
                                         both are low
   ===================================== ===================================================

8 Size
======

A trial synthesis of each unit alone to the RVT cells of the slow corner, with
the SRAMs as black boxes and ABC at a 1 ns target, gave the counts listed
below before the pick change of section 4.6, which brings the order FIFO from
856 to 820 flops and link_egress to 5,250 flops (trial r21e). They are taken
before scan insertion, buffering and placement, and are estimates.

.. table::

   ============== ============= ========== ======= ====================================================
   Unit           Cells before  Cells now  Flops   Main contents
   ============== ============= ========== ======= ====================================================
   pack_xbar      833           834        304     Four return port registers
   staging        10,182        9,224      2,438   Error bit arrays (1,024), scatter line registers
                                                   (1,024)
   link_egress    19,649        17,393     5,278   Read-ahead (2,080), line entries and link register
                                                   (1,539), order FIFO (856)
   ============== ============= ========== ======= ====================================================

The savings come from the changes listed below, measured one after another in
the same synthesis.

.. table::

   ============================================================ ===============
   Change                                                       Cells saved
   ============================================================ ===============
   Merge lanes of link_egress selecting among the eight half    826
   heads under a one-hot select
   Window refill of the order FIFO through a one-hot row        488
   pointer
   Response record FIFO read through a decoded head pointer     207
   Response record rows behind clock gates                      735
   Error bit arrays of staging read through a decoded pointer   397
   Holding registers of staging behind clock gates              561
   ============================================================ ===============

A rotate of the four merge lanes into the line chunks, in place of the
per-chunk AND-OR, was tried and dropped. The zero fill then needs its own AND
on every chunk, and the unit did not shrink.

With the request side chapter, section 7, the top's own logic comes to about
53,200 cells, down from 62,800.
