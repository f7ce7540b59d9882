.. ===========================================================================
.. verification.rst : top-level testbench, reference model and runs
.. ===========================================================================

==========================
Nakhodka-GSU verification
==========================

1 Testbench
===========

The top-level testbench ``gsu_tb`` places ``gsu_top`` once, as ``dut``, with
its default parameters. It drives ``clk_core`` itself and runs its link and
vault models on the clocks that the unit forwards (``clk_link_out`` and
``clk_vault0_out`` to ``clk_vault3_out``). ``scan_en`` is held at 0,
``scan_in`` carries random values and ``scan_clk`` runs at 100 MHz, all of
which the unit must ignore while ``scan_mode`` is low. ``scan_mode`` is high
only in the scan rounds of section 6. Every run reads its request stream
and expected lines from vector files, which the Python reference model writes,
so the expected data comes from the model and never from the RTL.

The modules of the testbench are listed below.

.. table::

   ==================== ======== =====================================================
   Module               File     Function
   ==================== ======== =====================================================
   ``gsu_tb``           tb/      Clocks, resets, reset markers, watchdog, end of run
   ``gsu_tb_link``      tb/      Link controller model, request driver, line checker
   ``gsu_tb_vault``     tb/      Vault controller model, four instances, memory
   ``gsu_tb_dsw``       tb/      Die-switch bus stimulus and two-cycle check
   ``gsu_channel_tb``   tb/      Partition alone, subrequest driver, return checker
   ==================== ======== =====================================================

Every model works on the falling edge of ``clk_core``. A rising edge of a
forwarded clock is caught as an event and handled at the next falling edge.
The unit's outputs are sampled a quarter period before each rising edge, and
the testbench's own outputs change on the falling edge. The testbench
therefore never races the unit's clock tree, in RTL or in a netlist without
delays. Reset inputs change a quarter period after a rising edge of
``clk_core``, away from both points. The clock period is taken from the
``+period_ns`` argument (1.0 ns by default).

No output is judged until the power-on reset has acted. The resets are
held for 40 ``clk_core`` cycles. The two scan rounds of section 6 follow, and
the models start 48 cycles after the second one ends.

The SRAMs are simulated with the behavioural models in ``tb/models``. The
regfile model returns unknown data for a read of the word written at the same
edge, which holds only while its write and read clocks are one clock. At every
falling edge of ``rclk`` it therefore compares the times of the last rising
edges of ``wclk`` and ``rclk``, and raises an error if they differ. This check
watches the pins of the macro inside the unit, not its ports. It holds the
regfiles to the rising-edge write of Nakhodka-GSU top, request side, section
2.6.

2 Reference model
=================

``model/gsu_model.py`` executes packets in arrival order, exactly as the
interface specification describes them at the ports. It holds the
configuration (vault shift, bank shift, busy time, with their clamps), the
address mapping of section 5 of the interface specification and a sparse vault
memory in 4-byte halves. A gather returns its lines, and a scatter writes its
elements in element order and returns its status line.

A scatter that a reset may cut is written with its previous contents kept as
an alternative, together with the scatter's packet number. A later read of that
half accepts either value. The model
refuses a second cut write to one half and an index word that may have been
cut, because neither has a single outcome that the testbench could check.

``model/gen_cases.py`` builds every run from the model and writes three files
into ``tests/cases``. The first line of each names the script. The make target
``bench-cases-check`` regenerates them and compares them with the committed
copies.

.. table::

   ================= ======== ==================================================
   File              Record   Content
   ================= ======== ==================================================
   ``NAME.req.hex``  544 bit  Request beats with packet number, first and last
                              flags, figure window and watched flag, and control
                              markers
   ``NAME.rsp.hex``  1184 bit Expected line, alternative line, vault of every
                              element and of its index word, figure window,
                              packet number of the cut scatter that the
                              alternatives come from
   ``NAME.mem.hex``  128 bit  Words preloaded into the vault models
   ================= ======== ==================================================

The request stream carries markers between packets. A setup marker sets the
link gap and stall rates and the run's time limit. A barrier holds the driver
until every line of the packets sent so far has arrived. A reset marker hands a
reset to ``gsu_tb``, with its trigger and phase, and a resume marker is where
the driver continues after a core or link reset. A hold marker keeps the beats
after it back until the reset has been asserted and a given number of
``clk_link`` edges have passed since ``rst_link_n`` fell.

A watch marker names a window of vault addresses, in which the vault models
count the read slots that they execute. A tally marker waits like a barrier,
and then requires that count to equal the elements of the watched gathers
whose headers were taken since the watch marker. A gather is watched when its
header carries the watched flag, and only watched gathers may read in the
window. The count shows that a gather whose response lines a link reset
discards still makes its reads (interface specification, section 9.2).

3 Vault controller model
========================

Each ``gsu_tb_vault`` takes every command beat at a rising edge of its vault
clock and executes the slots in slot order. A read beat is driven in the third
``clk_vault`` cycle after the command beat, in command order, with the
command's 24 tag bits. Read slots carry their data, and write and empty slots
carry zero. The upper half of a 4-byte read lane carries the inverted element,
which the unit must ignore. While ``vault_rd_valid`` is low, ``vault_rd_data``
and ``vault_rd_tag`` carry new random values at every ``clk_vault`` edge.

