.. ===========================================================================
.. top_request.rst : request side of gsu_top
.. ===========================================================================

==================================
Nakhodka-GSU top, request side
==================================

1 Design
========

The request side of ``gsu_top`` turns request packets from the link into
subrequests at the four partition request ports. It contains seven units.

.. table::

   ================== ==========================================================
   Unit               Function
   ================== ==========================================================
   link_ingress       Captures request beats on ``clk_link``, crosses them to
                      ``clk_core`` and splits header beats from scatter lines
   descriptor_queue   Holds 64 header beats in the 64x256 SRAM, in request order
   descriptor_engine  Takes descriptors in order, sends response records,
                      issues index fetches and applies configurations
   config_regs        Holds the vault shift, bank shift and bank busy time
   index_buffer       Holds fetched index words in the two 128x64 regfiles
   address_gen        Makes up to four element or index fetch addresses a cycle
   steer_xbar         Selects the vault of each address and feeds the four
                      partitions through skid FIFOs and a wire stage
   ================== ==========================================================

A gather or scatter header beat travels through descriptor_queue to
descriptor_engine. The engine sends the response record to link_egress and then
hands the descriptor to address_gen as a job. For an indexed descriptor it also
issues the index fetches, which address_gen places in its lanes when no element
group is ready. Index words return through pack_xbar into index_buffer, and
address_gen reads them in slot order. Scatter data lines pass from link_ingress
to staging and come back to address_gen in arrival order.

Every unit except the link capture registers in link_ingress runs on
``clk_core`` and is reset by ``core_rst``. The clock gates are
``gsu_clock_gate`` instances with ``test_enable`` on ``scan_en``. They gate the
link capture register and the three beat FIFO entries of link_ingress, the
descriptor output register of descriptor_queue, the descriptor registers of
descriptor_engine, the write queue entries and holding registers of
index_buffer, and the job and lane registers of address_gen. The capture
register's gate is on ``clk_link_tree`` and every other gate is on
``clk_core``.

2 Normal operation
==================

2.1 Link ingress
----------------

A beat is accepted on the rising ``clk_link`` edge at which
``link_req_valid`` and ``link_req_ready`` are high and is held in the capture
register for one ``clk_link`` cycle. It is copied into a three-entry beat FIFO
at the ``clk_core`` edge that ends a cycle with ``link_phase`` low, which is
the middle of the ``clk_link`` cycle. The crossing is therefore a one-cycle
path in both directions.

The packet parser runs as the beat enters the FIFO. A beat is a header when no
scatter lines are outstanding. A scatter header sets the number of lines to
``ceil(count / 8)`` for 8-byte elements and ``ceil(count / 16)`` for 4-byte
elements. A header with a reserved opcode, or a descriptor header with a count
of 0, is not written into the FIFO. A configuration beat has no count field and
is always written. Each entry loads through its own clock gate and stays in
place until it is read. One-hot write and read pointers select the entry, and
the head reaches ``header_data`` and ``scatter_in_data`` through a three-way
AND-OR. One entry can leave every ``clk_core`` cycle.

``link_req_ready`` is loaded on each ``clk_link`` edge from a ``clk_core``
register that is high when the FIFO will hold at most one entry after the
current edge. When that register falls, two more beats can still arrive, one
already in the capture register and one admitted by the previous ready. The
third entry holds the last of these, so no beat is lost. With the FIFO emptied
every cycle, the ready stays high and the link runs at one beat per
``clk_link`` cycle. ``gsu_top`` also holds the port low during a core reset,
as described in the response side chapter, section 1.

2.2 Descriptor queue
--------------------

The 64x256 SRAM has one port. A header write takes the port in any cycle in
which link_ingress offers one, and a read uses the remaining cycles. Header
bits 161 to 0 are stored and the rest of the word is written as zero. The read
data is copied into an output register in the cycle after the read, and that
register drives ``descriptor_data``. A stale bit is kept in flops beside each
word (section 4.1).

2.3 Descriptor engine
---------------------

The engine takes one descriptor at a time. A gather or scatter is handled in
the order listed below.

1. The response record is sent on ``resp_*``.
2. For an indexed descriptor, the engine waits until address_gen is idle, so
   every element of earlier descriptors has left address_gen before the first
   index fetch of this one.
