.. ===========================================================================
.. channel.rst : vault-channel partition gsu_channel
.. ===========================================================================

======================================
gsu_channel vault-channel partition
======================================

1 Design
========

``gsu_channel`` serves one vault. It takes subrequests from the top on
``clk_core``, queues them, issues at most one element a cycle to a DRAM bank
that is free, packs the issued elements four at a time into command beats on
``clk_vault``, and returns every subrequest to the top in the order in which it
arrived. The partition is hardened once and placed four times under
``gsu_top``. Its size is set by the parameter ``QUEUE_DEPTH``, which defaults to
``gsu_pkg::QUEUE_DEPTH`` and works for every value from 16 to 30.

The partition contains the units listed below.

.. table::

   ================= ==========================================================
   Unit              Function
   ================= ==========================================================
   request_queue     ``QUEUE_DEPTH`` entries of address, bank, size, write flag,
                     write data and return slot, freed at issue
   bank_table        One busy timer for each of the 16 banks and the bank check
                     of every entry, with the bypass of the last grant
   issue_pick        Age matrix and oldest-ready pick, one grant every cycle
   vault_gearbox     Command beat assembly, command and read registers on
                     ``clk_vault``, read beat unpacking
   return_buffer     Completion slots in arrival order and the return register
   vault_clock       Divide-by-4 of ``clk_core``, scan clock muxes, vault phase
                     and vault reset
   ================= ==========================================================

2 Ports
=======

The ports are listed below. The vault ports follow section 7 of the interface
specification and the others follow its section 11.

.. table::

   ========================= ===== ========== ==================================================
   Port                      Dir   Clock      Function
   ========================= ===== ========== ==================================================
   ``clk_core``              in    ..         Core clock, 1.0 GHz, ``scan_clk`` in shift mode
   ``clk_vault``             in    ..         Vault clock, ``clk_vault_out`` looped back by the top
   ``core_rst``              in    clk_core   Synchronized core reset, active high
   ``div_clear``             in    clk_core   Divider clear from the top's source register
   ``vault_rst_n``           in    async      Vault reset, active low
   ``scan_mode``             in    static     Selects the shift path of the vault clock
   ``scan_en``               in    scan_clk   Shift enable, also the test enable of every clock gate
   ``scan_in[9:0]``          in    scan_clk   Chain inputs, stitched by the flow
   ``scan_out[9:0]``         out   scan_clk   Chain outputs, tied to zero in the RTL
   ``req_valid``             in    clk_core   Subrequest valid, at most one a cycle
   ``req_write``             in    clk_core   Write
   ``req_size``              in    clk_core   0 for 4 bytes, 1 for 8 bytes
   ``req_index``             in    clk_core   Index fetch
   ``req_error``             in    clk_core   Failed element, no vault access
   ``req_addr[31:0]``        in    clk_core   Vault byte address
   ``req_data[63:0]``        in    clk_core   Write data, 4-byte data in bits 31:0
   ``req_tag[7:0]``          in    clk_core   Returned on ``rsp_tag``
   ``req_credit``            out   clk_core   One credit returned to the top
   ``req_empty``             out   clk_core   No entry queued and the input register empty
   ``rsp_valid``             out   clk_core   Return valid
   ``rsp_ready``             in    clk_core   Return accepted
   ``rsp_write``             out   clk_core   Write completion
   ``rsp_index``             out   clk_core   Index fetch return
   ``rsp_error``             out   clk_core   The element failed
   ``rsp_data[63:0]``        out   clk_core   Read data, zero for writes and failed elements
   ``rsp_tag[7:0]``          out   clk_core   Tag of the subrequest
   ``cfg_bank_shift[4:0]``   in    clk_core   Bank shift, registered with each subrequest
   ``cfg_busy[5:0]``         in    clk_core   Bank busy time in clk_core cycles, read at each grant
   ``vault_cmd_valid[3:0]``  out   clk_vault  Slot k holds a command
   ``vault_cmd_write[3:0]``  out   clk_vault  Slot k is a write
   ``vault_cmd_size[3:0]``   out   clk_vault  Slot k size
   ``vault_cmd_addr[127:0]`` out   clk_vault  Slot k byte address in bits ``32k+31:32k``
   ``vault_cmd_tag[23:0]``   out   clk_vault  Slot k return slot in bits ``6k+5:6k``
   ``vault_wr_data[255:0]``  out   clk_vault  Slot k write data in bits ``64k+63:64k``
   ``vault_wr_strb[31:0]``   out   clk_vault  Slot k byte enables in bits ``8k+7:8k``
   ``vault_rd_valid``        in    clk_vault  Read beat valid
   ``vault_rd_data[255:0]``  in    clk_vault  Slot k read data in bits ``64k+63:64k``
   ``vault_rd_tag[23:0]``    in    clk_vault  Tags of the answered command beat
   ``clk_vault_out``         out   ..         Divided clock
   ========================= ===== ========== ==================================================

