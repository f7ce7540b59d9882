.. ===========================================================================
.. clocking.rst : clocks, resets, modes and constraints
.. ===========================================================================

=================================================
Nakhodka-GSU clocks, resets and constraints
=================================================

1 Design
========

Every clock of the unit is derived from the ``clk_core`` port at 1.0 GHz. In
scan shift ``scan_clk`` takes its place at one clock mux, at the top's clock
root ahead of the trunk, so both modes clock every register through the same
trees. The top divides the muxed root by 2 for ``clk_link`` in
``clock_reset``, and each partition divides its ``clk_core`` pin by 4 for its
``clk_vault`` in ``vault_clock``. The dividers are never scanned and are
cleared together by ``div_clear``, so every divided edge falls on a known
``clk_core`` edge. Crossings between ``clk_core`` and a divided clock are
ordinary synchronous paths of one ``clk_core`` cycle, with no synchronizer and
no multicycle path. ``scan_clk`` is asynchronous and is used only in scan
shift.

The clocks are listed below with their SDC names.

.. table::

   ================== ======== ========= ============================================== ================
   Clock              Period   High time Defined on                                     Level, mode
   ================== ======== ========= ============================================== ================
   clk_core           1000 ps  500 ps    Port ``clk_core``                              Both, func
   clk_link_gate      1000 ps  500 ps    ``u_clock_reset.u_link_clock_gate.u_icg/GCLK`` Top, func
   clk_link           2000 ps  500 ps    ``u_clock_reset.u_link_clock_buffer/Y``        Top, func
   clk_link_out       2000 ps  500 ps    Port ``clk_link_out``                          Top, func
   clk_vault0..3      4000 ps  2000 ps   ``u_channelN/clk_vault_out``                   Top, func
   clk_vault0..3_out  4000 ps  2000 ps   Port ``clk_vaultN_out``                        Top, func
   clk_vault          4000 ps  2000 ps   Port ``clk_vault``                             Partition, func
   scan_clk           10000 ps 5000 ps   Port ``scan_clk``                              Top, shift
   scan_clk_vault0..3 10000 ps 5000 ps   ``u_channelN/clk_vault_out``                   Top, shift
   scan_clk           10000 ps 5000 ps   Port ``clk_core``                              Partition, shift
   scan_clk_vault     10000 ps 5000 ps   Port ``clk_vault``                             Partition, shift
   ================== ======== ========= ============================================== ================

2 Clock structure
=================

2.1 Top
-------

``u_clock_reset.u_core_clock_mux`` selects ``clk_core`` or, while
``scan_mode`` is high, ``scan_clk``. Its output ``clk_core_tree`` is the
root of the top's trunk to the four partition ``clk_core`` pins and of the
top's own tree. Every register of the top, the clock-control registers
included, is clocked from this root.

The link divider is a register on the muxed root that toggles on every edge
and enables an integrated clock gate on the root. ``clk_link`` is the gate
output, so it is high during the first half of every other ``clk_core`` cycle
(25% duty). The gate is used in place of the register output for two reasons.
The clock tree builder stops on a generated clock defined on a register
output, and a clock taken from a register output reaches its flops one
simulation step after ``clk_core``, which makes every core-to-link crossing
race in zero-delay RTL and netlist simulation. In shift mode ``scan_mode``
holds the gate's test enable high, so the link registers take the muxed root
through the same gate and tree as in the functional mode. The buffer behind
the gate drives the link tree and ``clk_link_out``, so the link controller
sees the same waveform. The cells that the flow and the constraints name are
listed below.

.. table::

   ================================================ ======================================================
   Pin                                              Function
   ================================================ ======================================================
   ``u_clock_reset.u_core_clock_mux.u_mux/Y``       Root scan clock mux, root of the trunk and the top's
                                                    tree (``clk_core_tree``)
   ``u_clock_reset.u_link_clock_gate.u_icg/GCLK``   Combinational copy of the root, master of ``clk_link``
   ``u_clock_reset.u_link_clock_buffer/Y``          ``clk_link`` source, root of the link tree
                                                    (``clk_link_tree``) and of the ``clk_link_out`` buffer
   ``u_channelN/clk_vault_out``                     ``clk_vaultN`` source, looped to ``u_channelN/clk_vault``
   ``u_channelN/clk_core``                          Muxed root into partition N, through the trunk
   ================================================ ======================================================

