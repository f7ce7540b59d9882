.. ===========================================================================
.. interface.rst : ports, packets, ordering and resets of the unit
.. ===========================================================================

=====================================
Nakhodka-GSU interface specification
=====================================

1 Overview
==========

Nakhodka-GSU executes gather and scatter descriptors for the four vaults that
it serves. A descriptor arrives as a packet on the link request bus. The unit
expands it into 4-byte or 8-byte element accesses, sends each access to the
vault that owns its address and returns the gathered data, or a status line
for a scatter, on the link response bus. This document gives everything that
can be seen at the ports of ``gsu_top`` and of its partition ``gsu_channel``,
fully enough to verify the unit from its ports.

All times are given for the nominal clocks of section 3. Byte order is little
endian throughout. Bit 0 of a bus is its least significant bit.

2 Ports of gsu_top
==================

The ports of the top are listed below by interface. Direction is seen from the
unit.

.. table::

   ================================ ===== =========== ============================================
   Port                             Dir   Clock       Function
   ================================ ===== =========== ============================================
   ``clk_core``                     in    ..          1.0 GHz core clock
   ``scan_clk``                     in    ..          100 MHz scan shift clock, asynchronous
   ``rst_core_n``                   in    async       Core reset, whole unit, active low
   ``rst_link_n``                   in    async       Link domain reset, active low
   ``rst_vault0_n`` .. ``3``        in    async       Vault domain reset of partition N
   ``scan_mode``                    in    static      Selects ``scan_clk`` at the clock root
   ``scan_en``                      in    scan_clk    Shift enable
   ``scan_in[55:0]``                in    scan_clk    Chain inputs
   ``scan_out[55:0]``               out   scan_clk    Chain outputs
   ``clk_link_out``                 out   ..          Forwarded ``clk_link``, 500 MHz
   ``link_req_valid``               in    clk_link    Request beat valid
   ``link_req_ready``               out   clk_link    Request beat accepted
   ``link_req_data[511:0]``         in    clk_link    Request beat
   ``link_req_last``                in    clk_link    Last beat of a packet, as sent
   ``link_rsp_valid``               out   clk_link    Response line valid
   ``link_rsp_ready``               in    clk_link    Response line accepted
   ``link_rsp_data[511:0]``         out   clk_link    Response line
   ``link_rsp_last``                out   clk_link    Last line of a response
   ``link_rsp_error``               out   clk_link    An element of this line failed
   ``dsw_in[287:0]``                in    clk_core    Die-switch bus from the west neighbour
   ``dsw_out[287:0]``               out   clk_core    Die-switch bus to the east neighbour
   ``clk_vaultN_out``               out   ..          Vault clock of partition N, 250 MHz
   ``vaultN_*``                     ..    clk_vaultN  Vault N interface, section 7
   ================================ ===== =========== ============================================

``link_req_last`` is carried for the link controller's framing. The unit
frames packets by opcode and count (section 4) and does not read it.

3 Clocks and transfers
======================

The clocks are listed below.

.. table::

   ============= ======== ===================================================
   Clock         Period   Relation
   ============= ======== ===================================================
   clk_core      1.0 ns   Reference
   clk_link      2.0 ns   Divide-by-2 of clk_core, rising edges on even edges
   clk_vaultN    4.0 ns   Divide-by-4 of clk_core inside partition N
   scan_clk      10.0 ns  Asynchronous, shift mode only
   ============= ======== ===================================================

After ``rst_core_n`` is released, and after ``scan_mode`` falls, the divided
clocks start in one fixed phase, the same for all five dividers. Counting the
``clk_core`` rising edge at which the released input is first sampled as edge
0, ``clk_link_out`` first rises at edge 6 and then at every second edge, and
every ``clk_vaultN_out`` first rises at edge 6 and then at every fourth edge.
After ``rst_core_n`` is released, edge 6 is also the edge on which the core
reset ends.

The test controller changes ``scan_mode`` only while ``scan_clk`` is stopped
low. ``scan_mode`` falls only while ``clk_core`` is stopped low as well, and
``clk_core`` starts again once it has settled. ``clk_core`` may run while
``scan_mode`` rises. After a scan test, ``rst_core_n`` is held low for at least
16 ``clk_core`` cycles after ``scan_mode`` falls, before functional traffic.

Every valid/ready interface transfers a beat at a rising edge of its clock on
which both valid and ready are high. A source holds valid and data stable until
the transfer. ``link_req_ready`` and ``link_rsp_valid`` may change at any edge.

4 Request packets
=================

4.1 Header beat
---------------

Every packet begins with a header beat. Its fields are listed below. Bits not
named are ignored.