The model follows the controller duty of the interface specification, section
9.3. It executes the command beats of the first three ``clk_vault`` edges after
``rst_vaultN_n`` falls, and each of them counts as sent. On the third edge the
model is reset, which drops every read beat still pending and its bank
history, so no read beat from before the reset arrives after it. A core reset
alone does not reset the controller. The model executes the command beats of
the first four ``clk_vault`` edges after ``rst_core_n`` falls, and read beats
still pending come out on the following edges, also after the clock restarts,
when the unit must ignore them.

The protocol checks of the vault model are listed below.

.. table::

   ====================================== =============================================
   Check                                  Rule
   ====================================== =============================================
   Empty slot                             Lane data and strobes are zero
   Write strobes                          ``0x0F`` for 4 bytes, ``0xFF`` for 8 bytes
   Alignment                              Address aligned to the slot's size
   Bank spacing                           Two commands to one bank are at least
                                          ``ceil(busy / 4)`` beats apart, and never in
                                          one beat
   Vault reset                            No command beat after the third ``clk_vault``
                                          edge that follows the fall of
                                          ``rst_vaultN_n``, while the input is low
   Core reset                             No command beat after the fourth ``clk_vault``
                                          edge that follows the fall of ``rst_core_n``,
                                          while the input is low, and none in the first
                                          three vault clock edges after the clock
                                          restarts
   ====================================== =============================================

The bank rule follows the configuration beats that the link model sees on the
request bus. Between such a beat and the next moment at which every earlier
packet has completed, the smaller busy time of the two applies, and spacing is
not checked when the bank shift changes. A core reset returns the rule to its
reset values. Commands are counted per vault, and a run fails if a vault never
received one, so every copy of the partition is exercised in every run.

4 Memory contents
=================

The vault memory is a sparse array of 8-byte words indexed by vault number
``v`` and vault address ``a``. A word that was never written or preloaded
holds the value below, where ``k = v * 2^29 + floor(a / 8)`` and all
arithmetic is modulo 2^64. ::

   x = (k + 1) * 0x9E3779B97F4A7C15
   x = x XOR (x >> 29)
   word = x OR 0x0000000100000001

Bits 0 and 32 are always set, so no 4-byte half of memory is ever zero.
Scatter data made by the generator has the same two bits set. A failed gather
element, which reads as zero, can therefore never be mistaken for data.
Index vectors are written either through the unit, by a scatter ahead of the
indexed descriptor, or by preload when they are large.

5 Link model and line checks
============================

The request driver offers the beats of the stream in order and holds valid and
data until each is taken. While no beat is offered, ``link_req_data`` and
``link_req_last`` carry random values from a generator of their own, so a beat
captured without ``link_req_valid`` shows as wrong data and the gap and stall
sequence of a run does not change. Random gaps on ``link_req_valid`` and random stalls on
``link_rsp_ready`` come from a generator seeded by ``+seed`` (1 by default), at
the rates that the run's setup markers give. A stall can be held for a
given number of ``clk_link`` cycles, which backs the return ports of every
partition up to their limit. The checker compares each line
with the next expected record in the order listed below.

1. A scatter status line must equal the record, with ``link_rsp_last`` set.
2. Every gather element must equal the expected value, or the alternative
   value where a cut scatter wrote it, and bytes beyond the last element must
   be zero. The alternative is refused when that scatter's status line arrived
   without ``link_rsp_error``, because every element of it must then have
   been written. The generator refuses a line whose alternatives come from two
   scatters.
3. An element may read zero only when a reset of its vault, or of the vault of
   its index word, was asserted after its descriptor's header was taken and
   before the line arrived.
4. ``link_rsp_error`` must be high exactly when the line holds a zero element.
   On a status line it is accepted only under the condition of rule 3.
5. ``link_rsp_last`` must match the record.

A request beat taken or a line sent at one of the first four ``clk_link`` edges
after ``rst_core_n`` falls, or at one of the first three after ``rst_link_n``
falls, belongs to the time before the reset. The driver keeps offering the
beats of the cut section through this window, and a line sent in it is checked
as usual. Where both inputs are low, the window closes at the earlier limit.
When the window closes, or when the inputs rise if the clock stopped first,
the driver drops the partly sent packet and offers the first beat after the
resume marker. The checker then discards every expected line of the packets
before that marker, and the next line must belong to the first packet after
it. A request taken or a line sent at a later edge while a reset input is low
fails the run, and so does one at the first three ``clk_link`` edges after the
clock restarts from a core reset. The beat after the resume marker stays
offered, so a beat is offered in the first cycle after the reset ends.

``gsu_tb_dsw`` drives a new random value onto ``dsw_in`` every cycle and
checks from the third cycle on that ``dsw_out`` equals the value driven two
rising edges earlier. It runs through every reset of every run, and starts
again after each scan round, which disturbs the bus (interface specification,
section 10).