The names are those of the flat netlist, in which hierarchy levels are joined
by dots.

2.2 Partition
-------------

The partition's ``clk_core`` pin carries the top's muxed root in both modes.
It feeds the partition's core tree and one root buffer,
``u_vault_clock.u_divider_root_buffer``, which clocks the divide-by-4 counter
and its clear register close to the pin. The divider output passes the vault
clock mux and leaves through ``u_vault_clock.u_divider_buffer`` on
``clk_vault_out``. In shift mode the mux takes the root buffer's output
through ``u_vault_clock.u_scan_clock_delay`` instead, an HB3xp67 delay cell
that stands in for the divider's clock-to-output, so both modes pass the same
port, loop and vault tree and the vault registers keep their offset from the
core registers. The delay cell takes about 71 ps at SS, against 77 ps for the
divider register and the inverter behind it. The top returns the clock on
the ``clk_vault`` port, which is the root of the vault tree.

The layout gives every cell from the root buffer to ``clk_vault_out`` its LVT
twin (the root buffer, the divider output register, its inverter, the vault
clock mux and the divider buffer). In RVT that path took about 230 ps at SS
ahead of the vault tree, while the core tree starts at the pin, and the vault
registers could not come within the crossing skew of the core registers. In
LVT it takes 180 ps at SS and 104 ps at FF (run r21c).

2.3 Unscanned registers
-----------------------

The registers listed below are left off the scan chains. Their names contain
``noscan_``, and no other register name does. Every one of them is clocked
from the muxed root, those of the partition from its ``clk_core`` pin.

.. table::

   ====================================== ========= =====================================================================================
   Register                               Level     Function
   ====================================== ========= =====================================================================================
   ``noscan_core_reset_sync``             Top       Two-stage synchronizer of ``rst_core_n``
   ``noscan_scan_mode_sync``              Top       Two-stage synchronizer of ``scan_mode``
   ``noscan_clear_delay[7:0]``            Top       Delays the synchronized core reset for ``div_clear`` and for the hold of ``core_rst``
   ``noscan_div_clear``                   Top       ``div_clear`` source, sent to all four partitions
   ``noscan_link_port_clear``             Top       Copy of the partitions' ``div_clear`` port register
   ``noscan_link_divider_clear``          Top       Clear register of the link divider
   ``noscan_link_divider``                Top       Link divide-by-2
   ``u_vault_clock.noscan_port_clear``    Partition ``div_clear`` port register, on the core tree
   ``u_vault_clock.noscan_phase_clear``   Partition Core-side copy of the divider clear, for the phase count
   ``u_vault_clock.noscan_core_reset``    Partition ``core_rst`` registered for the two clear registers
   ``u_vault_clock.noscan_divider_clear`` Partition Clear register of the vault divider, behind the root buffer
   ``u_vault_clock.noscan_count``         Partition Vault divide-by-4, behind the root buffer
   ====================================== ========= =====================================================================================

The dividers and the clear register beside each are clock-generation
registers. Their outputs are clocks, so they are left out of the ``clk_core``
skew figure of flat timing. Every other register counts, the port registers
included.

3 Divider phase
===============

``div_clear`` passes through exactly two registers in front of each of the
five dividers: the port register on the core tree, then the clear register at
the divider. The top's link divider has the same pair. Each divider is held at
0 while its clear register is high, so all five restart on the same
``clk_core`` edge, after a core reset and after ``scan_mode`` falls alike. A
vault divider whose output is high when its clear register rises finishes
that high phase first.

A clear register takes the clear only while the ports of the domain that its
divider clocks are quiet: ``link_req_ready`` and ``link_rsp_valid`` low for
the link divider, and every ``vault_cmd_*`` and ``vault_wr_*`` bit low for a
vault divider. In scan mode it takes the clear at once, and while
``core_rst`` is low a clear register that is high stays high, so the clear is
kept through a scan exit. The partition's ``noscan_phase_clear`` takes the
same inputs as its divider clear register.

