.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Nakhodka-GSU integration notes
================================

1 Design
========

Nakhodka-GSU reaches chip integration as one hard block, ``gsu_top``, of
639.9 x 193.59 um. Its layout holds the four ``gsu_channel`` partitions of
147.312 x 72.09 um in a row along its south edge and the shared logic and
seven SRAMs in the strip above them. The chip places ``gsu_top`` alone. The
partition's views are handed over as well, because the top can be timed
flat or on them.

``make handoff`` writes the views listed below to ``build/handoff``. Each
Liberty view is written at the slow, typical and fast corners (SS, TT, FF),
one corner a session.

.. table::

   ======== ===================================== ==========================================
   View     gsu_top                               gsu_channel
   ======== ===================================== ==========================================
   GDS      Layout with the partitions merged     Layout
   LEF      Abstract                              Abstract
   Liberty  Functional mode                       Functional mode, shift mode, and both
                                                  modes merged for the top's timing
   Netlist  Final netlist, chains stitched,       Final netlist, chains stitched
            partitions as black boxes
   SPEF     Extracted from the final layout       Extracted from the final layout
   SDC      ``func`` and ``shift``                ``func`` and ``shift``, with the file of
                                                  measured ``clk_vault`` latencies
   ======== ===================================== ==========================================

The design is not signed off. The last full run, r20, ended SIGNOFF OPEN at
both levels on the older clock structure, in which each partition had scan
clock muxes of its own. The structure described here, with one scan clock mux
at the top's ``clk_core`` root, and the top's power grid by region have been
taken only to global route, in trials r21a, r21c, r21g and r21h. Figures from
those trials rest on global-route parasitics, and figures of run r20 describe
a layout that the next full run will replace. SRAM timing rests on the kit's
typical-only views and is an estimate at every corner.

Each SDC file of the hand-off stands alone. Its clock latencies and port
delays are written out for the slow, typical and fast corners, and the
corner is chosen by the Tcl variable ``timing_corner``, which must be set to
``slow``, ``typical`` or ``fast`` before the file is read (flow chapter,
section 9.6).

2 Pins
======

The top's pins are listed below. Spans are in um along the edge from its west
or south end. North and south pins are on M5 and M7, west and east pins on
M4 and M6. North and south pins keep 0.1 um clear of each M5 and M7
supply strap pair.

.. table::

   ============================================================= ======= ============ ==================================
   Ports                                                         Edge    Span (um)    Layers
   ============================================================= ======= ============ ==================================
   ``link_req_*``                                                North   173 to 313   M5, M7
   ``clk_core``, ``scan_clk``, ``rst_*``, ``scan_mode``,          North   313 to 327   M5, M7
   ``scan_en``, ``clk_link_out``
   ``link_rsp_*``                                                North   327 to 467   M5, M7
   ``scan_in[15:0]``, ``scan_out[15:0]`` (top chains)            North   467 to 489   M5, M7
   ``scan_in``, ``scan_out`` bits 16 to 25 (partition 0)         North   89 to 113    M5, M7
   ``scan_in``, ``scan_out`` bits 26 to 35 (partition 1)         North   137 to 161   M5, M7
   ``scan_in``, ``scan_out`` bits 36 to 45 (partition 2)         North   491 to 515   M5, M7
   ``scan_in``, ``scan_out`` bits 46 to 55 (partition 3)         North   563 to 587   M5, M7
   ``dsw_in[287:0]``                                             West    2 to 70.3    M4 and M6 in turn, in bit order
   ``dsw_out[287:0]``                                            East    2 to 70.3    M4 and M6 in turn, in bit order
   ``vault0_*``, ``clk_vault0_out``                              South   11 to 156.4  M5, under partition 0's pins
   ``vault1_*``, ``clk_vault1_out``                              South   168.2 to     M5, under partition 1's pins
                                                                         313.6
   ``vault2_*``, ``clk_vault2_out``                              South   325.5 to     M5, under partition 2's pins
                                                                         470.9
   ``vault3_*``, ``clk_vault3_out``                              South   482.7 to     M5, under partition 3's pins
                                                                         628.1
   ============================================================= ======= ============ ==================================