The subrequest and configuration inputs go straight into the input register,
and every output on ``clk_core`` comes straight from a register. ``core_rst``
and ``rsp_ready`` are not registered on entry. ``core_rst`` is used directly as
the synchronous reset, so the partition leaves reset on the same edge as the
top and accepts a subrequest in the first cycle after it. ``rsp_ready`` drives
the load enable of the return register and the advance of the return buffer
head.

3 Clocks and vault phase
========================

3.1 Divider and vault clock mux
-------------------------------

The divider is a two-bit counter clocked by one root buffer at the
``clk_core`` pin, ahead of the core tree. ``div_clear`` is first captured by a
port register on the core tree, so the port meets its budget like every other
input, and then by the divider's clear register behind the root buffer. The
top's ``clk_link`` divider has the same two registers, so all five dividers of
the unit leave the clear on one ``clk_core`` edge. Bit 1 of the counter is the
divided clock. It rises on the second ``clk_core`` edge after the clear
register falls and then every fourth edge.

The divided clock passes the vault clock mux and leaves through a fixed
buffer cell, so that the constraints can define the generated clock on a pin
that synthesis keeps. In shift mode the mux takes the root buffer's output
through a delay cell that stands in for the divider's clock-to-output, so the
vault tree takes ``scan_clk`` through the same port, loop and tree as in the
functional mode. The core domain has no clock mux, since the top selects
``scan_clk`` at its root. The clock instances are listed below with their
paths in the partition.

.. table::

   =========================================== =================== =============================================================================
   Instance and pin                            Cell                Function
   =========================================== =================== =============================================================================
   ``u_vault_clock/noscan_port_clear``         flop                ``div_clear`` port register, on the core tree
   ``u_vault_clock/u_divider_root_buffer/Y``   BUFx12f_ASAP7_75t_R Root buffer of the divider, fed from the ``clk_core`` pin ahead of the tree
   ``u_vault_clock/noscan_divider_clear``      flop                Divider clear register
   ``u_vault_clock/noscan_count[1]``           flop                Divider output register
   ``u_vault_clock/u_scan_clock_delay/Y``      HB3xp67_ASAP7_75t_R Shift-mode vault clock, in place of the divider's clock-to-output
   ``u_vault_clock/u_vault_clock_mux/u_mux/Y`` AO22x2_ASAP7_75t_R  Selects the divider or, in shift mode, the delay cell
   ``u_vault_clock/u_divider_buffer/Y``        BUFx4_ASAP7_75t_R   Divided clock, drives ``clk_vault_out``; resized to BUFx12f by the tree stage
   ``clk_vault`` port                                              Root of every vault-domain register
   ``clk_core`` port                                               Root of every core-domain register
   =========================================== =================== =============================================================================

The tree stage gives the root buffer, the divider output register, the
inverter behind it, the mux and the divider buffer their LVT twins, which
takes the path to ``clk_vault_out`` from about 230 to 180 ps at SS (clocks
chapter, section 2.2).

The registers that are not scanned are ``u_vault_clock/noscan_core_reset``,
``u_vault_clock/noscan_port_clear``, ``u_vault_clock/noscan_phase_clear``,
``u_vault_clock/noscan_divider_clear`` and ``u_vault_clock/noscan_count[1:0]``.

3.2 Vault phase
---------------