A run passes when every record has been matched, every reset marker has been
served and the last line printed is ``BENCH PASS``. That line is printed an
eighth of a period after a ``clk_core`` rising edge, where no other process of
the testbench or the unit runs, so only the simulator's own report follows it.
A watchdog fails the run when no beat or line moves for 20,000 ``clk_core``
cycles, and when the run passes the time limit of its setup marker.

6 Resets
========

Resets are applied at the minimum lengths of the interface specification,
section 9.1, counted in ``clk_core`` cycles. These lengths are listed below.

.. table::

   ================= ========== ========================================
   Reset             Cycles     Basis
   ================= ========== ========================================
   ``rst_core_n``    16         16 clk_core cycles
   ``rst_link_n``    16         8 clk_link cycles
   ``rst_vaultN_n``  32 to 56   8 clk_vault cycles, longer where traffic
                                must queue behind the reset
   ================= ========== ========================================

A reset marker fires after a delay in cycles, after a given number of response
lines of its section, after a given number of request beats, or when a vault
takes a read in a given address range, and can then wait a further number of
cycles. It can also be aligned to the divided clocks. The reset inputs then
change a quarter period after the first, second, third or fourth ``clk_core``
rising edge that follows a rising edge of ``clk_vault0``. Every vault clock has the phase of ``clk_vault0``, and the four
offsets fall in both ``clk_core`` cycles of a ``clk_link`` cycle. The minimum
lengths are whole ``clk_vault`` cycles, so a reset released while the divided
clocks run is released at the offset of its assertion.

The reset_all run covers the minimum lengths at every offset in the rounds
listed below. Each round fires after a random delay of 30 to 199 cycles into a
random mix of gathers and scatters under a random interleave and busy time.

.. table::

   ========= =============================== ==================================================
   Rounds    Resets asserted together        Offsets covered
   ========= =============================== ==================================================
   1 to 4    ``rst_core_n``, ``rst_link_n``  Assertion of every reset at offsets 1 to 4. The
             and the four ``rst_vaultN_n``   core reset stops the divided clocks, which restart
                                             in their fixed phase, so the releases of the link
                                             and vault resets fall at one offset
   5 to 8    ``rst_link_n`` and the four     Assertion and release of every reset at offsets
             ``rst_vaultN_n``                1 to 4, with the divided clocks running
   ========= =============================== ==================================================

After every release of ``rst_core_n``, at power-on and at each later core
reset, and after every scan exit, the testbench times every rising edge of
``clk_link_out`` and of ``clk_vault0_out`` to ``clk_vault3_out`` against
``clk_core``. Edge 0 is the ``clk_core`` rising edge at which ``rst_core_n`` is
first sampled high, or ``scan_mode`` first sampled low. The edge numbers of
the interface specification, section 3, which every run requires, are listed
below. Any other number fails the run. Edges while ``rst_core_n`` or
``scan_mode`` is asserted are not checked.

.. table::

   ============================== ============== ===================================
   Clock                          First edge     Later edges
   ============================== ============== ===================================
   ``clk_link_out``               6              8, 10, 12 and every second edge on
   ``clk_vault0_out`` to ``3``    6              10, 14, 18 and every fourth edge on
   ============================== ============== ===================================

In a simulation without delays a divided clock rises in the same time step as
the ``clk_core`` edge that makes it. Its edge is therefore numbered from the
time since edge 0 and not from the order of events in that step.

The runs of single resets are aligned as well. In reset_vault, vault N is reset
first at offset N + 1. In reset_link the first two resets fall at offsets 1
and 2, the eight resets of the window part at each offset twice, and the
last one at offset 1. The core reset alone is not aligned, because its
assertion offsets are covered by rounds 1 to 4 and its release restarts the
clocks in a fixed phase.

Every run makes two scan rounds from the idle unit after the power-on reset,
before any traffic. The rules of the interface specification, section 3, are
kept. ``scan_clk`` is stopped low while ``scan_mode`` changes, and
``clk_core`` is stopped low before ``scan_mode`` falls and is started again
two periods later. The two rounds are listed below.

.. table::

   ======= ================ ================ ==========================
   Round   ``clk_core`` at  ``scan_clk``     ``scan_en``
           the entry        pulses
   ======= ================ ================ ==========================
   1       Stopped low      23               0
   2       Running, high    14               0
   ======= ================ ================ ==========================

After each exit every divided clock must rise on exactly the edges of the
phase table up to edge 40, and until the models start the idle unit must
send no response line, no command beat and no lane data or strobes. Every run
then passes with no core reset after the exit.

7 Runs
======

Every run is one entry ``+test=NAME`` with ``+period_ns=1`` appended, started
from the project root. ``make test`` builds the testbench with Verilator and
runs all twelve runs, then the three runs of the partition testbench (section
8) and the power-up bench. ``make test-quick`` runs workload, strided and
reset_vault. The runs are listed below.