The vault ports and the partitions' scan ports are wires to the partition
pins with no buffer between. Bits 1:0 of each 32-bit slot address on
``vaultN_cmd_addr`` are tied low inside the partitions, because every access
is aligned to at least 4 bytes. The unit uses M1 to M7 over its whole area,
so chip wires can cross it only above M7.

The partition's pins are on M3 and M5, as listed below. Spans are in um from
the partition's west corner.

.. table::

   =============================================================== ======= ===============
   Ports                                                           Edge    Span (um)
   =============================================================== ======= ===============
   ``req_*``                                                       North   53.2 to 71.2
   ``clk_core``, ``core_rst``, ``div_clear``, ``vault_rst_n``,     North   71.2 to 76.2
   ``scan_mode``, ``scan_en``
   ``rsp_*``                                                       North   76.2 to 90.2
   ``cfg_*``, ``scan_in[9:0]``, ``scan_out[9:0]``                  North   90.2 to 97.2
   ``vault_cmd_*``, ``vault_wr_*``                                 South   4 to 72.7
   ``clk_vault``, ``clk_vault_out``                                South   72.7 to 74.7
   ``vault_rd_*``                                                  South   74.7 to 143.4
   =============================================================== ======= ===============

3 Port timing
=============

The budgets at the top's ports are listed below. The minimum delays are 0.
Each budget counts from the mean arrival of its clock at the unit's
registers on the built tree. The working constraints find that arrival with
the sign-off command's SDC helper, and the hand-off files carry it as a
number for each corner, with the reference register named in a comment. The
constraints drive every input, the clocks included, with
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

.. table::

   ============ ===================================================== ================== ========= =========
   Interface    Ports                                                 Clock              Input     Output
   ============ ===================================================== ================== ========= =========
   Link         ``link_req_*``, ``link_rsp_*``                        clk_link_out       900 ps    900 ps
   Die-switch   ``dsw_in``, ``dsw_out``                               clk_core           550 ps    550 ps
   Vault N      ``vaultN_rd_*`` in, ``vaultN_cmd_*``, ``vaultN_wr_*`` clk_vaultN_out     1600 ps   1600 ps
                out
   Scan         ``scan_in``, ``scan_out``, shift mode                 scan_clk           3000 ps   3000 ps
   ============ ===================================================== ================== ========= =========

The vault and link budgets count from ``clk_vaultN_out`` and ``clk_link_out``
at their ports (sections 4.3 and 4.4).
The scan budget is the project's own, and in shift mode every functional port
is held to the same 3 ns against ``scan_clk``. The resets carry a 1 ns bound
with no hold check in both modes, and so do ``scan_clk``, ``scan_in`` and
``scan_out`` in the functional mode.

4 Clocks
========

4.1 Clocks at the ports
-----------------------

The clocks at the top's ports are listed below with their SDC names.

.. table::

   ================== ===== ========= ========= ==========================================================
   Clock              Dir   Period    High time Source
   ================== ===== ========= ========= ==========================================================
   ``clk_core``       in    1000 ps   500 ps    The chip's 1.0 GHz clock, on the north edge
   ``scan_clk``       in    10000 ps  5000 ps   The test controller, asynchronous, used in shift mode only
   ``clk_link_out``   out   2000 ps   500 ps    The root of the link tree, delayed to the link registers'
                                                arrival
   ``clk_vaultN_out`` out   4000 ps   2000 ps   The loop from partition N's ``clk_vault_out`` to its
                                                ``clk_vault`` pin, delayed to the vault registers' arrival
   ================== ===== ========= ========= ==========================================================

``clk_core`` enters at the root scan clock mux beside the port, which feeds a
balanced trunk to the four partition ``clk_core`` pins and the top's own
tree. No cell is clocked straight from the port. ``clk_link`` is high in the
first half of every other ``clk_core`` cycle, so ``clk_link_out`` has a duty
cycle of 25 %, and the unit launches and captures link data on its rising
edge.