The edges after a release are listed below. Edge 0 is the ``clk_core`` edge
at which ``div_clear`` falls.

.. table::

   ====== ==============================================================
   Edge   Event
   ====== ==============================================================
   0      ``div_clear`` falls
   1      The five port registers fall
   2      The five divider clear registers fall
   4      First rising edge of ``clk_link`` and of every ``clk_vaultN``
   6, 8   Further rising edges of ``clk_link``
   8      Second rising edge of every ``clk_vaultN``
   ====== ==============================================================

Counted from edge 2, at which the dividers' own clear registers fall,
``clk_link`` rises on every even edge and ``clk_vaultN`` on edges 2, 6, 10 and
so on, as the interface specification states in section 3. Every
``clk_vaultN`` edge coincides with a ``clk_link`` edge.

``link_phase`` is a scanned copy of the link divider on ``clk_core_tree``. It
is high in the ``clk_core`` cycle that ends with a rising ``clk_link`` edge, so
the core side of each crossing knows the edge at which a link register loads.
It is low while the link divider's clear register is high. The partition's
``vault_phase`` counter is restarted by ``noscan_phase_clear``, which takes
the port register on the same edge as the divider's clear register.

4 Resets
========

4.1 Reset signals
-----------------

The reset signals made in ``clock_reset`` are listed below. All are active
high and synchronous.

.. table::

   ================= ================= ==================================================================
   Signal            Clock             Behaviour
   ================= ================= ==================================================================
   ``core_rst``      clk_core_tree     ``rst_core_n`` through two stages, held five cycles longer on
                                       release, sent to every top unit and to the partitions' ``core_rst``
   ``div_clear``     clk_core_tree     Set nine cycles after ``core_rst`` rises or three cycles after
                                       ``scan_mode`` rises, cleared one cycle after the synchronized
                                       ``rst_core_n`` and ``scan_mode`` are both released
   ``link_rst``      clk_link_tree     Link domain reset, changes only on ``clk_link`` edges
   ``link_rst_core`` clk_core_tree     Copy of ``link_rst`` for the core side, set at once by the
                                       core reset request and ``div_clear``, cleared on the edge that clears
                                       ``link_rst``
   ================= ================= ==================================================================

``rst_link_n`` is synchronized on ``clk_core_tree`` by a two-stage
synchronizer that the synchronized core reset request (the output of
``noscan_core_reset_sync``, ahead of the hold of ``core_rst``) presets. A
counter on ``clk_core_tree`` counts ``clk_link`` edges, using
``link_phase``, and is cleared while the synchronized link reset, the
synchronized core reset request or ``div_clear`` is high. ``link_rst``
and ``link_rst_core`` are released together on the fourth ``clk_link`` edge
after the count starts. Because the link reset is built on the core side and
crosses as a synchronous path, the link domain leaves reset on a known edge.

4.2 Core reset
--------------

A core reset stops the divided clocks, and a stopped domain cannot take a
reset. ``div_clear`` is therefore delayed on assertion so that the link and
vault domains are reset on their own edges before their clocks stop. Without
the delay a stopped domain would hold its ready and valid outputs at their
values from before the reset. The sequence is given below, counted in
``clk_core`` edges from the edge at which ``core_rst`` rises.

.. table::

   ====== ===========================================================================
   Edge   Event
   ====== ===========================================================================
   0      ``core_rst`` rises, two or three edges after ``rst_core_n`` falls
   1      ``link_rst_core`` and the partitions' vault hold registers are set
   5      Latest edge at which link registers are reset by ``link_rst``
   5      Latest edge at which vault registers are reset, on the first ``clk_vault``
          edge after the vault hold register is set
   9      ``div_clear`` rises
   10, 11 The port registers and then the divider clear registers rise
   12     The divided clocks stop low, except a ``clk_vaultN`` that rose on edge 11
   13     A ``clk_vaultN`` that rose on edge 11 falls and stops low
   ====== ===========================================================================

Every ``clk_core`` register with a reset is cleared on the first edge of
``core_rst``.