.. table::

   ============== =====================================================================
   Run            Content
   ============== =====================================================================
   workload       Strided gathers of 8192 8-byte elements at 8-byte interleave, then
                  scatters of the same shape and a read-back, with no gaps or stalls
   strided        Counts 1 to 9 back to back in both sizes and directions, negative,
                  zero, odd and large strides, repeated writes to one address, wrap at
                  2^34, reserved opcodes and count 0, a random mix, and a gather of two
                  8-byte elements whose second is the last one in vault 1
   indexed        Indexed gathers and scatters with 4- and 8-byte indices, large
                  indices that wrap, index words returned by four vaults at once,
                  element 0 in vault 0 with every later element in vault 1, index
                  words of vaults 0 and 2 held back by busy banks at 8- and 16-byte
                  interleave, and index words reused by descriptors back to back
   config         Configuration beats between queued descriptors, including an
                  indexed gather followed by a new interleave, scatters and gathers
                  under different interleaves, clamped values
   interleave64   Gathers at 64-byte interleave with a data check and a rate figure,
                  then a rate figure at 16-byte interleave
   busy           Busy times 1 to 8, 13 and 63 with bank shifts 3 and 7, on one bank,
                  two banks and unit stride, then 64 gathered elements and a scatter
                  of 40 on one bank of vault 0 at busy time 63, around a unit-stride
                  gather of 2048 elements, under response stalls of 400 clk_link
                  cycles, and a unit-stride gather, scatter and read-back at busy
                  time 16 with both rates held to 32 GB/s
   hotbank        Indexed gather of 65535 4-byte elements, all in bank 0 of their
                  vaults, with half the response cycles stalled
   reset_core     Core reset in mid-traffic, and again while a scatter is being
                  received, then 13 resets of idle vaults, so that each of the 52
                  return slots is at the head of its buffer once
   reset_link     Link reset while a gather response is half sent, and again in the
                  middle of a scatter packet, in both clk_core cycles of clk_link.
                  Then, at each offset against clk_vault0, a configuration beat
                  taken at the second clk_link edge after rst_link_n falls, which
                  must apply to the gather after the reset, and a one-line scatter
                  taken whole in the window, whose line must not reach the scatter
                  after the reset. Last, a reset while a held response bus keeps
                  the descriptor queue full and the last three packets taken (two
                  gathers and a configuration beat) wait in link_ingress. Every
                  gather taken must make its reads, counted by a tally, and the
                  configuration must apply after the reset
   reset_vault    Each vault reset alone in mid-traffic with traffic queued behind it,
                  at four offsets, then each while index fetches are outstanding in
                  that vault, then each again while index words of every vault are
                  returning, with the index vector at each of four word alignments,
                  and resets of vaults 2 and 3 while the index buffer is full. In
                  these two parts every element lies in a vault other than the one
                  under reset. Then a scatter and a gather of one address queued
                  behind a vault reset at 21 queue layouts, which must issue in
                  order, and 64 resets of vault 1 under one-element gathers, which
                  fail an element in the older half of every word of its gather FIFO
   reset_all      All resets together at their minimum lengths from a random state,
                  at each of four clk_core offsets against clk_vault0, then the link
                  and vault resets together at the same offsets (section 6)
   ordering       Same-address scatter then gather and gather then scatter, repeated
                  indices in one descriptor, a new interleave right behind a strided
                  and an indexed gather, indexed gathers of 1 to 9 elements in
                  different vaults, index words from every partition at 16-byte
                  interleave, stalls of 150 clk_link cycles under a continuous
                  stream, a request bus held back by a full descriptor queue and a
                  full scatter buffer while it has gaps, many elements on one bank
   ============== =====================================================================

The findings of the design review and the counterexamples of the ordering
models that a top-level run can show are covered as listed below. Checks on
internal depths (the index write queue, the index loop of seven cycles) are
not made, because the testbench reaches inside the unit only through the SRAM
models (section 1). A fault there shows as wrong data, a hang or a lost rate.

.. table::

   ================================================== ==========================
   Case                                               Run
   ================================================== ==========================
   Rate at 8-byte interleave (R1, R2)                 workload
   Rate and data at 64-byte interleave (R1)           interleave64
   Rate at 16-byte interleave (R1)                    interleave64
   Lone element in a holding register (R3, C5)        strided, ordering
   Configuration behind queued descriptors (R4, C4)   config, ordering
   Four index returns in one cycle (R5, C7)           indexed, ordering
   Hot bank with link stalls (R8, C6)                 hotbank
   Resets alone and together (R6, R9)                 reset_core, reset_link,
                                                      reset_vault, reset_all
   Die-switch bus through a core reset (R10)          every run
   Divider phase after every core reset (R6, R7)      every run
   Divider phase after a scan exit (R7, R14)          every run
   ``scan_clk`` running while ``scan_mode`` is low    every run
   Bank spacing for every busy time up to 8 (C1, C2)  busy
   Credit held while returns are stalled (C3)         ordering, busy
   Index write queues under bunched returns (R5)      indexed
   ================================================== ==========================