3. The job is handed to address_gen on ``job_*``.
4. For an indexed descriptor, index fetches are issued in groups of four until
   every index word has been fetched. Only the last group can be shorter, and
   every group waits for four free credits.

A strided descriptor does not wait for address_gen to go idle, so the next job
is accepted as soon as address_gen has formed the last group of the previous
one.

Each index fetch is an 8-byte read of one index word at
``index_base + 8 * k`` with ``req_index`` set. Its tag is the index buffer slot,
taken in order from 0 to 255 and wrapping. The engine holds 256 credits, one
for each slot. A fetch takes one credit, and ``credit_return`` gives it back
when address_gen has read the word. A fetch is therefore issued only against a
free word, and every index return can be written.

A configuration beat is applied when the conditions listed below have held
together for four consecutive cycles. The four cycles cover the registered
``req_empty`` of the partitions, which lags an entry that has just entered a
partition input register.

* address_gen is idle, with no job and nothing in its stage 3 and lane
  registers.
* steer_xbar is idle, with no pending lane and an empty wire stage.
* All 256 index credits are free, so no index fetch is outstanding and no
  fetched word is unread.
* ``req_empty`` of all four partitions is high.

2.4 Configuration registers
---------------------------

The values and clamps are those of the interface specification, section 4.3.

.. table::

   ==================== ======= ======= =======================================
   Register             Reset   Range   Destination
   ==================== ======= ======= =======================================
   ``vault_shift``      3       3..12   steer_xbar
   ``cfg_bank_shift``   3       3..24   All four partitions
   ``cfg_busy``         8       1..63   All four partitions
   ==================== ======= ======= =======================================

2.5 Address generation
----------------------

A strided job makes one group of up to four lanes each cycle. Lane k of the
group holds element ``i + k`` at ``base + (i + k) * stride``, formed as the
running address plus k times the stride. The four stride multiples are
computed once when the job is taken.

A scatter line is turned by the group's first element before it reaches the
lanes. The rotate takes its largest step first, so each later step builds only
the chunks that the four lanes can still reach.

An indexed job reads the index words in slot order, up to two a cycle, one
from each regfile. An 8-byte index gives one element for each word and a
4-byte index gives two. The lane address is ``base + index * size``, and an
element whose word failed is sent with ``req_error`` set. Element groups take
precedence over index fetch groups, and the two never share a cycle.

A scatter group takes its data from the line on ``scatter_out_data`` and never
spans two lines. The line is released with ``scatter_out_ready`` when the group
holds its last element or the last element of the descriptor. Address bits
below the element size are cleared in steer_xbar.

2.6 Index buffer
----------------

Slot s is kept in word ``s / 2`` of the even regfile for even s and of the odd
regfile for odd s. Each regfile sits behind a 7-entry write queue that takes
up to four returns a cycle and writes one word a cycle into the regfile. Both
ports of a regfile are clocked by the rising edge of ``clk_core``, and a word
is written at the edge at which its queue entry drains. A present bit and a
failed bit are kept in flops for each slot. Every slot lookup, whether for a
return, a take or the head, goes through a predecoded one-hot select of 256
bits and an AND-OR. The select of the read pointer, shifted by one, serves the
second head slot.

address_gen sees the next two slots on ``head_present``, which is registered
and already includes the returns captured in the same cycle. When it takes a
word, the word is read from the write queue if a live entry matches and from
the regfile otherwise. A word read from the queue stops matching at once,
because its slot can be fetched again before the entry drains. When address_gen
can't use the words in the next cycle it raises ``read_hold``, and the words
are copied into holding registers and shown again.

The write queue depth follows from the pause rule. ``index_ret_pause`` is a
register that rises in the cycle after a queue passes one entry, and
pack_xbar drives ``rsp_ready`` from it through one inverter, with no further
register and no reset term. The pause window is therefore one cycle. Returns
taken at the edge that raises the pause are still written, one cycle later,
and none is taken after it. A queue that holds one entry can take four
returns in the cycle that raises the pause and four more in the cycle after,
while it drains one word in each. The queue must hold 1 + 2 x 3 = 7 entries.
The queues always drain into reserved words, so the pause can't deadlock.