.. table::

   ============ ========= ======================================================
   Field        Bits      Meaning
   ============ ========= ======================================================
   opcode       3:0       1 strided gather, 2 strided scatter, 3 indexed gather,
                          4 indexed scatter, 15 configuration
   size         4         Element size, 0 for 4 bytes, 1 for 8 bytes
   count        31:16     Number of elements, 1 to 65535
   stride       63:32     Signed byte stride, strided descriptors
   base         97:64     Byte address of element 0, or of the indexed array
   index_base   161:128   Byte address of the index vector, indexed descriptors
   ============ ========= ======================================================

Addresses are 34-bit byte addresses in the unit's space, and all address
arithmetic is modulo 2^34. The low address bits below the element size are
ignored, so every access is aligned to its size.

For a strided descriptor, element i has the address ``base + i * stride``.

For an indexed descriptor, index i is an unsigned integer of the element size.
The index vector is read from the vaults as 8-byte words. Word k lies at
``index_base + 8 * k`` with bits 2:0 of ``index_base`` ignored. An 8-byte index
i is word i. A 4-byte index i is the low half of word i/2 for even i and the
high half for odd i. Element i has the address ``base + index_i * size``.

A header with a reserved opcode, or a gather or scatter header with a count
of 0, is a one-beat packet that is dropped with no response and no vault access.

4.2 Packet lengths
------------------

A gather, configuration or dropped packet is one beat. A scatter packet is its
header followed by ``ceil(count * size / 64)`` data lines. Element j of a
scatter lies in data line ``j / E`` at byte offset ``(j mod E) * size``, where
``E = 64 / size``. Bytes beyond the last element of the last line are ignored.

4.3 Configuration beat
----------------------

A configuration beat sets the fields listed below. A value outside its range is
clamped to the nearest end of the range. Bits 31:16 are ignored.

.. table::

   ============ ======= ======= ======== ==================================================
   Field        Bits    Range   Reset    Meaning
   ============ ======= ======= ======== ==================================================
   vault_shift  35:32   3..12   3        Vault interleave of ``2^vault_shift`` bytes
   bank_shift   44:40   3..24   3        Bank interleave inside a vault, in bytes, as a shift
   busy         53:48   1..63   8        Bank busy time in clk_core cycles
   ============ ======= ======= ======== ==================================================

A configuration takes effect for every element of every descriptor received
after it, and for no element received before it. The unit applies it once
every element and index fetch of all earlier descriptors has left its
partition queue.

5 Address mapping
=================

With ``v = vault_shift``, an element at unit address ``a`` belongs to vault
``a[v+1:v]``. Its vault address is the 32-bit value
``{a[33:v+2], a[v-1:0]}``. Its bank is bits ``bank_shift+3 .. bank_shift`` of
the vault address.

The bank busy time that is enforced is ``B = ceil(busy / 4)`` vault beats. Two
commands to one bank of one vault are sent at least B command beats apart.
Across a configuration change, each command is spaced from later ones by the
busy time of its own descriptor, between commands whose bank bits, each taken
with the bank shift of its own descriptor, are equal.

6 Responses
===========

6.1 Lines
---------

Responses leave in the order in which their descriptors arrived. The response
of each descriptor is listed below.

.. table::

   =========== ============================= ===================================================
   Descriptor  Lines                          Content
   =========== ============================= ===================================================
   gather      ``ceil(count * size / 64)``    Element j at line ``j / E``, byte offset
                                              ``(j mod E) * size``. Bytes beyond the last
                                              element are zero
   scatter     1                              Bits 3:0 the opcode, bits 31:16 the count,
                                              every other bit zero
   config      none
   =========== ============================= ===================================================

``link_rsp_last`` is high on the last line of each response. ``link_rsp_error``
is high on a line that holds a failed element, and on a scatter status line when
any element of that scatter failed. A failed gather element reads as zero. A
failed scatter element is not written.

An element fails when its vault is reset while the element is issued and not
yet returned (section 9.3), or when it is addressed through an index word that
failed. An element addressed through a failed index word makes no vault access.

6.2 Throughput
--------------

A strided gather or scatter of 8-byte elements at a vault interleave of 8 or 16
bytes, with the default bank settings and no stall on the link, moves one line
every ``clk_link`` cycle once started, which is 32 GB/s. At the default shifts a
unit-stride stream addresses each bank of a vault once every 16 elements of
that vault, which is four vault beats, so the same rate holds with a busy
time of up to 16 cycles (section 5). Coarser interleaves
and indexed streams are served at a lower rate, which section 10 of the
specification states from measurement.

7 Vault interface
=================

7.1 Ports
---------

Each partition has one vault interface, on ``clk_vault`` (``clk_vaultN`` at the
top, where each port name begins ``vaultN_`` in place of ``vault_``). The ports
are listed below.