The release is listed below, counted in ``clk_core`` edges from the edge at
which the synchronizer first samples the released ``rst_core_n``, as in the
interface specification, section 3. ``div_clear`` falls one edge after the
synchronizer output, and the sequence of section 3 follows.

.. table::

   ====== ===========================================================================
   Edge   Event
   ====== ===========================================================================
   1      Synchronizer output falls
   2      ``div_clear`` falls
   6      First rising edge of ``clk_link`` and of every ``clk_vaultN``, ``link_rst``
          loaded high, vault registers reset by the vault hold, ``core_rst`` falls
   8, 10  Link registers are reset by ``link_rst``
   12     Link registers are reset once more, then ``link_rst`` and ``link_rst_core``
          fall
   14     First ``clk_link`` edge on which the link domain runs
   ====== ===========================================================================

``core_rst`` is held for five cycles after the synchronizer output falls, so
the core reset ends on the edge on which every divided clock first rises. The
link and vault domains therefore take that edge while the whole unit is still
in reset. The link reset count and the ``link_rst_core`` preset follow the
synchronizer output rather than ``core_rst``, so the link ports keep their
release timing.

After power-up the clear registers can start high with the ports of their
domains offering a transfer. Such a clear register falls on the first edge of
``core_rst``, and its divider runs until its domain has been reset on its own
edges, so the ports are quiet before the clock stops. In the power-up state
of the testbench this takes two ``clk_link`` edges and one ``clk_vaultN``
edge, all inside the window of the interface specification, section 9.1.

4.3 Minimum reset lengths
-------------------------

The interface specification gives the minimum assertion of each reset in
section 9.1. The table below shows what each one must cover in this design.
The lengths are counted at the pin, and one cycle is allowed for the
asynchronous capture.

.. table::

   ================== ===================== ============================================ ============= =============
   Reset              Specified minimum     Covers                                       Needed        Margin
   ================== ===================== ============================================ ============= =============
   ``rst_core_n``     16 clk_core           Capture 1, then ``core_rst`` held through    10 clk_core   6 clk_core
                                            the 9 edges of the ``div_clear`` delay
   ``rst_link_n``     8 clk_link (16 ns)    Capture 1, after which the release waits     1 clk_core    15 clk_core
                                            for three ``clk_link`` edges
   ``rst_vaultN_n``   8 clk_vault (32 ns)   Capture 1, then 3 to cover the read beat     4 clk_vault   4 clk_vault
                                            of the last command
   ================== ===================== ============================================ ============= =============

The core reset must also cover the core pipelines and handshakes. Every
control register on ``clk_core`` has a synchronous reset and is cleared on the
first edge of ``core_rst``, and each partition registers ``core_rst`` once, so
two edges clear both levels. The longest step is the ``div_clear`` delay,
which the 16 cycles cover. After the release, the hold of ``core_rst``,
``link_rst`` and the partition's vault hold keep the divided domains in reset
for at least three of their own edges, so the length of ``rst_core_n`` does
not have to cover them.

A link reset that is captured at all holds ``link_rst`` and
``link_rst_core`` high until three ``clk_link`` edges after the synchronized
reset falls. At the specified 16 ns the link domain sees the reset on at least
eight of its edges, which clears its registers and gives the core side time
to empty the scatter buffer and drop partial response lines.

In the partition, the vault reset passes a two-stage synchronizer, and
``vault_reset`` is taken straight from its output, so the internal reset
follows the pin two ``clk_vault`` edges late at both ends. The
partition stops commands and ignores read beats while it is held. The read
beat of the last command arrives three cycles after that command, so it falls
inside the internal reset whenever the pin is held for three cycles plus one
for capture. The vault controller is reset from the same pin.

5 Modes
=======

The two modes are listed below. The mode is set by case analysis on the two
test inputs.

.. table::

   ====== ============= =========== ===================================================================
   Mode   ``scan_mode`` ``scan_en`` Clocks
   ====== ============= =========== ===================================================================
   func   0             0           ``clk_core`` and the divided clocks, ``scan_clk`` static
   shift  1             1           ``scan_clk`` on every register through the root mux and the
                                    functional trees, the dividers held cleared
   ====== ============= =========== ===================================================================