The ``rsp_ready`` path crosses the strip from the index buffer at its centre
to all four partitions. With the figures of the clocking chapter, section 9,
it takes about 70 ps for the pause register, 15 ps for the inverter, 288 ps
for the 240 um wire to partition 0 and 30 ps for the fan-out to four pins,
about 400 ps in all. The partition input budget of 600 ps leaves about 200 ps
of margin, so the path is not registered. A register at the return ports would
widen the window to two cycles and the queues to 1 + 3 x 3 = 10 entries.

2.7 Steering
------------

The vault of a lane is ``address[v+1:v]`` and its vault address is
``{address[33:v+2], address[v-1:0]}``, where v is ``vault_shift``. A lane
group is held whole in one of three group registers, each lane with its vault
and a pending bit, and an age order of the registers records which group was
taken first. Every cycle each partition sends its oldest pending lane, taken
from the oldest group first and in lane order inside a group, so elements
reach each partition in element order. A partition sends at most one lane a
cycle into the wire stage register, and only against a partition credit. The
credit count starts at ``QUEUE_DEPTH`` after ``core_rst`` and grows by one for
each ``req_credit``.

A new group is taken when at least one group register holds no pending lane
at the start of the cycle, into the first such register, which becomes the
youngest. The ready to address_gen thus depends on registers only and not on
the current cycle's sends; a register that empties in one cycle takes a group
in the next. At a vault interleave of 8 bytes a group of 8-byte elements has
one lane for each partition and leaves in one cycle. At 16 bytes two
consecutive groups together have two lanes for each partition and leave over
two cycles, and the third register takes the group that arrives meanwhile.
Either way the full rate of four elements a cycle is kept; the bench measures
both (``gather_gbps`` and ``gather16_gbps``).

Each group of data elements loads one set of order records, lane 0 oldest. The
record register must be empty or accepted by ``order_ready`` in the same
cycle, which ties the lane flow to ``order_ready``. Index fetches make no
records. An index fetch carries its slot in the data field of its lane entry,
and the wire stage drives it onto ``req_tag``. Data elements have a tag of 0.

3 Pipeline
==========

The index-to-address loop takes seven ``clk_core`` cycles from the top input
register at a partition return port to the partition input register. The
register that ends each cycle is listed below.

.. table::

   ===== ================================================ =================
   Cycle Registers                                        Unit
   ===== ================================================ =================
   1     Top input register at the return port            pack_xbar
   2     Write queue entries, present and failed bits,    index_buffer
         ``head_present``
   3     Regfile output or holding register,              index_buffer,
         ``read_error``, stage 3 lane controls (stage3_*)     address_gen
   4     Lane registers (``lane_*``)                      address_gen
   5     Group registers and pending bits,                steer_xbar
         order records
   6     Wire stage (``req_*``)                           steer_xbar
   7     Partition input register                         gsu_channel
   ===== ================================================ =================

Every other register lies outside the loop. These are the link capture
registers and beat FIFO of link_ingress, the SRAM output register and stale
bits of descriptor_queue, the descriptor, credit and fetch registers of
descriptor_engine, the configuration registers, and the job registers, stride
multiples and running address of address_gen. A strided group enters the loop
at cycle 4.

The stage count is checked in two places. index_buffer asserts that a word
captured for the head slot shows on ``head_present`` in the next cycle, and the
unit testbench measures the loop from the return register to the wire stage.

4 Resets
========

4.1 Link reset alone
--------------------

While ``link_rst_core`` is high the units act as listed below.

* link_ingress clears its parser, so the partly received packet is dropped,
  and marks every beat in its beat FIFO stale. The beat taken on the
  ``clk_link`` edge at which the reset takes effect is copied in the first
  cycle of the reset, framed by the parser on the edge that clears it, and
  written with the stale mark. A stale header passes to descriptor_queue with
  ``header_stale``, and a stale data line is dropped at the head of the FIFO.
  The capture registers are cleared by ``link_rst``.
* descriptor_queue marks every held descriptor stale, together with its output
  register. A header that arrives with ``header_stale``, during the reset or
  after it, keeps its mark.
