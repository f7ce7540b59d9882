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
``clk_vault0_out`` to ``clk_vault3_out``). ``scan_mode``, ``scan_en``,
``scan_clk`` and ``scan_in`` are held at 0. Every run reads its request stream
and expected lines from vector files, which the Python reference model writes,
so the expected data comes from the model and never from the RTL.

The modules of the testbench are listed below.

.. table::

   ================= ======== =====================================================
   Module            File     Function
   ================= ======== =====================================================
   ``gsu_tb``        tb/      Clocks, resets, reset markers, watchdog, end of run
   ``gsu_tb_link``   tb/      Link controller model, request driver, line checker
   ``gsu_tb_vault``  tb/      Vault controller model, four instances, memory
   ``gsu_tb_dsw``    tb/      Die-switch bus stimulus and two-cycle check
   ================= ======== =====================================================

Every model works on the falling edge of ``clk_core``. A rising edge of a
forwarded clock is caught as an event and handled at the next falling edge.
The unit's outputs are sampled a quarter period before each rising edge, and
the testbench's own outputs change on the falling edge. The testbench
therefore never races the unit's clock tree, in RTL or in a netlist without
delays. Reset inputs change a quarter period after a rising edge of
``clk_core``, away from both points. The clock period is taken from the
``+period_ns`` argument (1.0 ns by default).

No output is judged until the power-on reset has acted. The resets are
held for 40 ``clk_core`` cycles, and the models start 48 cycles after the
release.

2 Reference model
=================

``model/gsu_model.py`` executes packets in arrival order, exactly as the
interface specification describes them at the ports. It holds the
configuration (vault shift, bank shift, busy time, with their clamps), the
address mapping of section 5 of the interface specification and a sparse vault
memory in 4-byte halves. A gather returns its lines, and a scatter writes its
elements in element order and returns its status line.

A scatter that a reset may cut is written with its previous contents kept as
an alternative. A later read of that half accepts either value. The model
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
                              flags and figure window, and control markers
   ``NAME.rsp.hex``  1152 bit Expected line, alternative line, vault of every
                              element and of its index word, figure window
   ``NAME.mem.hex``  128 bit  Words preloaded into the vault models
   ================= ======== ==================================================

The request stream carries markers between packets. A setup marker sets the
link gap and stall rates and the run's time limit. A barrier holds the driver
until every line of the packets sent so far has arrived. A reset marker hands a
reset to ``gsu_tb``, with its trigger and phase, and a resume marker is where
the driver continues after a core or link reset.

3 Vault controller model
========================

Each ``gsu_tb_vault`` takes every command beat at a rising edge of its vault
clock and executes the slots in slot order. A read beat is driven in the third
``clk_vault`` cycle after the command beat, in command order, with the
command's 24 tag bits. Read slots carry their data, and write and empty slots
carry zero. The upper half of a 4-byte read lane carries the inverted element,
which the unit must ignore. A vault reset clears the read pipeline and the bank
history of that model, as the controller is reset with ``rst_vaultN_n``. A core
reset alone does not reset the controller, so read beats still pending come out
when the vault clock restarts.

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
   Vault reset                            No command beat at an edge where
                                          ``rst_vaultN_n`` is low
   Core reset                             No write beat at an edge where ``rst_core_n``
                                          is low, and no command in the first three
                                          vault clock edges after the clock restarts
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
data until each is taken. Random gaps on ``link_req_valid`` and random stalls on
``link_rsp_ready`` come from a generator seeded by ``+seed`` (1 by default), at
the rates that the run's setup markers give. A stall can be held for a
given number of ``clk_link`` cycles, which backs the return ports of every
partition up to their limit. The checker compares each line
with the next expected record in the order listed below.

1. A scatter status line must equal the record, with ``link_rsp_last`` set.
2. Every gather element must equal the expected value, or the alternative
   value where a cut scatter wrote it, and bytes beyond the last element must
   be zero.
3. An element may read zero only when a reset of its vault, or of the vault of
   its index word, was asserted after its descriptor's header was taken and
   before the line arrived.
