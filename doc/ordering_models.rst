.. ===========================================================================
.. ordering_models.rst : Murphi models of the unit's ordering rules
.. ===========================================================================

================================
Nakhodka-GSU ordering models
================================

1 Models
========

The ordering and replay rules of the unit are checked by two Murphi models
before the RTL is written. The message model follows descriptors, subrequests,
vault commands, returns and response lines as messages. A message that
reaches a unit in a state that cannot take it, such as an element that is not
next in element order or an index word for a full write queue, stops the
check. The pipeline model follows one partition cycle by cycle, from the
request queue to the return port. Both are in ``model/murphi`` and are checked
with rumur.

``make model`` builds and runs both models. It installs the Debian package
rumur when the command is missing, compiles the generated verifier with
``-O2 -mcx16`` and runs it on four threads. A run fails on any property
violation, any error of the verifier or a run longer than 300 s. The target is
not part of CI. Logs and generated files are written to ``build/murphi``.

Each rule that the models showed to be necessary is a constant of its model,
set to ``true``. ``make model`` then runs the model again with each of these
constants set to ``false``, on one thread so that the trace stays short, and
that run must stop on the property named in section 4. Every check of the
models has therefore been seen to fail.

2 Message model
===============

2.1 Contents
------------

The model ``message_ordering.m`` contains the units listed below, each as
queues of messages that move one step at a time in any order that the rules
allow.

.. table::

   ===================== =========================================================
   Unit                  Modelled behaviour
   ===================== =========================================================
   link_ingress          Gather, scatter, indexed gather and configuration packets.
                         A scatter is a header beat and a data beat
   descriptor_queue      FIFO of descriptors, configuration included
   descriptor_engine     Applies a configuration, issues index fetches against
                         index credits, hands descriptors to address_gen
   address_gen           Element addresses in element order, from the descriptor
                         or from an index word
   steer_xbar            One skid entry for each partition, vault number written
                         to the vault-number FIFO for each element
   Partition             Request queue with credits, issue of any entry whose bank
                         has no older queued entry, vault command, read return,
                         return buffer in allocation order
   Vault                 Four cells, each holding the number of its last
                         writer. A command is executed when it issues
   index_buffer          Index write queue and index buffer. Index words from
                         several partitions may arrive in one step
   staging               Holding register and word FIFO for each vault
   link_egress           Merge in vault-number order, response lines, error flags
   Resets                One vault reset alone and one link reset alone, each at
                         any point of a run
   ===================== =========================================================

Two address maps stand for the 8-byte and 16-byte vault interleaves, and a
configuration packet switches from one to the other. The four addresses land
on the four cells (two vaults of two banks) in a different order under each
map. The index vector holds two words, 1 and 2, which lie in different vaults
under the two maps. At the 8-byte interleave the two index words lie in both
vaults, and at the 16-byte interleave both lie in vault 0.

2.2 Sizes
---------

The model is run at the sizes listed below, the smallest at which requests
meet on one address, one bank, one queue and one return port.

.. table::

   ============================== =======
   Quantity                       Value
   ============================== =======
   Vaults                         2
   Banks in each vault            2
   Addresses                      4
   Descriptors in one run         2
   Elements in one descriptor     1 or 2
   Descriptor queue               2
   Partition queue                2
   Return buffer                  3
   Index buffer words (credits)   3
   Index write queue              2
   Vault-number FIFO              3
   Staging words for each vault   2
   ============================== =======

A response is one line, because a descriptor has at most two elements.

2.3 What it leaves out
----------------------

A run with three descriptors explored 54.7 million states in 300 s and still
held 7.7 million states in its queue, so the model was cut to two descriptors.
Orders that need three descriptors in flight, such as a configuration between
two data descriptors that are both still in the unit, are not checked.

The model also leaves out the following:

* Bank timing. Any queued entry whose bank has no older queued entry may
  issue. The pipeline model covers the timing.
* The gearbox. An issued command is executed at once, so a write issued and
  not yet sent at a vault reset is not modelled. Only reads fail at a vault
  reset here.
* The order of read beats. They may return in any order, which includes the
  command order of the vault, because data lands in the slot of its entry.
* Indexed scatters, 4-byte elements and responses of more than one line.
* The read of the index write queue by address_gen, which changes timing and
  not order.
* The staging SRAM port schedule and the read-ahead of link_egress. A write
  completion takes an element place in its vault's return stream.
* Core reset, which clears every domain and leaves no ordering question.

2.4 Properties
--------------