The lone elements of C5 are reached by the gathers of 1 to 9 elements in
strided and by the indexed gathers whose elements each fall in another vault
in ordering. C3 concerns ``req_credit``, which stands for one queue entry and
return slot (the interface specification, section 11). The stalls of 150
``clk_link`` cycles in ordering hold the return ports of every partition while
the descriptor stream continues, so a credit returned early would overflow a
return buffer and lose or reorder data. In busy, 64 elements on one bank at a
busy time of 63 fill the queue of partition 0 with entries that cannot issue,
so every credit of that partition is in use while the other vaults run. A
subrequest sent without a credit would overflow the queue itself.

In the first part of reset_vault, the vault reset lands among scatters of 150
elements, so write beats that are built but not yet sent when the vault goes
down fail, and their scatters end with ``link_rsp_error``. The gathers after
the barrier read every element back, and rule 2 of section 5 ties each old
value that they read to the error flag of the scatter that left it.

In the third and fourth parts of reset_vault, every element of the indexed
gathers lies in a vault other than the one under reset. An element may
therefore read zero only when its index word came from that vault, and a
failure marked on any other index word fails the run. The index vector is
placed at each of the four word alignments against the vaults, and the reset
is triggered at a different point of the vector in each round, so the failed
words fall into every index slot position and return port.

The last part of reset_vault passes a failed element through the older half of
every word of the gather FIFO of vault 1. That FIFO joins two elements into a
word and keeps an error bit for each of them in an array of 128 by 2 bits
(Nakhodka-GSU top response path, section 3.1). Every gather of this part has
one element in vault 1, so its response line holds that element alone and
only its error bit can raise ``link_rsp_error``. Each round starts with a
gather of four elements on one bank of vault 0 at a busy time of 32, which
holds back the responses, so the vault 1 elements behind it are written to the
FIFO instead of passing straight to the read-ahead. Vault 1 is reset 64 cycles
after the round starts, and the four or five elements then in flight fail.
Each round writes four words to the FIFO, and the older elements of two of
them fail. Between the two halves of 32 rounds, a round with no reset writes
two words, so the second half fails the other two words of every four. The
response stream has no gaps or stalls in this part, so that the rounds repeat
exactly.

The hotbank run spreads its elements over bank 0 of all four vaults and sets
the busy time to 3 (one vault beat). With every element in one bank, or at
the default busy time, its 65535 elements take up to eight times as long,
which alone would pass the time budget of all runs together.

8 Partition testbench
=====================

The top masks the data of a write completion and of a failed element with
``rsp_write`` and ``rsp_error`` of each partition, so a wrong flag there
changes nothing at the unit's ports. ``gsu_channel_tb`` therefore places
``gsu_channel`` alone, as ``dut``, and checks its return port against the
rules of gsu_channel vault-channel partition, section 7.1. ``clk_vault_out``
is looped straight back into ``clk_vault``, and one ``gsu_tb_vault`` without
preload serves the vault ports with the protocol checks of section 3, at a
bank spacing of ``ceil(busy / 4)`` beats. ``div_clear`` falls three cycles
before ``core_rst``, as the top drives them, and ``vault_rst_n`` rises as
``core_rst`` falls. The models start 48 cycles later.

The driver holds ``QUEUE_DEPTH`` credits after reset and sends a subrequest
only against a credit, in 85% of the cycles in which it holds one. While
``req_valid`` is low every other request field carries random values. Each
subrequest has a random tag and an address in the first 256 words of the
vault, so one address is often reached again while earlier accesses to it are
queued. The mix is listed below.

.. table::

   ========================= ======= ========================================
   Subrequest                Share   Size
   ========================= ======= ========================================
   Read                      30%     8 bytes
   Read                      20%     4 or 8 bytes
   Index fetch               15%     8 bytes
   Write                     25%     4 or 8 bytes, random data above bit 31
                                     of a 4-byte write
   ``req_error``             10%     Read or write, 4 or 8 bytes
   ========================= ======= ========================================

``rsp_ready`` is low in 20% of the cycles, and in 0.4% of the cycles a stall
of 40 to 200 cycles begins, which fills the return buffer until no credit is
left. The checker takes the returns in the order in which the subrequests were
sent, and compares each one as listed below.

1. ``rsp_tag``, ``rsp_write`` and ``rsp_index`` must equal the subrequest's.
2. A subrequest with ``req_error`` must return ``rsp_error``.
3. Any other subrequest may return ``rsp_error`` only when a vault reset was
   asserted after it was sent, or while it was sent.
4. A write and a failed element return zero data. A 4-byte read returns its
   element in bits 31:0 with zero above, and an 8-byte read returns the word.

Expected read data comes from the memory formula of section 4 and the writes
sent before the read, in the order sent. Two accesses to one address share a
bank and issue oldest first, so the vault sees them in that order. At the end
of a run every credit must have come back, ``req_empty`` must be high and the
vault must have taken reads and writes. No credit may be returned beyond
``QUEUE_DEPTH``, and a watchdog fails the run when no return is taken for
20,000 cycles.