* descriptor_engine marks the descriptor that it holds stale.
* address_gen marks a running scatter job stale. Its remaining elements are sent
  with ``req_error`` set and no data, and no further scatter line is taken. A
  scatter job that is handed over later carries the stale mark of its
  descriptor on ``job_stale`` and runs the same way, because its lines were
  emptied from the scatter buffer with the reset or dropped by link_ingress.
* ``scatter_out_ready`` stays low while staging empties the scatter buffer.

A stale gather runs normally, and its response record carries
``resp_discard``. A stale configuration is applied like any other. A stale
scatter that has not sent its response record is
dropped with no record and no element. A scatter whose record was sent finishes
with failed elements, so link_egress receives a complete run of order records.

4.2 Core reset
--------------

``core_rst`` clears every unit. The ready outputs ``link_req_ready``,
``header_ready``, ``descriptor_ready``, ``job_ready``, ``fetch_ready`` and
``lane_ready`` are low while it is held. The steer credits return to
``QUEUE_DEPTH`` and the index credits to 256.

5 Ports
=======

Signals named in the top-level contract keep its names. Every port is on
``clk_core`` unless listed otherwise. The ports of link_ingress are listed
below.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk_core``                 in    Core clock
   ``clk_link_tree``            in    Link clock after the scan mux
   ``core_rst``                 in    Core reset
   ``link_rst``                 in    Link reset, on ``clk_link_tree``
   ``link_rst_core``            in    Link domain in reset
   ``link_phase``               in    High in the cycle that ends on a ``clk_link`` edge
   ``link_req_valid``           in    Request beat valid, on ``clk_link_tree``
   ``link_req_ready``           out   Request beat accepted, on ``clk_link_tree``
   ``link_req_data[511:0]``     in    Request beat, on ``clk_link_tree``
   ``header_valid``             out   Header beat to descriptor_queue
   ``header_ready``             in    Header beat taken
   ``header_data[161:0]``       out   Header fields
   ``header_stale``             out   Header taken before a link reset
   ``scatter_in_valid``         out   Scatter line to staging
   ``scatter_in_ready``         in    Scatter line taken
   ``scatter_in_data[511:0]``   out   Scatter line
   ============================ ===== ==================================================

The ports of descriptor_queue are listed below.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``scan_en``                  in    Clock gate test enable
   ``link_rst_core``            in    Marks held descriptors stale
   ``header_valid``             in    Header beat from link_ingress
   ``header_ready``             out   Room for a header
   ``header_data[161:0]``       in    Header fields
   ``header_stale``             in    Header taken before a link reset
   ``descriptor_valid``         out   Descriptor ready for the engine
   ``descriptor_ready``         in    Descriptor taken
   ``descriptor_data[161:0]``   out   Header fields
   ``descriptor_stale``         out   Received before a link reset since
   ============================ ===== ==================================================

The ports of descriptor_engine are listed below.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``scan_en``                  in    Clock gate test enable
   ``link_rst_core``            in    Marks the held descriptor stale
   ``descriptor_*``             in    From descriptor_queue, as above
   ``config_apply``             out   Load the configuration registers
   ``config_vault_shift[3:0]``  out   Raw vault shift field
   ``config_bank_shift[4:0]``   out   Raw bank shift field
   ``config_busy[5:0]``         out   Raw busy field
   ``resp_valid``               out   Response record, contract item 4
   ``resp_ready``               in    Record taken
   ``resp_opcode[3:0]``         out   Descriptor opcode
   ``resp_size``                out   Element size
   ``resp_count[15:0]``         out   Element count
   ``resp_discard``             out   Lines of this descriptor are dropped
   ``job_valid``                out   Job for address_gen
   ``job_ready``                in    Job taken
   ``job_write``                out   Scatter
   ``job_stale``                out   Descriptor received before a link reset
   ``job_indexed``              out   Indexed descriptor
   ``job_size``                 out   8-byte elements
   ``job_count[15:0]``          out   Element count
   ``job_stride[31:0]``         out   Signed byte stride
   ``job_base[33:0]``           out   Base address
   ``fetch_valid``              out   Group of index fetches
   ``fetch_ready``              in    Group taken
   ``fetch_count[2:0]``         out   Fetches in the group, 1 to 4
   ``fetch_address[33:0]``      out   Address of the first index word
   ``fetch_slot[7:0]``          out   Slot of the first index word
   ``credit_return[1:0]``       in    Index words read in the last cycle
   ``address_gen_idle``         in    address_gen holds no job or lane
   ``steer_idle``               in    steer_xbar holds no subrequest
   ``req_empty[3:0]``           in    Partition queues empty
   ============================ ===== ==================================================