After ``rst_core_n`` is released, and after ``scan_mode`` falls, all five
divided clocks start in one phase. Counting the ``clk_core`` edge at which the
released input is first sampled as edge 0, ``clk_link_out`` and every
``clk_vaultN_out`` first rise on edge 6, and then on every second and every
fourth edge, so each vault clock edge falls on a link clock edge
(*Nakhodka-GSU interface specification*, section 3). The four-state netlist
simulation shows this phase after every release on the synthesized netlists
of run r26 when the registers of section 5 start at 0 or 1. The final
netlists have not yet been simulated.

Both forwarded clocks stop low while the dividers are cleared. In a core
reset they stop 12 ``clk_core`` edges after the synchronized core reset
rises, or 13 for a ``clk_vaultN_out`` that rose on edge 11, so every high
phase is whole, and stay low until edge 6 of the release (*Nakhodka-GSU clocks, resets
and constraints*, section 4.2). In shift mode the forwarded ports carry
``scan_clk``, because ``scan_mode`` holds the link clock gate open and each
partition's vault clock mux takes its ``clk_core`` pin through a delay cell in
place of the divider.

4.2 Latency and skew
--------------------

The clock latencies are listed below, counted from the top's ``clk_core``
port. The trunk and partition budgets are the latency split of the
*Nakhodka-GSU design review*, row P5, and the two insertion limits are the
specification's. The flat figures of trial r21c are sums of the two
levels, the top's arrival at the partition pin plus the partition's own
arrival from the pin, with 3 ps for the vault loop, because flat timing needs
routed netlists and SPEF.

.. table::

   ================================================ ======= ===================== ===================== =====================
   Point                                            Budget  SS                    FF                    Run
   ================================================ ======= ===================== ===================== =====================
   Trunk, port to the partition ``clk_core`` pins   250 ps  279.7 to 283.8 ps     174.6 to 191.5 ps     trial r21c
   Partition pin to its core registers              330 ps  293.2 to 350.4 ps                           trial r21c
   ``clk_core`` insertion of the partition view             351.2 ps                                    trial r21c
                                                            (run r20: 406.2 ps)
   ``clk_core`` at the partition registers, flat    600 ps  634.2 ps              475.1 ps (run r20)    trial r21c
                                                            (run r20: 751.7 ps)
   Top's own ``clk_core`` registers                         620.6 to 688.9 ps                           trial r21c
   Link registers (mean)                                    633.9 ps                                    trial r21c
   Die-switch registers                                     639.9 to 646.3 ps     413.0 to 418.5 ps     trial r21c
   Partition pin to ``clk_vault_out``                       179.0 ps              103.5 ps              trial r21c
   Partition pin to ``clk_vault``, through the view         206.3 ps              122.7 ps              trial r21c
   ``clk_vault`` pin to the vault registers                 168.0 to 196.5 ps                           trial r21c
   ``clk_vault`` at the partition registers, flat   700 ps  669.5 ps              549.2 ps (run r20)    trial r21c
                                                            (run r20: 970.3 ps)
   ``clk_vaultN_out`` at its port                           685.4, 698.3 ps                             trial r20d
                                                            (vaults 0 and 3)
   ``clk_link_out`` at its port                             not yet measured
   ================================================ ======= ===================== ===================== =====================

The partition view's figure is the view's ``max_clock_tree_path``. The
insertion delay of the top's own Liberty view has not been read in any run.
In trial r21c the ``clk_core`` skew across both levels read 116.0 ps against
100 ps, the crossing skew between ``clk_core`` and ``clk_vault`` 85.1
ps at SS and 63.9 ps at FF against 80 ps, and the die-switch port registers
stood within 3.6 ps of their mean against 50 ps (run r20: 57.6 to 71.2 ps).
Trial r20d ran on views of a partition with the older clock structure, so the
arrival of ``clk_vaultN_out`` at its port has not yet been measured on the
current one.