The runs are listed below. Each is named by ``+test=NAME``. ``make
test-channel`` runs them alone. The sign-off configuration of the partition
lists this testbench as an extra bench, which counts for its coverage and
mutant checks but not at a release.

.. table::

   ============== ==================================================================
   Run            Content
   ============== ==================================================================
   traffic        3,000 subrequests at bank shift 3 and busy time 8, the values
                  after a core reset
   vault_reset    3,000 subrequests at bank shift 4 and busy time 13, with eight
                  vault resets of 32 cycles, 100 to 400 cycles apart. Writes go to
                  words 8,192 and up, which are never read, because a write cut by
                  a reset has no single outcome
   divider        64 divider stops with no traffic, driven as the top drives
                  ``core_rst`` and ``div_clear``, in random phases of ``clk_vault``
                  and 2, 6, 10 and 14 cycles after a release. Each restart must
                  come on the fourth ``clk_core`` edge after ``div_clear`` falls
   ============== ==================================================================

In every run each high and low phase of ``clk_vault`` must last at least two
``clk_core`` cycles. In the top testbench the same holds for every
``clk_vaultN_out``, and ``clk_link_out`` must be high for half a cycle and low
for at least one and a half.

The power-up bench (``tb/gsu_powerup_tb.sv``) starts the clock-control
registers with every divider cleared and the link and vault port registers
offering transfers, then holds ``rst_core_n`` low for 20 cycles with
``link_req_valid`` and ``link_rsp_ready`` high. Every forwarded clock edge
after the window of the interface specification, section 9.1, and each of the
three edges after the release, must find both link ports low and every command
beat empty. The bench sets registers inside the unit, so the sign-off does not
run it.

9 Figures
=========

Figures are measured over a window of lines inside one descriptor, so the
start of the stream and the boundary between descriptors are left out. The
gather rate counts response lines and the scatter rate counts request data
lines. With n lines in the window, first taken at cycle t0 and last at t1,
the rate is ``64 * (n - 1) / ((t1 - t0) * period)`` bytes per ns, which is
GB/s. The window of the workload run is lines 64 to 959 of a descriptor of
1024 lines. The workload run fails when either figure is below 32 GB/s.
The interleave64 run ends with a gather of 2,048 elements at a 16-byte
interleave, whose window is lines 32 to 223; it fails when that figure is
below 32 GB/s, since at a 16-byte interleave two consecutive lane groups
still give each vault one element a cycle.

The printed figures are listed below.

.. table::

   ================= =========== ============ ==============================
   Figure            Run         Requirement  Interleave
   ================= =========== ============ ==============================
   ``gather_gbps``   workload    32           8 bytes
   ``scatter_gbps``  workload    32           8 bytes
   ``gather64_gbps`` interleave  none         64 bytes, stated from this run
   ``gather16_gbps`` interleave  32           16 bytes
   ================= =========== ============ ==============================

10 Decisions where the specification is silent
===============================================

The testbench takes the positions listed below where the interface
specification leaves a point open.

.. table::

   ==================================== =====================================================
   Point                                Position of the testbench
   ==================================== =====================================================
   Edges of a reset window              Rising edges of the port's clock after the input
                                        falls, counted while the input stays low. With
                                        several inputs low, a transfer must lie inside the
                                        window of each
   Window cut short by a stopped clock  A core reset stops ``clk_link`` and ``clk_vaultN``.
                                        Edges that do not come before the release are not
                                        owed, and the first three edges after the restart
                                        must carry no transfer
   Line sent inside the window          Checked as a line of the stream before the reset
   Request beat inside the window       The driver keeps offering the cut section, and a
                                        beat taken belongs to the packets before the reset
   Read beats at a vault reset          The controller model drives pending read beats up
                                        to the third edge of the window and drops the rest
   Read beats at a core reset           The controller model is not reset and drives its
                                        pending read beats as its clock runs, also after
                                        the restart
   Error flag of a cut scatter          Accepted whenever a reset of a vault of the scatter
                                        overlaps it, because the ports do not show which
                                        issued writes were left unsent. Without it, the
                                        read-back of every element must return the
                                        scatter's data
   Bank spacing across a configuration  The smaller of the old and new busy times applies
                                        until every earlier descriptor has completed
   Bank timers across a reset           Forgotten by the controller model once the window
                                        of the core or vault reset has closed
   Scan clock in the functional mode    Runs at 100 MHz in every run. The unit must ignore
                                        it, because ``scan_mode`` selects the root clock
   Pulses of a scan round               At least five, because the clock chapter clears
                                        the dividers from the fifth ``scan_clk`` edge after
                                        ``scan_mode`` rises
   Shift enable in a scan round         Held low, so no register takes chain data and a
                                        netlist leaves the round in the state of the RTL
   State after a scan exit              The unit was idle at the entry, so the traffic
                                        that follows must pass with no core reset. The
                                        link and vault domains are not judged in their
                                        first edges after the exit, because the
                                        specification gives them no outcome there
   Inputs while not valid               Random, on the link request bus, the read beat
                                        and the scan chain inputs
   Upper half of a 4-byte read lane     Driven with the inverted element
   Rate of a stream of descriptors      Stated per descriptor, so the window excludes the
                                        boundary between descriptors
   Unit of the figures                  GB/s, 10^9 bytes per second
   ==================================== =====================================================