.. table::

   ============================ ===== ===================================================
   Port                         Dir   Function
   ============================ ===== ===================================================
   ``vault_cmd_valid[3:0]``     out   Slot k holds a command
   ``vault_cmd_write[3:0]``     out   Slot k is a write
   ``vault_cmd_size[3:0]``      out   Slot k size, 0 for 4 bytes, 1 for 8 bytes
   ``vault_cmd_addr[127:0]``    out   Slot k byte address in bits ``32k+31:32k``
   ``vault_cmd_tag[23:0]``      out   Slot k tag in bits ``6k+5:6k``
   ``vault_wr_data[255:0]``     out   Slot k write data in bits ``64k+63:64k``
   ``vault_wr_strb[31:0]``      out   Slot k byte enables in bits ``8k+7:8k``
   ``vault_rd_valid``           in    Read beat valid
   ``vault_rd_data[255:0]``     in    Slot k read data in bits ``64k+63:64k``
   ``vault_rd_tag[23:0]``       in    Tags of the command beat that this beat answers
   ``clk_vault_out``            out   Divided clock, taken back on ``clk_vault``
   ============================ ===== ===================================================

7.2 Protocol
------------

A command beat is the set of ``vault_cmd_*`` and ``vault_wr_*`` values between
two rising edges of ``clk_vault``. The controller takes every beat. A 4-byte
element uses bits 31:0 of its slot's lane, and a 4-byte write has byte enables
``0x0F`` in its lane. An 8-byte write has ``0xFF``. Lanes of empty slots carry
zero. Slots of one beat are executed in slot order.

The controller answers a command beat that holds at least one read with one
read beat, driven in the third ``clk_vault`` cycle after the cycle of the command
beat (12 ns). Read slots carry their data, write and empty slots carry zero,
and ``vault_rd_tag`` repeats the command's tags. Read beats come in command order
and are never stalled.

8 Ordering
==========

The outcome where two accesses can meet on one address or one resource is
listed below.

.. table::

   ========================================================== =======================================================
   Case                                                       Outcome
   ========================================================== =======================================================
   Two elements of one scatter on one address                 The element with the higher number is written last
   A scatter, then a later gather or index fetch of the       The later access reads the scatter's data
   same address
   A gather, then a later scatter of the same address         The gather reads the data from before the scatter
   An indexed scatter that writes its own index vector        The order is free. Each index is read before or after
                                                              the write
   Elements of one descriptor to one bank                     Commands are sent in element order
   Elements to different vaults                               The order of vault accesses is free. Responses are in
                                                              element order
   A configuration between two descriptors                    Every element before it uses the old mapping, every
                                                              element after it the new one
   Responses of several descriptors                           In descriptor order
   ========================================================== =======================================================

Accesses to one address always go to one vault and one bank. A partition
issues two entries of one bank oldest first, and the controller executes
commands in order, which gives the outcomes above.

9 Resets
========

9.1 Reset inputs
----------------

Each reset input is asynchronous and active low, and is synchronized inside
the unit. The minimum assertion of each is listed below.

.. table::

   ================= =================================== ============================
   Reset             Clears                              Minimum assertion
   ================= =================================== ============================
   ``rst_core_n``    The whole unit, every domain        16 clk_core cycles
   ``rst_link_n``    The link domain                     8 clk_link cycles (16 ns)
   ``rst_vaultN_n``  The vault domain of partition N     8 clk_vaultN cycles (32 ns)
   ================= =================================== ============================

Each reset input is synchronized, so it takes effect a few edges after it is
asserted. The latest edge at which a port can still transfer after its reset
input falls is listed below. A transfer up to that edge belongs to the time
before the reset.

.. table::

   ================= ======================================================
   Reset             Last transfer after the reset input falls
   ================= ======================================================
   ``rst_core_n``    Fourth ``clk_link`` edge on the link ports, fourth
                     ``clk_vaultN`` edge on the vault ports
   ``rst_link_n``    Third ``clk_link`` edge on the link ports
   ``rst_vaultN_n``  Third ``clk_vaultN`` edge on vault port N
   ================= ======================================================

No port accepts a transfer while the logic behind it is in reset.
``link_req_ready`` is low while the core or link domain is in reset. No command
beat is sent, and read beats are ignored, while a vault domain is in reset. The
link and vault domains leave a core reset at least three of their own clock
edges after the divided clocks restart. After a core reset the first request
beat can be taken on edge 16 of section 3, and the first command beat is the
one loaded on edge 18.

9.2 Link reset alone
--------------------

The packet parser, the partly received packet and the partly sent response
line are cleared. Every gather received before the reset still makes its vault
reads, but its remaining response lines are discarded. Of every scatter
received before the reset, each element whose data line arrived is either
written with its data or not written, and no other element is written. Its
status line is discarded. The first line after the reset belongs to the first
descriptor received after it.