4.3 Forwarded vault clocks
--------------------------

The top pads each ``clk_vaultN_out`` port buffer with delay buffers until its
output arrives at the ``clk_vault`` pin's arrival plus the ``clk_vault``
insertion of the partition's slow view, so the edge at the port stands with
the partition's vault registers at SS. The vault budgets of section 3 count
from that edge. A vault controller clocked by ``clk_vaultN_out`` must
therefore launch its read data no earlier than its own clock edge at the
port. At global route of trial r20d, vault port hold stood at +92.0 ps on the
read data and +47.8 ps on the command and write data at SS, and at +35.7 ps
and +20.2 ps at FF. Before the clocks were forwarded, sign-off of run r20 read
-230.5 ps at SS on the read data.

4.4 Forwarded link clock
------------------------

``clk_link_out`` has a buffer of its own beside the port, on the root net of
the link tree. The top pads it with delay buffers until its output arrives
with the mean ``clk_link`` arrival at the link registers, so the edge at the
port stands with the link registers at SS, as the vault clocks do. The link
budgets of section 3 count from that edge, so the link controller must
launch its request data no earlier than its own clock edge at the port. No
run has yet measured the port's arrival on a routed layout.

4.5 Vault clock latency in the partition's constraints
------------------------------------------------------

The partition's functional SDC gives the ``clk_vault`` port a source latency
for each corner, which stands for the root buffer, the divider, its wire to
the south edge and the loop through the top. The figures were measured in
flat timing of run r20 and are listed below.

.. table::

   ======= ========== ==========
   Corner  Late       Early
   ======= ========== ==========
   SS      275.9 ps   237.0 ps
   TT      184.4 ps   158.4 ps
   FF      131.3 ps   112.6 ps
   ======= ========== ==========

On the current structure the same path reads 206.3 ps at SS and 122.7 ps at
FF through the view (trial r21c), so the slow corner's late figure stands
about 70 ps above it until the next full run measures the path again. The
latency file stops with an error in a session of one corner that does not
name it, in ``FLOW_CORNER`` (``slow``, ``typical`` or ``fast``) or in the
sign-off's corner variable.

5 Resets
========

Each reset input is asynchronous, active low and synchronized inside the
unit. The interface specification sets no order between them, and the
testbench applies them alone and together at their minimum lengths. The
minimum lengths (*Nakhodka-GSU interface specification*, section 9.1) and
the release of each domain (clock and reset chapter, sections 4.2 and 4.3)
are listed below.

.. table::

   ================ ================ ========================== ============================= =====================================
   Reset            Clears           Minimum assertion          Last transfer after the fall  Release
   ================ ================ ========================== ============================= =====================================
   ``rst_core_n``   The whole unit   16 ``clk_core`` cycles     Fourth ``clk_link`` edge on   The core reset ends on ``clk_core``
                                                                the link ports, fourth        edge 6 of section 4.1, and the link
                                                                ``clk_vaultN`` edge on the    domain runs from edge 14
                                                                vault ports
   ``rst_link_n``   The link domain  8 ``clk_link`` cycles      Third ``clk_link`` edge       Three ``clk_link`` edges after the
                                     (16 ns)                                                  synchronized reset falls
   ``rst_vaultN_n`` Vault domain N   8 ``clk_vaultN`` cycles    Third ``clk_vaultN`` edge     Two ``clk_vaultN`` edges after the
                                     (32 ns)                                                  input rises
   ================ ================ ========================== ============================= =====================================

No port accepts a transfer while the logic behind it is in reset, and
``link_req_ready`` is low while the core or the link domain is in reset. The
link and vault domains leave a core reset at least three of their own clock
edges after the divided clocks restart.