11 Results
==========

The runs were made on the RTL with Verilator 5.046 at ``+period_ns=1`` and
``+seed=1``. Their results are listed below. Run times are wall-clock seconds
on one thread of a shared machine, 14.0 s for all twelve runs, which leaves a
margin of more than two and a half times under the 40 s that the sign-off
allows.

.. table::

   ============== ======= ======= ============== ===========================================
   Run            Time s  Result  Simulated us   Note
   ============== ======= ======= ============== ===========================================
   workload       0.86    pass    13
   strided        0.24    pass    3
   indexed        0.84    pass    14
   config         0.44    pass    7
   interleave64   0.26    pass    3
   busy           2.44    pass    39
   hotbank        4.18    pass    78             A third of the total time
   reset_core     0.17    pass    3
   reset_link     0.37    pass    4
   reset_vault    2.52    pass    47             546 failed elements, 6 failed scatters
   reset_all      0.22    pass    3
   ordering       1.45    pass    28
   ============== ======= ======= ============== ===========================================

The time limit of each setup marker is at least 20 us and at least two and a
half times the simulated time of its run. All limits together come to 705 us,
about 49 s of simulation, so a unit that slows down in every run can pass the
40 s budget before its limits end it. A unit that stops ends on the watchdog
after 20,000 cycles, about 1.5 s.

The three runs of the partition testbench and the power-up bench passed in
less than 0.1 s each. Traffic simulates 5 us, and vault_reset simulates 6 us,
in which the resets failed 66 elements.

The sign-off bench check (``signoff run signoff/gsu_top.toml --only bench``)
builds the same testbench with random initial values. It accepted all twelve
runs on the RTL of the committed checkout.

The measured figures are listed below.

.. table::

   ================= ========= ==========
   Figure            Measured  Required
   ================= ========= ==========
   ``gather_gbps``   32.00     32
   ``scatter_gbps``  32.00     32
   ``gather64_gbps`` 14.23     none
   ``gather16_gbps`` 32.00     32
   ================= ========= ==========

The 16-byte rate check was seen to fail. In a scratch copy of the steer
crossbar with two group registers, each taking a new group only when empty at
the start of the cycle, ``gather16_gbps`` read 21.30 GB/s (two groups every
three cycles) and the interleave64 run failed; ``gather64_gbps`` fell from
14.23 to 12.81 GB/s in that copy. The committed crossbar has a third group
register for this reason (Nakhodka-GSU top, request side, section 2.7
Steering).

The reset checks were seen to fail. On an earlier state of the RTL,
reset_vault and reset_all stopped on a command beat at the fourth
``clk_vault`` edge after ``rst_vaultN_n`` fell, and reset_link and reset_all
stopped on the watchdog because no line followed a link reset. In scratch
copies of the testbench with a window of zero edges, reset_core, reset_link
and reset_all fail on a request beat taken at the first or second ``clk_link``
edge and on a command beat at the first ``clk_vault`` edge after the reset
input fell. With the exit rule lengthened to 60 edges, they fail on a command
beat or a request beat taken at the sixth or seventh edge after the clocks
restart.

The window and queue parts of reset_link were seen to fail on an earlier RTL
whose link_ingress emptied its beat FIFO in a link reset. The gather after the
reset read the word of vault shift 3 at every offset, and with the window part
left out the tally counted 163 of 170 reads. A scratch copy of the current RTL
that passes stale data lines on to staging fails the run at the read-back of
the scatter sent after the reset.

The divider phase check was seen to fail. With the first edge expected at 0,
every run stops at the first edge of ``clk_link_out`` after the power-on
reset, and the sign-off mutant that changes the clear value of the
``clk_link`` divider stops reset_link at that edge.

The mutant check of the sign-off (``signoff run signoff/gsu_top.toml --only
bench,mutants``) was run on the RTL of the committed checkout with this
testbench. Its results are listed below.

.. table::

   ============== ========= ======= ========== ==========
   Draw           Caught    Bar     Set aside  Equivalent
   ============== ========= ======= ========== ==========
   All modules    30 of 30  26      1          0
   Control logic  20 of 20  14      0          1
   ============== ========= ======= ========== ==========

The last survivor of this draw inverted the write clock of index regfile 0.
It changes no data at the ports in any run. Both ports of the regfile share
one clock, so the write lands half a cycle early with the same values, and the
model returns unknown data for a read of the word being written in either
case. The clock check of the regfile model (section 1) was written for it. In
a scratch copy of the RTL with ``wclk`` inverted in the regfile wrapper,
strided and indexed stopped at 1 ns on ``wclk rose at 0.000 and rclk at
0.500`` in ``g_bank[0]``, and all twelve runs passed on the unmodified RTL
with the check in place. The sign-off caught the mutant on reset_link with
the same error.