``scan_mode`` switches the root mux and the partitions' vault clock muxes
directly, and sets ``div_clear`` through its synchronizer on the muxed root.
``scan_clk`` therefore raises ``div_clear`` on its third edge after
``scan_mode`` rises, whether or not ``clk_core`` runs during test, and the
dividers are cleared from the fifth edge on. In shift mode the partitions'
dividers are clocked by ``scan_clk`` but held clear, so no shift can leave
them in another state. When ``scan_mode`` falls, ``div_clear`` is held for the
synchronizer's two ``clk_core`` edges and one more, and the dividers restart
in the phase of section 3, because the registers that decide the phase are
not on the chains. ``scan_mode`` must be static in each mode and may change
only while ``scan_clk`` is stopped low. When it falls, ``clk_core`` must be
stopped low as well, because the AND-OR root mux would otherwise start a
short ``clk_core`` pulse on every register if ``clk_core`` is high at the
switch. When it rises, ``clk_core`` may run: the switch can at most end one
``clk_core`` high phase early, the shift that follows replaces every scanned
register, and ``div_clear`` clears the dividers.

6 Constraint files
==================

Each level has one SDC file for each mode, as listed below. The flow reads the
functional file of its level. The sign-off configuration of each level names
the functional file in its ``func`` mode and the shift file in its ``shift``
mode. Each file stands alone. The top's sign-off times the partitions in
both modes on their functional views with the chain input pins of their
shift views (flow chapter, section 7.3), because in shift mode ``scan_clk``
reaches each partition on its ``clk_core`` pin and passes the same trees.

.. table::

   ============================================ =========== ===============
   File                                         Level       Mode
   ============================================ =========== ===============
   ``constraints/gsu_channel_func.sdc``         gsu_channel func
   ``constraints/gsu_channel_shift.sdc``        gsu_channel shift
   ``constraints/gsu_top_func.sdc``             gsu_top     func
   ``constraints/gsu_top_shift.sdc``            gsu_top     shift
   ============================================ =========== ===============

Each file sets the units (ps and fF), the mode, each clock with its
uncertainty, drivers and loads, derates and then the port budgets by
interface. Port budgets count from the mean clock arrival at the port
registers, which the sign-off's helper gives after the clock tree is built.
Inputs are driven by ``BUFx4_ASAP7_75t_R``, clocks included, and outputs carry
5 fF. Cells and nets are derated by 5% early and late, and the three SRAMs,
which have only a typical view, by 10%.

7 Clock constraints
===================

The clock uncertainty is 3% of the period for setup and 10 ps for hold, as
listed below.

.. table::

   ============================================ ====== ===== =====
   Clock                                        Setup  Hold  Mode
   ============================================ ====== ===== =====
   clk_core                                     30 ps  10 ps func
   clk_link, clk_link_gate, clk_link_out        60 ps  10 ps func
   clk_vault, clk_vault0..3, clk_vault0..3_out  120 ps 10 ps func
   scan_clk, scan_clk_vault, scan_clk_vault0..3 300 ps 10 ps shift
   ============================================ ====== ===== =====

In the partition, ``clk_vault`` is a primary clock on its port with a source
latency for each corner, late and early, which
``constraints/gsu_channel_vault_latency.sdc`` sets. It stands for the path
from the ``clk_core`` pin to the ``clk_vault`` pin: the root buffer, the
divider register, its wire to the south edge and the loop through the top,
which put the vault clock behind ``clk_core`` before either tree. It lets the
partition's repair see the late vault clock on the crossings. In shift mode
``scan_clk_vault`` on the same port carries the same latency, because the
delay cell stands in for the divider.
``scripts/vault_latency.py`` writes the file from flat timing of a layout
of both levels, and flat timing fails when a partition's delay differs from
it by more than 10 ps (flow chapter, section 9.3). The figures in use were
written from run r28's top at its tree stage, on wires estimated from the
placement; those of run r20, used up to run r28, are beside them.

.. table::

   ====== ============ ============ ============ ============
   Corner Late         Early        Late, r20    Early, r20
   ====== ============ ============ ============ ============
   SS     199.2 ps     161.3 ps     275.9 ps     237.0 ps
   TT     143.1 ps     116.4 ps     184.4 ps     158.4 ps
   FF     112.1 ps     91.4 ps      131.3 ps     112.6 ps
   ====== ============ ============ ============ ============