A four-state simulation of the unit must start the following registers at 0
or 1, since from X they never become known: every clock-control register
(``noscan_`` in its name, 16 at the top and 6 in each partition);
``link_rst``, ``u_link_ingress.link_ready_reg`` and
``u_link_egress.line_valid`` at the top; and in each partition every
``vault_cmd_*`` and ``vault_wr_*`` register, ``beat_valid``, and
``u_vault_clock.u_vault_reset_sync``. Each divider clear waits for quiet ports,
and those ports are reset only on the divided clock that the clear holds. From
all X, ``clk_vaultN_out`` and the vault command ports stay unknown through
every later reset and scan shift, and ``clk_link_out``, ``link_req_ready`` and
``link_rsp_valid`` until the first scan shift. Every 0 and 1 start leaves that
loop within two ``clk_core`` edges.

A link reset alone clears the packet parser, the partly received packet and
the partly sent response line. Every descriptor received before it loses its
remaining response lines, and the first line after the reset belongs to the
first descriptor received after it, so the link controller must drop its
record of the earlier requests (interface specification, section 9.2).

A scan shift leaves every scanned register holding test data, so
``rst_core_n`` is applied after a scan test as section 7 gives.

6 Vault and link controllers
============================

Each vault controller is clocked by ``clk_vaultN_out``. It must take a command
beat at every rising edge, execute the slots of a beat in slot order, and
answer a beat that holds a read with one read beat in the third
``clk_vaultN`` cycle after it (12 ns), in command order and never stalled
(interface specification, section 7.2). The unit spaces two commands to one
bank by ``ceil(busy / 4)`` vault beats from the configured busy time, and the
controller must add no bank timing of its own.

Each vault controller must be reset together with ``rst_vaultN_n``, from the
same pin. The unit counts the command beats of the three ``clk_vaultN`` edges
that follow the fall of ``rst_vaultN_n`` as sent, so the controller must
execute them, and its reset path must be at least as slow as the unit's
two-stage synchronizer. Its own reset takes effect on the third of those edges
or later, while ``rst_vaultN_n`` is still low. No read beat from before the controller's reset may
arrive after it. A core reset alone needs no reset of the controllers. The
unit sends no command beat after the fourth ``clk_vaultN`` edge that follows
the fall of ``rst_core_n``, and it ignores the read beats still pending while
the vault domain is held in reset, including those that arrive after the
clock restarts (verification chapter, section 3).

The link controller must clock its side of both link buses with
``clk_link_out``. The unit frames packets by opcode and count and does not
read ``link_req_last``. Once the link controller has begun a scatter packet
it must send all of its data lines, because the unit waits for them.

During scan shift the vault and link ports carry chain data and the
forwarded clocks carry ``scan_clk``, so both kinds of controller must ignore
the unit until the test ends.

7 Scan
======

The chains are listed below. ``scan_in[k]`` starts chain k and
``scan_out[k]`` ends it, and bits ``10k+16`` to ``10k+25`` serve partition k.
The specification's limit is 1,000 flops a chain.

.. table::

   ================ ============ ======= ================= ============ ===================
   Level            Scan bits    Chains  Flops a chain     Scan flops   Run
   ================ ============ ======= ================= ============ ===================
   gsu_top          0 to 15      16      930 to 942        15,086       trials r21a, r21n
   Partition k      10k+16 to    10      699 to 950        9,245 each   trial r21n
                    10k+25
   Whole unit       0 to 55      56      699 to 950        52,066       trial r21n
   ================ ============ ======= ================= ============ ===================

The scan flops have only an inverted output, so each chain inverts at every
flop, and a chain of odd length comes out inverted. A ``DLLx1`` lockup latch
stands where a chain moves from one clock tree to another. The clock-control
registers, whose names contain ``noscan_``, are left off the chains, 16 in
the top and 6 in each partition. The scan flush on the placed
netlists of trial r21n passed all 56 chains with their lengths and
inversions. The final netlists of the current structure have not yet been
flushed.

The test controller must follow the rules listed below (interface
specification, section 3, and clock and reset chapter, section 5):

* ``scan_mode`` is static in each mode and changes only while ``scan_clk`` is
  stopped low.
* ``scan_mode`` falls only while ``clk_core`` is stopped low as well, and
  ``clk_core`` starts again once ``scan_mode`` has settled. The root mux is
  an AND-OR cell and would otherwise pass a short ``clk_core`` pulse to every
  register.