The ports of config_regs are listed below.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``config_apply``             in    Load the clamped fields
   ``config_vault_shift[3:0]``  in    Raw vault shift
   ``config_bank_shift[4:0]``   in    Raw bank shift
   ``config_busy[5:0]``         in    Raw busy time
   ``vault_shift[3:0]``         out   Vault shift, to steer_xbar
   ``cfg_bank_shift[4:0]``      out   Bank shift, to the partitions
   ``cfg_busy[5:0]``            out   Busy time, to the partitions
   ============================ ===== ==================================================

The ports of index_buffer are listed below. Slot r of a packed return field
occupies the bits of partition r.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``index_ret_valid[3:0]``     in    Index returns, contract item 5
   ``index_ret_tag[31:0]``      in    Slot of each return
   ``index_ret_data[255:0]``    in    Index word of each return
   ``index_ret_error[3:0]``     in    Failed return
   ``index_ret_pause``          out   Take no more returns, registered
   ``head_present[1:0]``        out   The next two slots hold words
   ``read_error[1:0]``          out   Failed bits of the words on ``read_data``
   ``read_take[1:0]``           in    Take the next one or two words
   ``read_hold``                in    Show the last words again
   ``read_data[127:0]``         out   Words taken in the last cycle, oldest low
   ``credit_return[1:0]``       out   Words read in the last cycle
   ============================ ===== ==================================================

The ports of address_gen are listed below. Lane k of a packed lane field
occupies the k-th slice.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``scan_en``                  in    Clock gate test enable
   ``link_rst_core``            in    Marks a running scatter stale
   ``job_*``, ``fetch_*``       in    From descriptor_engine, as above
   ``head_present``,            in    From index_buffer
   ``read_error``,
   ``read_data``
   ``read_take``, ``read_hold`` out   To index_buffer
   ``scatter_out_valid``        in    Scatter line from staging, contract item 2
   ``scatter_out_ready``        out   Scatter line consumed
   ``scatter_out_data[511:0]``  in    Scatter line
   ``lane_valid[3:0]``          out   Valid lanes, contiguous from lane 0
   ``lane_ready``               in    Lanes taken, and new lanes may load
   ``lane_write``               out   Scatter elements
   ``lane_size``                out   8-byte elements or index fetches
   ``lane_index``               out   Index fetches
   ``lane_error[3:0]``          out   Failed element
   ``lane_last[3:0]``           out   Last element of its descriptor
   ``lane_address[135:0]``      out   34-bit unit address of each lane
   ``lane_data[255:0]``         out   Write data of each lane
   ``lane_tag[31:0]``           out   Slot of each index fetch
   ``idle``                     out   No job and no lanes held
   ============================ ===== ==================================================

The ports of steer_xbar are listed below. Partition p of a packed request field
occupies the p-th slice.

.. table::

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``, ``rst``             in    Core clock and ``core_rst``
   ``scan_en``                  in    Clock gate test enable
   ``vault_shift[3:0]``         in    From config_regs
   ``lane_*``                   in    From address_gen, as above
   ``lane_ready``               out   To address_gen
   ``order_valid[3:0]``         out   Order records, contract item 3
   ``order_ready``              in    Room for four records
   ``order_vault[7:0]``         out   Vault of each record
   ``order_write[3:0]``         out   Scatter element
   ``order_last[3:0]``          out   Last element of its descriptor
   ``req_valid[3:0]``           out   Subrequest of each partition
   ``req_write[3:0]``           out   Write
   ``req_size[3:0]``            out   8-byte element
   ``req_index[3:0]``           out   Index fetch
   ``req_error[3:0]``           out   Failed element
   ``req_addr[127:0]``          out   Vault address
   ``req_data[255:0]``          out   Write data
   ``req_tag[31:0]``            out   Tag
   ``req_credit[3:0]``          in    Partition queue entry freed
   ``idle``                     out   No pending lane, wire stage empty
   ============================ ===== ==================================================

6 Decisions
===========

The interface specification leaves the points below open. They are settled
here.