The hand-set 120 ps that run r20 was built with was 132 to 180 ps short at SS.

At the top, ``clk_link`` is generated on the buffer behind the gate with the
edges 1, 2 and 5 of ``clk_core``, from the combinational copy of the root on
the gate output. Each ``clk_vaultN`` is generated on the partition's
``clk_vault_out`` pin as ``clk_core`` divided by 4, through the partition
timing model's arc from ``clk_core`` to ``clk_vault_out``. The partition's
functional file times ``clk_vault_out`` as a ``clk_core`` output so that the
model carries that arc. In shift mode each ``scan_clk_vaultN`` is generated
on the same pin from ``scan_clk`` divided by 1, through the same arc.

8 Port budgets
==============

8.1 Top
-------

The top's budgets are fixed by the specification's limits and are listed
below. The minimum delays are 0 throughout.

.. table::

   ================= ======================================================= ============ ======== ========
   Interface         Ports                                                   Clock        Input    Output
   ================= ======================================================= ============ ======== ========
   Link              ``link_req_*``, ``link_rsp_*``                          clk_link_out 900 ps   900 ps
   Die-switch        ``dsw_in``, ``dsw_out``                                 clk_core     550 ps   550 ps
   Vault N           ``vaultN_rd_*`` in, ``vaultN_cmd_*``, ``vaultN_wr_*``   clk_vaultN   1600 ps  1600 ps
   Scan (shift)      ``scan_in``, ``scan_out``                               scan_clk     3000 ps  3000 ps
   ================= ======================================================= ============ ======== ========

The scan budget is the project's own. It leaves 4 ns of the 10 ns period for
the chains' own first and last paths and for the test controller's wiring. In
shift mode the functional ports are held to the same 3 ns against
``scan_clk``, which keeps their hold checks.

8.2 Partition
-------------

The partition budgets are listed below. Only ``vault_*`` is fixed by the
limits. The maximum delays are derived from the top's floorplan in section
9.1, and the minimum input delays from the top's launch in section 9.2. The
minimum input delays are the same in both modes, and every other minimum,
outputs included, is 0.

.. table::

   =================================================== ========== ======== ========= ========
   Ports                                               Clock      Input    Input min Output
   =================================================== ========== ======== ========= ========
   ``req_*`` in                                        clk_core   600 ps   0 ps
   ``rsp_ready``                                       clk_core   600 ps   79 ps
   ``cfg_*``                                           clk_core   600 ps   37 ps
   ``core_rst``                                        clk_core   600 ps   116 ps
   ``div_clear``                                       clk_core   600 ps   0 ps
   ``req_credit``, ``req_empty``, ``rsp_*`` out        clk_core                      500 ps
   ``clk_vault_out``                                   clk_core                      see below
   ``vault_rd_*`` in, ``vault_cmd_*``, ``vault_wr_*``  clk_vault  1600 ps  0 ps      1600 ps
   ``scan_in``, ``scan_out`` (shift)                   scan_clk   3000 ps  -11 ps    3000 ps
   =================================================== ========== ======== ========= ========

``clk_vault_out`` leaves the divider behind the root buffer at the
``clk_core`` pin, ahead of the tree. Its SDC times it within 0 to 500 ps of
the clock's edge at the pin, so that the partition's timing model carries the
arc from which the top derives ``clk_vaultN``. Sign-off counts port budgets
from the mean clock arrival at the registers, about 340 ps after the pin edge
at SS, so the partition's budget for this port is a window of 500 ps either
side of the mean arrival: the divided clock changes within half a
``clk_core`` period of the registers' edge. Runs r23 and r24 read the
pin-edge minimum of 0 as 335 and 337 ps against the mean, over a budget that
had been written as 0.

9 Derivation of the partition budgets
=====================================

9.1 Maximum delays
------------------