The core side keeps a scanned copy of the divider, ``vault_phase``, which is
cleared by ``noscan_phase_clear``, a copy of the divider's clear register on
the core tree, and runs one count behind the divider.
Phase 0 is the ``clk_core`` cycle that ends on a rising ``clk_vault`` edge.
Every crossing between the domains is a plain synchronous path timed in one
``clk_core`` cycle, with no multicycle path and no synchronizer. The phase tells
the core side when a vault register will load and when a vault register has
just loaded.

No core register that a vault register reads changes on a ``clk_vault`` edge.
This keeps hold on the core-to-vault crossings off the shared edge, and it
keeps zero-delay simulation exact when ``clk_vault`` is looped from
``clk_vault_out``, because in such a simulation the vault flops see the core
registers after their update on that edge.

4 Subrequest flow
=================

4.1 Input register and allocation
---------------------------------

A subrequest is held in the input register for one cycle. In that cycle its
bank is taken from bits ``bank_shift+3`` to ``bank_shift`` of the address (bits
above bit 31 read as zero), it is given the next return slot, and it is written
into the lowest free queue entry. A subrequest with ``req_error`` set takes a
return slot that is complete at once with ``rsp_error``. It takes no queue
entry and makes no vault access.

4.2 Credits
-----------

The top holds ``QUEUE_DEPTH`` credits after a core reset and sends a
subrequest only against a credit. A credit is owed for every entry that issues
and for every ``req_error`` subrequest. ``req_credit`` is high for one cycle for
each credit returned, at most one a cycle.

A credit is returned only while the return buffer has a slot that is neither
in use nor covered by a credit the top already holds. The partition counts
these spare slots from ``RETURN_DEPTH - QUEUE_DEPTH`` after reset, adds one at
each retirement, when the head slot is copied into the return register, and
takes one at each credit. A subrequest sent against a
credit therefore always finds a return slot, even while ``rsp_ready`` is held
low, so with ``rsp_ready`` held low ``RETURN_DEPTH + 1`` subrequests can be
outstanding. At full rate with ``rsp_ready`` high no credit is held back.

4.3 Empty flag
--------------

``req_empty`` is a register. It is low in the cycle after ``req_valid`` is high,
and stays low while the input register or any queue entry is valid. It rises
two cycles after the last entry issues. ``cfg_bank_shift`` is registered on
the same edge as a subrequest and applies from that subrequest on.
``cfg_busy`` is read at each grant, as sampled on the edge that begins the
grant's cycle, so it may change at any time.

5 Issue pick and bank timing
============================

5.1 Pick
--------

An entry is ready when it is valid, its bank is free and the vault domain is
out of reset. issue_pick grants the oldest ready entry through an age matrix
of one bit for each pair of entries. The grant is one-hot and the granted entry
is freed at the end of the cycle. Readiness depends only on the bank, so two
entries of one bank always issue oldest first, and accesses to one address keep
their order while cfg_bank_shift is unchanged.

5.2 Bank busy time
------------------

A bank stays blocked for ``4 * ceil(busy / 4)`` ``clk_core`` cycles from its
grant, where ``busy`` is ``cfg_busy`` and a value of 0 is taken as 1. Two
commands to one bank therefore leave the vault port at least ``ceil(busy / 4)``
command beats apart.

5.3 One-cycle loop
------------------

The bank check that feeds the pick is built from three parts, listed below.
Only the last part is computed from the previous cycle's grant, which keeps the
loop from the grant back to the ready vector within one ``clk_core`` cycle.

.. table::

   ========================== ================================================ ==================================
   Part                       Covers                                           Source
   ========================== ================================================ ==================================
   Busy timer                 Grants three or more cycles back                 16 timers, loaded one cycle after
                                                                               the grant with ``4 * ceil(busy/4) - 2``
   Per-entry busy register    Grants two or more cycles back                   One register for each entry,
                                                                               computed in the previous cycle
   Bypass                     The grant of the previous cycle                  Issue register ANDed with a stored
                                                                               same-bank bit for each pair of entries
   ========================== ================================================ ==================================

The bypass needs no compare in the loop. The same-bank bit of a pair is written
when either entry of the pair is allocated.

6 Vault beats
=============

6.1 Command beats
-----------------

The entry granted in one cycle is read from the queue in the next cycle and
placed in the command beat that is being built. The element read in phase k
goes to slot k. The element of phase 0 is staged for one cycle and moves into
slot 0 together with slot 1, because slot 0 would otherwise change on the
``clk_vault`` edge. Every slot is rewritten in every vault cycle, so a slot with
no element is sent as empty. A beat leaves on the ``clk_vault`` edge at the end
of phase 0 and holds at most four elements.