9.3 Vault reset alone
---------------------

Partition N stops sending commands. Each element that was issued to vault N and
has not returned fails: a read fails whether or not its command was sent, and a
write fails if its command beat was not sent before the reset. Elements still
queued wait and are sent after the reset ends. The vault controller must be
reset together with its ``rst_vaultN_n``, and must still execute the command
beats of the three ``clk_vaultN`` edges that follow the fall of
``rst_vaultN_n``. Its own reset takes effect on the third of those edges or
later, while ``rst_vaultN_n`` is still low.

9.4 Core reset
--------------

Every domain is cleared, and every descriptor and response in the unit is
discarded. No command beat is sent after the edge given in section 9.1.

The core reset ends on edge 6 of section 3, on which the divided clocks first
rise, and the link and vault domains take that edge in reset. After power-up
the divided clocks run until the link and vault domains have been reset on
their own edges, and then stop low until the release. The outputs listed
below are therefore defined (0 or 1) from the end of the window of section
9.1 on, after power-up as well as after a reset in operation.

.. table::

   ================================================= ==================================
   Outputs                                           Defined
   ================================================= ==================================
   ``link_req_ready``, ``link_rsp_valid``            Always
   ``link_rsp_data``, ``link_rsp_last``,             While ``link_rsp_valid`` is high
   ``link_rsp_error``
   ``clk_link_out``, ``clk_vaultN_out``              Always
   ``vaultN_cmd_*``, ``vaultN_wr_data``,             Always
   ``vaultN_wr_strb``
   ================================================= ==================================

10 Die-switch bus
=================

``dsw_out`` equals ``dsw_in`` two ``clk_core`` edges earlier, in functional
mode, through a core reset and while it is held. The stages have no reset and
no clock gate. A scan shift disturbs the bus.

11 Ports of gsu_channel
=======================

The partition's ports are listed below. Every port on ``clk_core`` is
registered in the partition.

.. table::

   ========================= ===== ========== ==========================================================
   Port                      Dir   Clock      Function
   ========================= ===== ========== ==========================================================
   ``clk_core``              in    ..         Core clock, ``scan_clk`` in shift mode
   ``clk_vault``             in    ..         Vault clock, from ``clk_vault_out`` through the top
   ``core_rst``              in    clk_core   Synchronized core reset, active high
   ``div_clear``             in    clk_core   Divider clear, from the top's source register
   ``vault_rst_n``           in    async      Vault reset of this partition
   ``scan_mode``             in    static     Scan clock select
   ``scan_en``               in    scan_clk   Shift enable
   ``scan_in[9:0]``          in    scan_clk   Chain inputs
   ``scan_out[9:0]``         out   scan_clk   Chain outputs
   ``req_valid``             in    clk_core   Subrequest valid, one per cycle at most
   ``req_write``             in    clk_core   Write
   ``req_size``              in    clk_core   0 for 4 bytes, 1 for 8 bytes
   ``req_index``             in    clk_core   Index fetch, returned to the index buffer
   ``req_error``             in    clk_core   Failed element, passed through with no vault access
   ``req_addr[31:0]``        in    clk_core   Vault byte address
   ``req_data[63:0]``        in    clk_core   Write data, 4-byte data in bits 31:0
   ``req_tag[7:0]``          in    clk_core   Returned unchanged on ``rsp_tag``
   ``req_credit``            out   clk_core   One queue entry and return slot freed
   ``req_empty``             out   clk_core   No entry queued or in the input register
   ``rsp_valid``             out   clk_core   Return valid
   ``rsp_ready``             in    clk_core   Return accepted
   ``rsp_write``             out   clk_core   Write completion, no data
   ``rsp_index``             out   clk_core   Index fetch return
   ``rsp_error``             out   clk_core   The element failed
   ``rsp_data[63:0]``        out   clk_core   Read data, 4-byte data in bits 31:0
   ``rsp_tag[7:0]``          out   clk_core   Tag of the subrequest
   ``cfg_bank_shift[4:0]``   in    clk_core   Bank shift, registered with each subrequest
   ``cfg_busy[5:0]``         in    clk_core   Bank busy time in clk_core cycles, read at each grant
   ``vault_*``               ..    clk_vault  Section 7
   ``clk_vault_out``         out   ..         Divided clock
   ========================= ===== ========== ==========================================================

The top holds one credit for each queue entry, ``QUEUE_DEPTH`` after a core
reset, and sends a subrequest only against a credit. Every subrequest returns
exactly once on ``rsp_*``, in the order in which it was sent, as read data, an
index word or a write completion. A write completes when its command beat is
sent.