* ``clk_core`` may run while ``scan_mode`` rises.
* After a scan test, ``rst_core_n`` is held low for at least 16 ``clk_core``
  cycles after ``scan_mode`` falls, before functional traffic.

``scan_clk`` raises ``div_clear`` on its third edge after ``scan_mode`` rises,
whether or not ``clk_core`` runs, and the dividers are held cleared from the
fifth edge on. Both modes hold ``scan_en`` by case analysis, so its own
transitions are not timed. A scan shift disturbs the die-switch bus
(section 9).

8 Power
=======

The top's grid ends at M7, because M8 and above belong to the die's grid,
and the die's grid must feed it where it lands on the M7 straps. The layers
are listed below as the flow has drawn them since trial r21g. Run r20's
layout had M5 straps of 0.12 um, M6 and M7 straps of 0.288 um and no SRAM
straps.

.. table::

   ====== ========================== ======== ================== ==============================================
   Layer  Region                     Width    Pitch              Function
   ====== ========================== ======== ================== ==============================================
   M1, M2 Cell rows, both levels     rails    0.54 um            Cell supply
   M5     Partition                  0.12 um  5.4 um, pairs      Partition supply pins
                                              from 1.98 um
   M5     Top, where no block stands 0.312 um 5.4 um
   M5     Over each SRAM             0.216 um 1.08 um            Joins the SRAM's M4 pins to the strip's M6
   M6     Strip                      0.544 um 5.4 um
   M6     Partition row              0.288 um 5.4 um, offset     Lands on the partitions' M5 pins
                                              2.106 um
   M7     Whole die                  0.544 um 10.8 um, pairs     Top supply pins, fed by the die's grid
   ====== ========================== ======== ================== ==============================================

The IR analysis takes the supply from 80 landings of each net on the M7
straps, on a 40 um pitch. They stand in five rows at y = 20 to 180 um and in
16 columns from x = 24.68 um (VSS) and 25.32 um (VDD) to 618.68 um and
619.32 um, as ``signoff/gsu_top.sources.toml`` lists them. A die grid that
lands elsewhere needs the analysis to be run again with its own points.

In the sign-off's power check of run r20, with the workload's activity at
the typical corner (0.70 V), the whole unit drew 110.0 mW, the four
partitions' 8.0 mW each included. That is 157 mA on VDD and back on VSS, or
about 2.0 mA a landing on average. Each partition takes its 11.4 mA through
its M5 pins.

The specification's static drop limit of 3 % per rail is shared between the
levels as listed below, because the partition's drop from its M5 pins adds to
the top's drop to those pins. The analysis treats each landing as an ideal
source, so the drop in the die's grid up to the landings lies outside the
3 %.

.. table::

   =========== ====== ========== ======================================== =====================================
   Level       Share  At 0.70 V  Figure                                   Run
   =========== ====== ========== ======================================== =====================================
   gsu_top     2.2 %  15.4 mV    4.29 % VDD, 4.22 % VSS, at the index     run r20, sign-off ir
                                 buffer's register file
   gsu_top     2.2 %  15.4 mV    1.89 % VDD, 1.89 % VSS                   trial r21g, the grid by region
                                                                          rebuilt on run r20's layout
   gsu_channel 0.8 %  5.6 mV     passes                                   run r20, sign-off ir
   =========== ====== ========== ======================================== =====================================

The grid by region has not yet been placed and routed in a full run, and its
figure rests on run r20's layout and power.

9 Die-switch bus
================

``dsw_out`` equals ``dsw_in`` two ``clk_core`` edges earlier in the
functional mode, also through a core reset and while it is held (interface
specification, section 10). The two 288-bit stages have no reset and no
clock gate, and their latency is fixed at two cycles. A scan shift disturbs
the bus, so the neighbouring units must tolerate it or hold the bus off
during test.