* ``link_req_last`` is not read, and gsu_top leaves it unconnected.
* ``resp_discard`` can rise while ``resp_valid`` waits for ``resp_ready``, in
  the cycle after ``link_rst_core`` rises. link_egress must use its value at
  the transfer.
* A stale scatter that has sent no response record is dropped whole. One that
  has sent its record completes with every remaining element failed.
* ``req_data`` is not defined for reads. For an index fetch it holds the slot.
* A configuration is applied four cycles after the drain conditions of
  section 2.3 are first met together. steer_xbar uses a decoded copy of
  ``vault_shift`` that trails it by one cycle, which no lane can see because
  none is in flight when a configuration is applied.
* Each index write queue holds 7 words rather than the four given in the
  specification, section 4, because the returns taken in the cycle before the
  pause rises still arrive (section 2.6).
* A configuration beat is applied whatever its bits 31:16 hold. The interface
  specification, section 4.1, drops a header with a count of 0, but the
  configuration beat of section 4.3 has no count field.
* Data elements carry a tag of 0.

7 Results
=========

The unit testbench drives the seven units with stand-ins for the partitions
and the response side. It ran the cases listed below, all with no error.

.. table::

   ================================================ =========================
   Case                                             Result
   ================================================ =========================
   Strided gathers, 4 and 8 bytes, negative stride  Pass
   Strided scatters, 4 and 8 bytes                  Pass
   Indexed gathers of 300 and 11 elements, one      Pass
   failed index word
   Indexed scatters, 4 and 8 bytes                  Pass
   Index loop, cycles                               7
   Configuration to 16-byte interleave              Pass
   Indexed runs with all partitions held 40 cycles  Pass, pause raised
   Link reset with a running gather, a queued       Pass
   gather and a queued scatter, then new traffic
   Strided gather, 8-byte interleave, elements a    4.00
   cycle
   Strided gather, 16-byte interleave, elements a   4.00
   cycle
   ================================================ =========================

Core resets in mid-traffic, link resets during a scatter and link resets in
each cycle of a crossing were not run in this testbench.

Synthesis in Yosys gives the cell counts below, with flops included and the
SRAMs as black boxes. Each unit is read alone, flattened, mapped to the RVT
cells of the slow corner and passed through ABC with a 1 ns target. The first
column is the RTL before the changes listed after the table, the second is the
current RTL. All figures are estimates until the flow has timed the top.

.. table::

   ================== ============== ============== ===========
   Unit               Cells before   Cells now      Flops now
   ================== ============== ============== ===========
   link_ingress       5,848          2,824          2,080
   config_regs        67             67             15
   descriptor_queue   588            666            249
   descriptor_engine  610            610            194
   index_buffer       12,403         10,421         1,704
   address_gen        6,730          5,330          621
   steer_xbar         5,295          5,295          1,280
   Request side       31,541         25,213         6,143
   ================== ============== ============== ===========

The savings come from the changes listed below, measured one after another in
the same synthesis. Apart from them, the stale marks of section 4.1 add 17
cells and 3 flops to link_ingress and 78 cells to descriptor_queue.

.. table::

   ============================================================ ===============
   Change                                                       Cells saved
   ============================================================ ===============
   Beat FIFO entries of link_ingress held in place behind       1,521
   clock gates, read through a one-hot pointer, instead of a
   shifting FIFO
   Link capture register of link_ingress behind a clock gate    1,520
   on ``clk_link_tree``
   Index buffer slot lookups through predecoded one-hot          994
   selects, failed bits sharing the return decode
   Index buffer failed bits written from an OR of the hits      793
   Index buffer holding registers behind clock gates            195
   Line rotate of address_gen with its largest step first       1,062
   Lane registers of address_gen behind one clock gate          338
   ============================================================ ===============

Two trials gave no saving and were dropped. A one-hot pick of the steer_xbar
lane entries grew that unit to 7,312 cells, and a clock gate on its wire stage
grew it to 6,094, because ABC had already folded the load enable into the
pick multiplexer.

The index add of cycle 4 runs from the index buffer read data through the
34-bit adder into the lane registers and is the deepest path on the request
side. Logic depth was not measured again after these changes, and every path
must be confirmed by timing-driven synthesis of the top.