The properties of the message model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Property
     - Kind
   * - An access reaches its cell after every older access to that cell and before every younger write to it, so a read after a write sees the write
     - Assertion at the vault command
   * - A failed element never reaches the vault
     - Assertion
   * - A configuration is applied only when every element of every earlier descriptor has reached its partition queue
     - Assertion
   * - Every element is steered with the map of its own descriptor
     - Assertion
   * - Elements leave link_egress in element order and lines leave in descriptor order
     - Assertion
   * - After a link reset the next line belongs to the first descriptor received after it
     - Assertion
   * - Error flags of elements and lines equal the failed elements, and a failed gather element reads as zero
     - Assertion
   * - A gather element carries the data read at its command
     - Assertion
   * - Every index fetch holds one index credit
     - Invariant
   * - The index write queue never overflows
     - Assertion
   * - Every state that still holds work has a next step
     - rumur deadlock check

Every rule of the model moves an element forward or uses up a budget, so its
state graph has no cycle. A state that holds work and has no next step is
therefore a deadlock, and rumur reports it as one.

3 Partition pipeline model
==========================

3.1 Contents
------------

The model ``partition_pipeline.m`` steps one ``gsu_channel`` by one
``clk_core`` cycle at a time. In each cycle the top may send one subrequest
against a credit, to either bank, as a read or a write, and drives
``rsp_ready`` high or low. The cycle holds the stages listed below.

.. table::

   =============== ================================================================
   Stage           Modelled behaviour
   =============== ================================================================
   Input register  Subrequest from the top, allocated into the queue next cycle
   request_queue   Entries of bank, direction and return slot, freed at issue
   Age matrix      One bit for each pair of entries, set at allocation
   Ready vector    Registered, from the bank timers and the grant bypass
   issue_pick      Oldest ready entry, one grant in each cycle
   bank_table      Busy timer for each bank, loaded at the grant
   vault_gearbox   Four slots, one for each core cycle, sent as one beat every
                   fourth core cycle
   Vault           Read beat three vault cycles after its command beat. A write
                   completes when its beat is sent
   return_buffer   Slots in allocation order, retired to the top while
                   ``rsp_ready`` is high
   Credits         Held by the top, returned by the partition
   =============== ================================================================

3.2 Sizes
---------

The model is run at the sizes listed below.

.. table::

   ============================== ====================
   Quantity                       Value
   ============================== ====================
   Queue entries                  3
   Banks                          2
   Return buffer slots            4
   Bank busy time (``busy``)      6 core cycles
   Timer load                     8 core cycles
   Read latency                   3 vault cycles
   ============================== ====================

Three entries are the fewest in which two entries of one bank wait while an
entry of the other bank passes them. A second run uses four banks and a busy
time of 4 core cycles. Only there can the gearbox send a beat of four
commands, because with two banks and a busy time of 6 each bank is granted at
most once in two beats.

3.3 What it leaves out
----------------------

The model has no vault reset, no index fetches and no error flags, because
none of them changes the pick, the timers or the retire order. It checks the
busy times 6 and 4. The return slots are numbered from the retire pointer, so
a retire renumbers every slot, which keeps one copy of each state in place of
four rotated ones. The RTL uses a circular pointer instead.

3.4 Properties
--------------

The properties of the pipeline model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Property
     - Kind
   * - A grant is made in every cycle in which an entry's bank is free
     - Assertion
   * - The granted entry's bank is free
     - Assertion
   * - Entries of one bank issue oldest first
     - Assertion
   * - Two commands to one bank are at least ``ceil(busy / 4)`` beats apart at the vault port
     - Assertion
   * - No read beat or write completion lands in a filled slot
     - Assertion
   * - The request queue and the return buffer never overflow
     - Assertion
   * - The top's credits never exceed the free queue entries
     - Invariant
   * - Every unfilled return slot has exactly one owner in the queue, the gearbox or the vault
     - Invariant
   * - The ready vector shows only entries whose bank is free
     - Invariant
   * - When the top stops sending and holds ``rsp_ready`` high, the partition empties within 64 cycles
     - Invariant

The drain property simulates the partition inside the check. It is evaluated
only at the start of a vault cycle with the input register empty, because
every drain passes through such a state and every state on it is reachable.

4 Results
=========

The runs of ``make model`` gave the results listed below, on four threads for
the full runs and one thread for the runs with a switch off.

.. table::

   ==================== ============================== ========== ======= ===================
   Model                Switch off                     States     Time    Outcome
   ==================== ============================== ========== ======= ===================
   partition_pipeline   none                           1,479,170  35 s    No error
   partition_pipeline   none, 4 banks, busy 4          1,942,421  51 s    No error
   message_ordering     none                           6,529,926  38 s    No error
   partition_pipeline   ROUND_BUSY                     305        0 s     C1, spacing
   partition_pipeline   BANK_BYPASS                    61         0 s     C2, ready vector
   partition_pipeline   CREDIT_HOLD                    7,224      0 s     C3, overflow
   message_ordering     CONFIG_WAITS_FOR_ADDRESS_GEN   8,824      0 s     C4, configuration
   message_ordering     HOLDING_READ                   1,492,251  26 s    C5, deadlock
   message_ordering     INDEX_CREDITS                  5,743,952  102 s   C6, deadlock
   message_ordering     INDEX_QUEUE_STALL              2,338,398  43 s    C7, overflow
   ==================== ============================== ========== ======= ===================