Stage 1 stands in the west end column and stage 2 in the east end column.
Between them the bus runs on M6 over the partition row, which is the only
east-west layer that the partitions leave to the top, with a ``BUFx6f``
repeater in the middle of each of the three channels. The top's own
horizontal buses use the strip's M6, and over the partition row the bus is
given the M6 tracks that the supply straps leave free (the straps cover
16.2 % of them, trial r21g). Each bit takes one of the 100 tile rows of
the global router that no M6 strap touches, three bits to a row in 88 rows
and two in the other 12, and the flow gives each of the 1,152 stretches the route of
its row as its guide (*Nakhodka-GSU physical implementation*, section 6).

The bus figures at global route are listed below.

.. table::

   ============================================= ================== ==================
   Figure at global route                        Run r20            Trial r21g
   ============================================= ================== ==================
   Stretches on M6 over the row for 95 % of      432 of 1,152       1,152 of 1,152
   their span
   Bus pins over the slew limit, SS              190                0
   Worst bus slew, SS                            561 ps             171 ps
   ============================================= ================== ==================

After routing, sign-off of run r20 found 440 pins over the slew limit at SS,
most of them on the bus. The 550 ps budgets count from the mean ``clk_core``
arrival at the die-switch registers, 639.9 to 646.3 ps after the
``clk_core`` port at SS and 413.0 to 418.5 ps at FF in trial r21c, so the
neighbouring units' registers must be clocked near that latency for the
budgets to hold.

10 Not checked
==============

The items below are open or not yet measured. The sign-off items among
them stand in signoff/pending with their figures.

* No full run has been made of the current clock structure, the grid by
  region or the die-switch bus in its tile rows. Run r20 ended SIGNOFF OPEN,
  with the partition open on slack, clocks, electrical and sdc and the top on
  size, ir, slack, clocks, electrical and levels. The top's size check has
  passed since the planned size was corrected (55,531 cells against 112,000
  on the synthesized top of commit 6723b69).
* Setup at SS missed by 242.9 ps on the index loop at global route of trial
  r21c. The lane adders are since mapped by delay, which reads +202.6 ps
  after synthesis with ideal clocks and no wires (probe r21i), and this has
  not been placed.
* The trunk (279.7 to 283.8 ps against 250 ps), the ``clk_core`` insertion
  (634.2 ps against 600 ps), the ``clk_core`` skew (116.0 ps against 100 ps)
  and the crossing skew at SS (85.1 ps against 80 ps) miss in trial r21c.
* The arrival of ``clk_vaultN_out`` at its port has not been measured on the
  current structure, and that of ``clk_link_out`` in no run.
* The top's Liberty view exists for the functional mode only, and its
  insertion delay has not been read.
* The partition views carry no derates, and on run r20's layout they differed
  from flat timing by up to about 50 ps on the request inputs, against 10 ps
  in the flat timing check.
* The ``clk_vault`` latencies in the partition's constraints come from run
  r20's layout (section 4.5).
* The top's static drop is read on run r20's layout (section 8). The new via
  arrays of the wider M5, M6 and M7 straps and pin access beside the SRAM
  straps have not been checked against the deck.
* The die-switch bus has not been routed in detail, its inputs missed hold by
  97.2 ps at FF at global route in trial r21g, and 57 pins of the top, none
  of them on the bus, were over the slew limit at SS there.
* The partition's final utilization was 65.8 % in run r20 against 58 %. In
  its present outline it reads 59.7 % at global route (trial r21o), and the
  outline cannot grow without taking the top past 52 % or its die goal, so
  the partition's hold cells must fall instead.
* The four-state simulation has run on the synthesized netlists of run r26
  and the scan flush on the placed netlists of trial r21n, neither on final
  netlists. From an all-X start the four-state simulation misses (section 5).
* In shift mode the timer passes no clock edge through a clock gate whose
  test enable is held at 1, so flat timing reached 11,951 of 52,074 registers
  on ``scan_clk`` in run r20. The sign-off times them.
* The kit has no antenna rules, so the antenna check confirms only that
  nothing is reported.