4. ``link_rsp_error`` must be high exactly when the line holds a zero element.
   On a status line it is accepted only under the condition of rule 3.
5. ``link_rsp_last`` must match the record.

A core or link reset discards every expected line of the packets before the
resume marker. The next line must then belong to the first packet after it.
The driver drops a partly sent packet, offers the first beat after the resume
marker four ``clk_link`` edges into the reset, and keeps it offered, so a beat
is offered in the first cycle after the reset ends. A request taken or a line
offered at an edge with the reset asserted, after those four edges, fails the
run. After a core reset the same holds for the first three ``clk_link`` edges
once the clock restarts.

``gsu_tb_dsw`` drives a new random value onto ``dsw_in`` every cycle and
checks from the third cycle on that ``dsw_out`` equals the value driven two
rising edges earlier. It runs through every reset of every run.

A run passes when every record has been matched, every reset marker has been
served and the last line printed is ``BENCH PASS``. A watchdog fails the run
when no beat or line moves for 20,000 ``clk_core`` cycles, and when the run
passes the time limit of its setup marker.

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
takes a read in a given address range. It can also be placed at a chosen
``clk_core`` offset after a rising edge of ``clk_vault0``, which covers every
phase of ``clk_link`` and ``clk_vault``.

7 Runs
======

Every run is one entry ``+test=NAME`` with ``+period_ns=1`` appended, started
from the project root. ``make test`` builds the testbench with Verilator and
runs all twelve runs, and ``make test-quick`` runs workload, strided and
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
                  indices that wrap, index words returned by four vaults at once, and
                  element 0 in vault 0 with every later element in vault 1
   config         Configuration beats between queued descriptors, including an
                  indexed gather followed by a new interleave, scatters and gathers
                  under different interleaves, clamped values
   interleave64   Gathers at 64-byte interleave with a data check and a rate figure
   busy           Busy times 1 to 8, 13 and 63 with bank shifts 3 and 7, on one bank,
                  two banks and unit stride
   hotbank        Indexed gather of 65535 4-byte elements, all in bank 0 of their
                  vaults, with half the response cycles stalled
   reset_core     Core reset in mid-traffic, and again while a scatter is being
                  received
   reset_link     Link reset while a gather response is half sent, and again in the
                  middle of a scatter packet
   reset_vault    Each vault reset alone in mid-traffic with traffic queued behind it,
                  then each while index fetches are outstanding in that vault
   reset_all      All resets together at their minimum lengths from a random state,
                  at each of four clk_core offsets against clk_vault0
   ordering       Same-address scatter then gather and gather then scatter, repeated
                  indices in one descriptor, a new interleave right behind a strided
                  and an indexed gather, indexed gathers of 1 to 9 elements in
                  different vaults, index words from every partition at 16-byte
                  interleave, stalls of 150 clk_link cycles under a continuous
                  stream, many elements on one bank
   ============== =====================================================================

The findings of the design review and the counterexamples of the ordering
models that a top-level run can show are covered as listed below. Checks on
internal depths (the index write queue, the index loop of seven cycles) are
not made, because the testbench never reaches inside the unit. A fault there
shows as wrong data, a hang or a lost rate.

.. table::

   ================================================== ==========================
   Case                                               Run
   ================================================== ==========================
   Rate at 8-byte interleave (R1, R2)                 workload
   Rate and data at 64-byte interleave (R1)           interleave64
   Counts 1 to 9, lone element in a holding register  strided, ordering
   (R3, C5)
   Configuration behind queued descriptors (R4, C4)   config, ordering
   Four index returns in one cycle (R5, C7)           indexed, ordering
   Hot bank with link stalls (R8, C6)                 hotbank
   Resets alone and together (R6, R9)                 reset_core, reset_link,
                                                      reset_vault, reset_all
   Die-switch bus through a core reset (R10)          every run
   Bank spacing for every busy time up to 8 (C1, C2)  busy
   Return buffer under long response stalls (C3)      ordering
   ================================================== ==========================