At the first cut the top was 468 x 150 um with the four 105 x 60 um
partitions in a row along its south edge, 9 um end columns and 10 um
channels. The request side units
(``steer_xbar``, ``config_regs``, ``descriptor_engine``) sit at the centre of
the strip above them, near x = 234 um and y = 105 um, and ``clock_reset`` sits
by the ``clk_core`` port at the centre of the north edge. Each partition's
``req_*`` and ``rsp_*`` pins lie on its north edge between 30 and 75 um from
its west corner.

The longest wires are those to partition 0, whose pins start at x = 39 um.
Their Manhattan lengths are listed below. A repeated wire on M4 to M6 is
taken as 1.0 ps/um at the slow corner, 20% is added for detours, and a
register's clock-to-output is taken as 70 ps.

.. table::

   ========================================= ============= ============== ==============
   Path                                      Wire length   Top's share    Budget
   ========================================= ============= ============== ==============
   ``steer_xbar`` wire stage to ``req_*``    240 um        70 + 288 ps    600 ps input
   ``config_regs`` to ``cfg_*``              240 um        70 + 288 ps    600 ps input
   ``clock_reset`` to ``core_rst``           285 um        70 + 342 ps    600 ps input
   ``req_credit``, ``req_empty`` to centre   240 um        288 + 30 ps    500 ps output
   ``rsp_*`` to ``pack_xbar`` input register 30 um         36 + 30 ps     500 ps output
   ========================================= ============= ============== ==============

On inputs the partition keeps 1000 - 600 - 30 = 370 ps from its pin to its
input register, of which a port buffer, a short route and the setup time use
about 100 ps. On outputs it keeps 470 ps for a clock-to-output and a port
buffer of about 130 ps. The top keeps at least 188 ps of margin on the
longest input and 182 ps on the longest output, and the partition at least
270 ps on either. The top's wire stage (cycle 6 of the index loop) carries the
whole crossing of the strip.

9.2 Minimum input delays
------------------------

A minimum input delay of 0 asks the partition to hold each input until its
latest register has taken the edge, as if the top's register launched at the
partition's mean clock arrival with no delay to the pin. The top supplies part
of that hold itself, so each group's minimum is taken from the routed
hierarchy. It is the earliest arrival at any pin of the group in flat timing
at FF, counted from that partition's mean register arrival, less 20 ps. The
arrival is the top register's early clock arrival, its clock-to-output and the
wire to the pin, so it already holds the trunk skew between the top's register
and the partition's registers. The 20 ps margin is the window within which the
latency budget holds the four partition pins to each other (Nakhodka-GSU
architecture plan, section 6), because a shared input such as ``cfg_*`` meets
the latest of them. ``scripts/input_budgets.py`` (``make input-budgets``)
measures the arrivals on a routed build of both levels. The figures of run r20
at FF are listed below, with the pin that gives each minimum. The script's
whole table is kept in ``runs/r21h_input_budgets.txt``.

.. table::

   ============= ================================== ============ ============ ========= =========
   Group         Earliest pin, launched by          Launch less  Launch to    Offset    Minimum
                                                    mean         pin
   ============= ================================== ============ ============ ========= =========
   ``req_*``     ``req_tag[6]`` of partition 0,     -55.8 ps     50.2 ps      -5.6 ps   0 ps
                 ``req_tag[6]_reg``
   ``rsp_ready`` partition 2, ``index_ret_pause``   -20.1 ps     120.0 ps     99.9 ps   79 ps
   ``cfg_*``     ``cfg_bank_shift[2]`` of partition -18.0 ps     75.4 ps      57.4 ps   37 ps
                 1, ``cfg_bank_shift[2]_reg``
   ``core_rst``  partition 1,                       -31.4 ps     167.6 ps     136.2 ps  116 ps
                 ``noscan_clear_delay[3]``
   ============= ================================== ============ ============ ========= =========

At SS every offset is larger (35.3, 190.9, 84.4 and 305.1 ps), so the fast
corner sets the minimums. The top's ``req_*`` registers stand about 56 ps
ahead of the partition's mean, and their offset of -5.6 ps would give a
minimum of -26 ps. That minimum is not used. The partition's own timing starts
each input from the early arrival of the reference register, which stood 17.8
ps ahead of the mean at FF on run r20's routed partition, so a minimum of 0
already covers the offset with 12 ps to spare. A minimum of -26 ps added hold
cells to the request inputs whose delay doubles at SS, and the request inputs
then missed setup by 51.6 ps against the 600 ps budget (run record r21h). The
``core_rst`` figure holds while the core reset registers stay on the top's
balanced control branch, as in run r20. Clocked from the scan mux output ahead
of the trunk, they would launch about one insertion delay earlier, and the
minimum must then be measured again.