Each slot of a command beat is formatted as listed below.

.. table::

   ================== ===========================================================
   Field              Value
   ================== ===========================================================
   ``vault_cmd_addr`` Byte address with the bits below the element size cleared
   ``vault_cmd_tag``  Return slot of the element, 0 to ``RETURN_DEPTH - 1``
   ``vault_wr_data``  4-byte data in bits 31:0 and zero above it, 8-byte data in
                      bits 63:0, zero for a read
   ``vault_wr_strb``  ``0x0F`` for a 4-byte write, ``0xFF`` for an 8-byte write,
                      zero for a read
   Empty slot         Every field zero
   ================== ===========================================================

6.2 Read beats
--------------

A read beat reaches the read register on the ``clk_vault`` edge 16 ``clk_core``
cycles after its command beat left. The partition keeps the read mask of every
sent beat in a five-stage pipeline that advances once a vault cycle, so the
last stage holds the mask of the beat being answered. Lane k is unpacked in
phase k + 1 into the return slot named by its tag, if the mask marks it as a
read. The tags of write and empty slots are not used. A read beat that arrives
when no read is expected is ignored. The partition relies on the fixed read
latency of the interface specification, section 7.2. A read beat that does not
arrive at its time leaves its reads waiting until a vault reset fails them.

7 Return buffer
===============

7.1 Completion
--------------

The return buffer has ``RETURN_DEPTH`` slots, allocated in arrival order. A
slot completes as listed below.

.. table::

   ======================== ============================================ ==========================
   Subrequest               Completes                                    Return
   ======================== ============================================ ==========================
   Read or index fetch      When its lane is unpacked                    Data, zero above bit 31
                                                                         for 4 bytes
   Write                    When its command beat is sent                ``rsp_write``, zero data
   With ``req_error``       At allocation                                ``rsp_error``, zero data
   Failed by a vault reset  Section 8.2                                  ``rsp_error``, zero data
   ======================== ============================================ ==========================

The head slot is copied into the return register when it is complete and the
register is empty or being taken. Every subrequest therefore returns exactly
once, in arrival order. ``rsp_tag``, ``rsp_write`` and ``rsp_index`` repeat the
values that arrived with the subrequest.

7.2 Depth
---------

A read with no bank wait and no stall moves through the steps listed below,
the first being the cycle in which ``req_valid`` is high. The
wait for the command edge and the unpack of its lane always add up to five
cycles, so ``rsp_valid`` is high exactly 27 cycles after ``req_valid``.

.. table::

   ==================================== ==========
   Step                                 Cycles
   ==================================== ==========
   Input register                       1
   Allocation of entry and slot         1
   Pick                                 1
   Queue read into the beat (slot k)    1
   Wait for the command edge            4 - k
   Command edge to read register        16
   Lane unpack                          k + 1
   Slot write                           1
   Return register                      1
   Total                                27
   ==================================== ==========

A slot is held from allocation to the return register, 25 cycles. At one
element a cycle, 25 slots are in flight, one more subrequest is in the input
register, and every queue entry can be waiting for its bank. The depth is
therefore ``RETURN_DEPTH = QUEUE_DEPTH + 26``, which is 50 at the planned queue
depth and fits the 6-bit tag up to a queue depth of 38.

8 Resets
========

8.1 Core reset
--------------

``core_rst`` clears every core-domain register that holds state. Payload
registers have no reset. The core side holds the vault domain in reset from
``core_rst`` and from the divider clear, until one cycle after the first
``clk_vault`` edge that follows the restart of the divider. The vault domain
sees the hold on that edge and is then reset on the next two edges, so it
leaves reset on the third ``clk_vault`` edge after the clear register falls.
The first command beat is loaded on the fourth.