With the root scan clock mux and the scan rounds (commit c2c7299 and the RTL
before it), the sign-off's draw caught 29 of 30 mutants of all modules and
20 of 20 of the control logic, with lines at 99.85% and branches at 99.79%.
The one survivor is listed as a miss. It holds ``noscan_phase_clear`` at 0
in the condition that sets the partition's vault hold, so after an exit from
scan mode the vault domain is no longer held in reset until its first edge.
From an idle unit the vault domain is in its reset state already, and no run
sees a difference at the ports. A run that shows it needs traffic in flight
at the entry to scan mode or chain contents in the vault registers, and the
specification defines no outcome for either. Three probes with scan_en high
and random register values, read beats in the first vault cycles after the
exit and scan rounds between transfers passed on the RTL and on the mutant
alike.

Until the last part of reset_vault was added, the same draw also left a mutant
of the staging unit that never reads the error bit of the older element of one
word of the vault 1 gather FIFO (the AND-OR read of Nakhodka-GSU top response
path, section 3.1). No run had a response line whose only failed element was
the older one of such a word. That part was written for it. In a scratch copy
of the RTL with the mutation applied to one word of vault 1 at a time,
reset_vault failed for each of the 128 words on a line that holds a failed
element without ``link_rsp_error``, and the run without the new part passed
for every word. The sign-off then caught the mutant on reset_vault.

Earlier draws also left the two survivors listed below, with the reason why
neither changes data at the ports.

.. table::

   ================================== ==========================================================
   Mutant                             Reason
   ================================== ==========================================================
   Credit count bit 0 inverted in     The unit stalls at one credit and so never reaches zero.
   the send condition of steer_xbar   Only 23 of the 24 queue entries of a partition are used,
                                      which costs time but never data, and no run depends on
                                      the 24th entry for its rate
   Beat capture of link_ingress       The beat register is overwritten while link_req_valid is
   without link_req_valid             low, with random data in every gap of every run, and no
                                      run shows the difference at the ports
   ================================== ==========================================================

The partition's draw (``signoff run signoff/gsu_channel.toml --only
bench,mutants``) caught 24 of 30 before the busy, reset_core and reset_vault
runs were extended as listed above, and 28 of 30 after, with 18 of 20 in the
control draw. Each new part was also run against the surviving mutant it was
written for, and failed there. The draw was run again with the partition testbench of section
8 in the configuration. Its results are listed below.

.. table::

   ============== ========= ======= ===================
   Draw           Caught    Bar     By the top alone
   ============== ========= ======= ===================
   All modules    29 of 30  26      28 of 30
   Control logic  18 of 20  14      17 of 20
   ============== ========= ======= ===================

The last column counts the mutants that a run of the top testbench caught,
which is what binds at a release. The one control mutant that it leaves out
was caught by vault_reset of the partition testbench first in this draw, and
by reset_vault of the top testbench in earlier draws.

The partition testbench was written for the survivor that clears the write
flag of a retired response (``rsp_write``). The top reads that flag only to
zero the data of a write completion, and the partition already returns zero
data for writes. In a scratch copy of the RTL with the flag loaded as 0,
traffic failed on its third return (``tag ff write 0``, expected write 1) and
vault_reset on its first, and both runs pass on the unmodified RTL. The
sign-off caught the mutant on traffic. A scratch copy that returns the upper
half of a 4-byte read failed both runs on rule 4 of section 8, and one that
fails every element at allocation failed both on rule 3.

The other survivor drops the term that ORs the write flags of two lanes of one
command beat that carry the same return slot. It is equivalent for every input
that keeps to the credit rule. The four lanes of a beat are loaded in four
different ``clk_core`` cycles, each with its own issued entry, and an entry
issues once. A credit is returned only while a return slot is spare, so no two
entries in flight hold the same slot, and with one matching lane the mutant
gives the same flag. The partition testbench also passed both runs with it
applied in a scratch copy.

The two survivors of the control draw also lie in the return buffer. One
drops the failure of the elements of a beat that is not sent, and the other
marks a read lane as pending outside the cycle in which its beat is decided.
The partition testbench passed both runs with the first applied in a scratch
copy. The second was not examined further, and it lies within the bar.

The first survivor, in the form that fails a beat that is not sent only when
one return slot has both a read and a write lane in it, also passed every run
of the top testbench while a cut scatter's error flag was accepted without
looking at its data. No slot ever has both, so an unsent write is then
completed without failure and without being written, and only the read-back
shows it. The check of rule 2 in section 5 was written for it. In a scratch
copy of the RTL with that change, reset_vault failed at 1953.50 ns (packet
23 element 1 reads e3ce07edd21fff51, not written by scatter 16, whose status
line has no link_rsp_error) while the other eleven runs passed, and all
twelve runs passed on the unmodified RTL with the check in place.

Coverage of lines and branches (at least 90 %) is judged by the sign-off's
coverage check, which CI runs on every landing, and it passes (3 of 3 items,
72 s). The sign-off's netlist runs of this testbench (gatesim) have not
passed: the partition's run (r05d) could not build the bench before its SRAM
models were named, and the top has no final netlist.