The hotbank run spreads its elements over bank 0 of all four vaults and sets
the busy time to 3 (one vault beat). With every element in one bank, or at
the default busy time, its 65535 elements take up to eight times as long,
which alone would pass the time budget of all runs together.

8 Figures
=========

Figures are measured over a window of lines inside one descriptor, so the
start of the stream and the boundary between descriptors are left out. The
gather rate counts response lines and the scatter rate counts request data
lines. With n lines in the window, first taken at cycle t0 and last at t1,
the rate is ``64 * (n - 1) / ((t1 - t0) * period)`` bytes per ns, which is
GB/s. The window of the workload run is lines 64 to 959 of a descriptor of
1024 lines. The workload run fails when either figure is below 32 GB/s.

The printed figures are listed below.

.. table::

   ================= =========== ============ ==============================
   Figure            Run         Requirement  Interleave
   ================= =========== ============ ==============================
   ``gather_gbps``   workload    32           8 bytes
   ``scatter_gbps``  workload    32           8 bytes
   ``gather64_gbps`` interleave  none         64 bytes, stated from this run
   ================= =========== ============ ==============================

9 Decisions where the specification is silent
==============================================

The testbench takes the positions listed below where the interface
specification leaves a point open.

.. table::

   ==================================== =====================================================
   Point                                Position of the testbench
   ==================================== =====================================================
   Command beat at the assertion of     A beat taken at an edge where the reset input is low
   ``rst_vaultN_n``                     is a violation, because the controller is reset with
                                        the input and would drop it
   Write beat at the assertion of       Any write taken at an edge where the input is low
   ``rst_core_n``                       changes vault contents after the reset began
   Bank spacing across a configuration  The smaller of the old and new busy times applies
                                        until every earlier descriptor has completed
   Bank timers across a core reset      Forgotten by the controller model
   Upper half of a 4-byte read lane     Driven with the inverted element
   Synchronizer delay at a link reset   Transfers in the first four ``clk_link`` edges of a
                                        reset are ignored, later ones fail
   Rate of a stream of descriptors      Stated per descriptor, so the window excludes the
                                        boundary between descriptors
   Unit of the figures                  GB/s, 10^9 bytes per second
   ==================================== =====================================================

10 Results
==========

The runs were made on the RTL with Verilator 5.046 at ``+period_ns=1`` and
``+seed=1``. Their results are listed below. Run times are wall-clock seconds
on one thread of a shared machine, 9.8 s for all twelve runs.

.. table::

   ============== ======= ======= ==============================================================
   Run            Time s  Result  First failure
   ============== ======= ======= ==============================================================
   workload       0.89    fail    ``scatter_gbps`` 23.00, below 32
   strided        0.20    pass
   indexed        0.31    pass
   config         0.38    pass
   interleave64   0.33    pass
   busy           0.82    pass
   hotbank        4.70    pass
   reset_core     0.05    fail    Write beats at the first clk_vault edge after ``rst_core_n`` falls
   reset_link     1.07    fail    No response line after a link reset with a half-sent gather
   reset_vault    0.06    fail    Command beats in four clk_vault edges after ``rst_vault0_n`` falls
   reset_all      0.04    fail    As reset_vault
   ordering       0.95    pass
   ============== ======= ======= ==============================================================

The measured figures are listed below.

.. table::

   ================= ========= ==========
   Figure            Measured  Required
   ================= ========= ==========
   ``gather_gbps``   32.00     32
   ``scatter_gbps``  23.00     32
   ``gather64_gbps`` 9.15      none
   ================= ========= ==========

In the scatter window the unit takes four request beats and then holds
``link_req_ready`` low for two ``clk_link`` cycles, which repeats after the
first 260 beats of the descriptor.

With the two vault-port reset checks turned into messages in a scratch copy,
reset_core, reset_vault and reset_all pass. reset_vault then sees 69 failed
gather elements and 6 failed scatters, each inside the rules of section 5. A
link reset in the middle of a scatter packet passes the same way. The netlist
runs, coverage and mutants of the sign-off have not been run on this
testbench.