Once ``scan_clk`` enters at the top's ``clk_core`` root (Nakhodka-GSU
architecture plan, section 3), each top register shifts through the tree that
clocks it in the functional mode, and ``core_rst`` stands still during shift,
so the functional minimums stand in the shift file as well. The chain inputs
come from the top's ``scan_in`` ports, whose own minimum is 0 against the
top's mean arrival. Their offset in run r20 was 9.9 ps at FF (``scan_in[4]``
of partition 3, 37.9 ps from the top's port to the pin), so they take 9.9 ps
less 20 ps, rounded down to -11 ps, in both files. At SS the offset was -16.8
ps, because the top's reference register, from which the port delay counts,
stood 67 ps ahead of the partition's mean there. The partition's own reference
stood 36.8 ps ahead of its mean at SS, which covers it. In run r20 six of the
eight chains of each partition started on registers behind clock gates, which
flat timing in shift mode does not reach, so the chain figures rest on chains
4 and 5.

The chain heads are stitched by placement and often land on late gated
branches. The flow repairs hold in the functional mode alone, so the
functional file keeps the chain inputs' minimum and hold check, and the tree
and global route stages pad the chain heads as they do every scan link.

10 Exceptions
=============

Every exception in the constraint files has its reason written above it. They
are summarized below.

.. table::

   ============================================================ ============== ============================================================
   Exception                                                    Files          Reason
   ============================================================ ============== ============================================================
   Case analysis on ``scan_mode`` and ``scan_en``               all            Selects the mode
   Case analysis 0 on bits 1:0 of each ``vaultN_cmd_addr``      top            Tied low in the partitions, so their models have no arc
   ``set_disable_timing`` B2 to Y on the root and vault clock   shift          The timer's clock network ignores the mux's constant select
   muxes
   Source latency on ``clk_vault`` and ``scan_clk_vault``, late partition      The root buffer, divider and loop ahead of the vault tree,
   and early                                                                   one pair a corner, measured in flat timing
   Bound of 1 ns, no hold, on the resets                        all            Asynchronous inputs into synchronizers, at the top bounded
                                                                               to the partition pins for ``rst_vaultN_n``
   Bound of 1 ns, no hold, on ``scan_out`` and ``scan_clk``     func           Static in functional mode
   Bound of 1 ns on ``scan_in``, hold kept                      partition func Static, but the flow repairs the chain heads in this mode
                                                                               alone (section 9.2)
   Bound of 1 ns, no hold, on forwarded clock ports             top shift      Carry only ``scan_clk``
   ============================================================ ============== ============================================================

There is no multicycle path, no clock group and no false path other than the
hold halves of these bounds. The two clocks of the earlier structure, which
met only at the unscanned registers in shift mode, are gone, and with them
the bound between ``clk_core`` and ``scan_clk``.

11 Checks
=========

The constraint files of the current clock structure were read by OpenSTA in
two ways. ``make ci-flow`` read both partition files on the placed partition
(``check_setup`` with no unconstrained endpoint in either mode, with
``scan_en`` left free in shift mode), and the sign-off's early run read both
files of each level, the top on its synthesized netlist with the placed
partition's views (sdc, constrained and exceptions passed at both levels).

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in shift mode it reports the registers behind every gate as
unconstrained, and with the new structure the link registers join them,
since ``scan_mode`` holds the link gate open. The sign-off times them. The
flow's own shift check releases ``scan_en``, which clears every gate but the
link gate. A combinational clock defined on the buffer behind the link gate
in shift mode did not give the link registers a clock in OpenSTA either, so
the shift constraints leave it out.

The phase after a core reset and after shift and the reset sequence of
section 4 are simulated at gate level by the netlist simulations of the
verification chapter. The wire figures of section 9 are estimates,
and the vault clock latency is measured (section 7).