The whole target ran in 5 min 29 s. The run with ``INDEX_CREDITS`` off uses an index buffer of two words. With
three words and two descriptors the circular wait cannot form, because index
words of one vault return in allocation order.

5 Decisions
===========

5.1 Configuration waits for address generation
----------------------------------------------

A configuration is applied only when address_gen holds no descriptor,
steer_xbar is empty and every partition reports ``req_empty``. The rule of the
architecture plan, section 2, which waits only for steer_xbar and the partition
queues, applies a new
interleave while an earlier descriptor is still in address_gen. An indexed
gather whose index fetches have all left the queues is the usual case, since
its elements are steered only when the index words return. The interface
specification, section 4.3, gives the outcome, and this rule is the one that
meets it.

5.2 Lone elements in a holding register
---------------------------------------

link_egress reads an element straight from a vault's holding register when
that vault's word FIFO is empty. The last-element mark reaches only the vault
of the last element, so an earlier element of the same descriptor can wait
alone in another vault's holding register for a partner that never comes. At
full size a gather of 6 elements at 8-byte interleave leaves elements 2 and 3
alone in vaults 2 and 3. The partial write on the mark is kept, and the mark
travels with the element in its tag.

5.3 Index write queue stall
---------------------------

Index returns are accepted in a cycle only when the index write queue can take
one word from every partition. With a queue of one entry for each vault, that
means an empty queue. Credits guarantee a free word in the index buffer, so the
queue always drains and the stall always ends. The queue writes one word in
each cycle, so the stall costs no rate beyond that of the write port.

5.4 Credit held while the return buffer is full
-----------------------------------------------

The partition returns ``req_credit`` when an entry issues only while both the
queue and the return buffer can take one more subrequest. Otherwise the credit
is held and returned after a retire. Credits returned at every issue let the
top send against them while ``rsp_ready`` is low, and the return buffer
overflows. This refines ``req_credit`` of the interface specification,
section 11, which returns one credit for each freed queue entry.

5.5 Bank timer load and ready bypass
------------------------------------

The bank timer is loaded at the grant so that the bank can be granted again
``4 * ceil(busy / 4)`` core cycles later. Because the ready vector is a
register, the timer is loaded with one cycle less, and the ready bit is
computed from timers that reach zero in the next cycle with the bank of this
cycle's grant removed. A load of the configured busy time itself,
as the architecture plan, section 2, gives it, breaks the spacing of the
interface specification, section 5.

5.6 Failed index words
----------------------

A failed index word reads as zero. Its element is steered by the address of
the array base, carries ``req_error`` and makes no vault access, so it keeps
its place in element order.

6 Counterexamples
=================

Each counterexample found by the models becomes a testbench test. They are
listed below with the test that must cover each one. The scenarios give the
essential steps, and rumur's trace also holds steps that do not matter to the
failure.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Scenario
     - Test
   * - C1
     - With ``busy`` 6 and timers loaded with 6, three reads to one bank sent in consecutive cycles are granted at core cycles 2, 8 and 14 and leave in beats 0, 2 and 3, one beat apart where two are required
     - Partition run of back-to-back subrequests to one bank for every ``busy`` from 1 to 8, with an assertion on beat spacing at the vault port
   * - C2
     - Without the grant bypass, a second read to the same bank is marked ready in the cycle of the first grant and issues in the next cycle
     - Partition run of two subrequests to one bank in consecutive cycles, with an assertion of one grant per bank within the busy time
   * - C3
     - With ``rsp_ready`` low, five subrequests (banks 0, 1, 0, 0, 0) are accepted against credits returned at issue and the fifth finds the four-slot return buffer full
     - Partition run with ``rsp_ready`` held low under a continuous stream, then released, checking every return and its order
   * - C4
     - A gather of one element is followed by a configuration. The gather waits in address_gen with the queues empty, the new interleave is applied first and the element is steered with it. An indexed gather whose index words are still out fails the same way
     - Top run with a configuration that changes ``vault_shift`` right behind a strided gather and behind an indexed gather, checking the data of both
   * - C5
     - A gather of two elements sends element 0 to vault 0 and element 1, the last, to vault 1. Element 0 waits alone in vault 0's holding register and link_egress waits for it
     - Top run of gathers with counts 1 to 9 at 8-byte interleave, and indexed gathers whose elements each fall in a different vault
   * - C6
     - Without index credits and with two index words, two indexed gathers of two elements fetch four words. Word 1 of each returns first and fills the buffer, so word 0 of the first waits in the write queue and address_gen waits for it
     - Top run of a hot-bank indexed gather at maximum count, with link stalls
   * - C7
     - Without the stall, one index word enters the write queue and, before it drains, two more return from both partitions at once, so three words meet a queue of two
     - Top run of indexed gathers at 16-byte interleave whose index words return from all partitions in one cycle, with an assertion on the write queue depth