The vault domain sees no clock edge while the divider is cleared. The clear
register therefore takes the clear only while the command register holds an
empty beat (every ``vault_cmd_*`` and ``vault_wr_*`` bit low), outside scan
mode. After power-up the divider runs until the vault domain has loaded an
empty beat under the vault hold, so the vault ports are quiet before the clock
stops. A clear register that is high stays high while ``core_rst`` is low,
which keeps the clear through a scan exit, where the chains leave the command
register full. The clear registers read ``core_rst`` through the register
``noscan_core_reset``, since the pin's 600 ps budget leaves too little time
for the clear register behind the root buffer. The quiet beat comes from ``clk_vault`` registers, so the vault
ports keep no path from a ``clk_core`` register and their 1600 ps output
budget.

8.2 Vault reset
---------------

``vault_rst_n`` is synchronized by two ``clk_vault`` flops, and the vault
domain reset is taken from the second flop with no further register. The vault
domain therefore enters and leaves reset two ``clk_vault`` edges after the
input changes, and the last beat that can still be sent is loaded on the second
edge and taken by the controller on the third. This meets the window of the
interface specification, section 9.1. The core side sees the vault reset one
``clk_core`` cycle after the vault domain. The minimum assertion is 8
``clk_vault`` cycles.

While the vault domain is in reset, the command register sends empty beats and
the read register ignores read beats. The pick stops, and queued entries wait
and issue after the reset. A beat that is not sent fails every element in it,
reads and writes alike. Every read that was sent and has not been unpacked
fails.

A beat counts as sent when the command register loads it while the vault
domain is out of reset. The vault controller must accept every beat until its
own reset takes effect, which requires a reset path at least as slow as the
two edges above.

9 Test and clock gating
=======================

Every register is a scan flop except the clock-control registers of section
3.1.
``scan_in`` is not read and ``scan_out`` is tied to zero in the RTL, because the
flow stitches the ten chains. Wide registers that load rarely are clocked
through ``gsu_clock_gate`` with ``scan_en`` on the test enable. The gates are
listed below.

.. table::

   ================================================ ======= =====================================
   Gate                                             Count   Enable
   ================================================ ======= =====================================
   ``u_request_queue/g_entry[i].u_entry_gate``      24      Allocation of entry i
   ``u_return_buffer/g_slot[s].u_tag_gate``         50      Allocation of slot s
   ``u_return_buffer/g_slot[s].u_data_gate``        50      Read data for slot s
   ``u_vault_gearbox/g_build[k].u_build_gate``      4       Load phase of slot k
   ``u_vault_gearbox/u_stage_gate``                 1       Phase 0
   ``u_vault_gearbox/u_read_gate``                  1       ``vault_rd_valid``, on ``clk_vault``
   ================================================ ======= =====================================

The counts are for a queue depth of 24.

10 Trial synthesis
==================

The partition was synthesized with Yosys and mapped with ABC to the ASAP7 RVT
SS libraries at a 1000 ps target, with every flop mapped to
``DFFHQNx1_ASAP7_75t_R``. Scan insertion replaces each flop by one scan flop,
so the instance count stands for the scanned design. The results are listed
below.

.. table::

   ============= ================ ================= ========= ===============
   QUEUE_DEPTH   Generic cells    Mapped cells      Flops     Area (um2)
   ============= ================ ================= ========= ===============
   16            22,773           16,967            6,959     3,089
   20            26,111           19,865            7,851     3,559
   22            27,948           21,076            8,309     3,772
   23            28,783           21,476            8,541     3,880
   24            29,680           22,411            8,775     4,003
   28            33,403           25,284            9,731     4,492
   30            35,433           26,909            10,221    4,769
   ============= ================ ================= ========= ===============

Each queue entry adds about 700 mapped cells and 230 flops, because it also
adds a return slot and a row of the pair matrices. A depth of 22 comes
nearest 21,000 in this count; the flow's count after the scan swap puts it at 26, which is the package default (implementation chapter, section 2).

A static timing run of the mapped netlist at SS, with ideal clocks and no wire
load, gives the figures listed below at a depth of 24. The required time is
940 ps after setup and uncertainty.

.. table::

   ============================================================ ==========
   Path                                                         Arrival
   ============================================================ ==========
   Worst ``clk_core`` path, flat netlist                        616 ps
   Worst ``clk_core`` path, hierarchy kept                      769 ps
   Pick loop, issue register through bypass and pick to the     740 ps
   queue valid bits, hierarchy kept
   ============================================================ ==========

These figures are estimates until placement.
