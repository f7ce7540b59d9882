.. ===========================================================================
.. clocking.rst : clocks, resets, modes and constraints
.. ===========================================================================

=================================================
Nakhodka-GSU clocks, resets and constraints
=================================================

1 Design
========

Every clock of the unit is derived from the ``clk_core`` port at 1.0 GHz. The
top divides it by 2 for ``clk_link`` in ``clock_reset``, and each partition
divides it by 4 for its ``clk_vault`` in ``vault_clock``. The dividers run on
``clk_core`` ahead of the scan clock muxes, are never scanned and are cleared
together by ``div_clear``, so every divided edge falls on a known ``clk_core``
edge. Crossings between ``clk_core`` and a divided clock are ordinary
synchronous paths of one ``clk_core`` cycle, with no synchronizer and no
multicycle path. ``scan_clk`` is asynchronous and is used only in scan shift.

The clocks are listed below with their SDC names.

.. table::

   ============== ========= ========== ================================================ ============
   Clock          Period    High time  Defined on                                       Level, mode
   ============== ========= ========== ================================================ ============
   clk_core       1000 ps   500 ps     Port ``clk_core``                                Both, both
   clk_link       2000 ps   500 ps     ``u_clock_reset.u_link_clock_gate.u_icg/GCLK``   Top, func
   clk_link_out   2000 ps   500 ps     Port ``clk_link_out``                            Top, func
   clk_vault0..3  4000 ps   2000 ps    ``u_channelN/clk_vault_out``                     Top, func
   clk_vault      4000 ps   2000 ps    Port ``clk_vault``                               Partition, func
   scan_clk       10000 ps  5000 ps    Port ``scan_clk``                                Both, shift
   ============== ========= ========== ================================================ ============

2 Clock structure
=================

2.1 Top
-------

The link divider is a register that toggles on every ``clk_core`` edge and
enables an integrated clock gate on ``clk_core``. ``clk_link`` is the gate
output, so it is high during the first half of every other ``clk_core`` cycle
(25% duty). The gate is used in place of the register output for two reasons.
The clock tree builder stops on a generated clock defined on a register
output, and a clock taken from a register output reaches its flops one
simulation step after ``clk_core``, which makes every core-to-link crossing
race in zero-delay RTL and netlist simulation. The same gate output drives
``clk_link_out``, so the link controller sees the same waveform.

``clk_core_tree`` and ``clk_link_tree`` are the outputs of the two scan clock
muxes. Every scanned flop of the top is clocked by one of them. The cells that
the flow and the constraints name are listed below.

.. table::

   ================================================ ======================================================
   Pin                                              Function
   ================================================ ======================================================
   ``u_clock_reset.u_link_clock_gate.u_icg/GCLK``   ``clk_link`` source, tap for ``clk_link_out``
   ``u_clock_reset.u_core_clock_mux.u_mux/Y``       Root of the top's ``clk_core`` tree (``clk_core_tree``)
   ``u_clock_reset.u_link_clock_mux.u_mux/Y``       Root of the ``clk_link`` tree (``clk_link_tree``)
   ``u_channelN/clk_vault_out``                     ``clk_vaultN`` source, looped to ``u_channelN/clk_vault``
   ``u_channelN/clk_core``                          Raw ``clk_core`` into partition N, ahead of its muxes
   ================================================ ======================================================

The names are those of the flat netlist, in which hierarchy levels are joined
by dots.

2.2 Partition
-------------

The partition's divide-by-4 counter runs on its raw ``clk_core`` pin and
leaves through ``u_vault_clock.u_divider_buffer`` on ``clk_vault_out``. The top
returns it on the ``clk_vault`` port, which feeds the vault clock mux. The
partition's clock roots are ``u_vault_clock.u_core_clock_mux.u_mux/Y`` and
``u_vault_clock.u_vault_clock_mux.u_mux/Y``.

2.3 Unscanned registers
-----------------------

The registers listed below are clocked by the raw ``clk_core`` and are left
off the scan chains. Their names contain ``noscan_``, and no other register
name does.

.. table::

   ================================== ========= =================================================
   Register                           Level     Function
   ================================== ========= =================================================
   ``noscan_core_reset_sync``         Top       Two-stage synchronizer of ``rst_core_n``
   ``noscan_scan_mode_sync``          Top       Two-stage synchronizer of ``scan_mode``
   ``noscan_clear_delay[7:0]``        Top       Delays the synchronized core reset for ``div_clear``
                                                and for the hold of ``core_rst``
   ``noscan_div_clear``               Top       ``div_clear`` source, sent to all four partitions
   ``noscan_link_div_clear``          Top       Clear register of the link divider
   ``noscan_link_divider``            Top       Link divide-by-2
   ``u_vault_clock.noscan_clear``     Partition Clear register of the vault divider
   ``u_vault_clock.noscan_count``     Partition Vault divide-by-4
   ================================== ========= =================================================

3 Divider phase
===============

``div_clear`` passes through exactly one register in front of each of the five
dividers. The link divider is held at 0 while its clear register is high, and
the vault counter is held at 0 while its clear register is high. All five
therefore restart on the same ``clk_core`` edge, after a core reset and after
``scan_mode`` falls alike.

The edges after a release are listed below. Edge 0 is the ``clk_core`` edge
at which ``div_clear`` falls.

.. table::

   ====== ==============================================================
   Edge   Event
   ====== ==============================================================
   0      ``div_clear`` falls
   1      The five divider clear registers fall
   3      First rising edge of ``clk_link`` and of every ``clk_vaultN``
   5, 7   Further rising edges of ``clk_link``
   7      Second rising edge of every ``clk_vaultN``
   ====== ==============================================================

Counted from edge 1, at which the dividers' own clear registers fall,
``clk_link`` rises on every even edge and ``clk_vaultN`` on edges 2, 6, 10 and
so on, as the interface specification states in section 3. Every
``clk_vaultN`` edge coincides with a ``clk_link`` edge.

``link_phase`` is a scanned copy of the link divider on ``clk_core_tree``. It
is high in the ``clk_core`` cycle that ends with a rising ``clk_link`` edge, so
the core side of each crossing knows the edge at which a link register loads.
It is low while ``div_clear`` is high.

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
   ``core_rst``      raw clk_core      ``rst_core_n`` through two stages, held four cycles longer on
                                       release, sent to every top unit and to the partitions' ``core_rst``
   ``div_clear``     raw clk_core      Set nine cycles after ``core_rst`` rises or three cycles after
                                       ``scan_mode`` rises, cleared one cycle after the synchronized
                                       ``rst_core_n`` and ``scan_mode`` are both released
   ``link_rst``      clk_link_tree     Link domain reset, changes only on ``clk_link`` edges
   ``link_rst_core`` clk_core_tree     Copy of ``link_rst`` for the core side, set at once by
                                       ``core_rst`` and ``div_clear``, cleared on the edge that clears
                                       ``link_rst``
   ================= ================= ==================================================================

``rst_link_n`` is synchronized on ``clk_core_tree`` by a two-stage
synchronizer that ``core_rst`` presets. A counter on ``clk_core_tree`` counts
``clk_link`` edges, using ``link_phase``, and is cleared while the
synchronized link reset, ``core_rst`` or ``div_clear`` is high. ``link_rst``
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
   9      Latest edge at which vault registers are reset, in the partition's current
          structure (hold register, ``vault_reset`` register, then the registers)
   9      ``div_clear`` rises
   10, 11 The divider clear registers rise and the divided clocks stop low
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
   5      First rising edge of ``clk_link`` and of every ``clk_vaultN``, ``link_rst``
          loaded high, vault registers reset by the vault hold, ``core_rst`` falls
   7, 9   Link registers are reset by ``link_rst``
   11     Link registers are reset once more, then ``link_rst`` and ``link_rst_core``
          fall
   13     First ``clk_link`` edge on which the link domain runs
   ====== ===========================================================================

``core_rst`` is held for four cycles after the synchronizer output falls, so
the core reset ends on the edge on which every divided clock first rises. The
link and vault domains therefore take that edge while the whole unit is still
in reset. The hold matters after power-up, when every register starts
undefined. The dividers are defined only once ``div_clear`` has stopped them,
and the divided clocks then stay low until the release, so the link and vault
domains take no defined edge before edge 5. A four-state simulation cannot
show the dividers running earlier, because with every input static a register
that starts unknown either stays unknown or settles to one constant value. The
link reset count and the ``link_rst_core`` preset follow the synchronizer
output rather than ``core_rst``, so the link ports keep their release timing.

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

In the partition's current structure, the vault reset passes a capture, a
two-stage synchronizer and the ``vault_reset`` register, so the internal reset
follows the pin about four ``clk_vault`` cycles late at both ends. The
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
   shift  1             1           ``scan_clk`` on every scan flop, ``clk_core`` on the unscanned ones
   ====== ============= =========== ===================================================================

``scan_mode`` switches the clock muxes directly and sets ``div_clear`` through
its synchronizer, so the dividers are cleared during shift. When
``scan_mode`` falls the dividers restart in the phase of section 3, because
the registers that decide the phase are not on the chains. ``scan_mode`` must
be static in each mode and may change only while ``scan_en`` is low.

6 Constraint files
==================

Each level has one SDC file for each mode, as listed below. The flow reads the
functional file of its level. The sign-off configuration of each level names
the functional file in its ``func`` mode and the shift file in its ``shift``
mode; at the top, sign-off's ``func`` mode also reads
``constraints/gsu_top_func_views.sdc`` after the functional file, since it
times the partitions on their views for both modes (flow chapter, section
7.3), which the flow does not read. Every other file stands alone.

.. table::

   ============================================ =========== ===============
   File                                         Level       Mode
   ============================================ =========== ===============
   ``constraints/gsu_channel_func.sdc``         gsu_channel func
   ``constraints/gsu_channel_shift.sdc``        gsu_channel shift
   ``constraints/gsu_top_func.sdc``             gsu_top     func
   ``constraints/gsu_top_shift.sdc``            gsu_top     shift
   ``constraints/gsu_top_func_views.sdc``       gsu_top     func (sign-off)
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

   ============== ============ =========== ======
   Clock          Setup        Hold        Mode
   ============== ============ =========== ======
   clk_core       30 ps        10 ps       both
   clk_link       60 ps        10 ps       func
   clk_link_out   60 ps        10 ps       func
   clk_vault      120 ps       10 ps       func
   clk_vault0..3  120 ps       10 ps       func
   scan_clk       300 ps       10 ps       shift
   ============== ============ =========== ======

In the partition, ``clk_vault`` is a primary clock on its port with 120 ps of
source latency. This stands for the divider register, the divider buffer and
the loop through the top, which put the vault clock about 120 ps behind
``clk_core`` at the slow corner before either tree. It lets the partition's
repair see the late vault clock on the crossings. The figure is an estimate
until flat timing of the placed top replaces it.

At the top, ``clk_link`` is generated on the gate output with the edges 1, 2
and 5 of ``clk_core``. Each ``clk_vaultN`` is generated on the partition's
``clk_vault_out`` pin as ``clk_core`` divided by 4, through the partition
timing model's arc from ``clk_core`` to ``clk_vault_out``. The partition's
functional file times ``clk_vault_out`` as a ``clk_core`` output so that the
model carries that arc.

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
   Link              ``link_req_*``, ``link_rsp_*``                          clk_link     900 ps   900 ps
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
limits. The others are derived from the top's floorplan in section 9.

.. table::

   =================================================== ========== ======== ========
   Ports                                               Clock      Input    Output
   =================================================== ========== ======== ========
   ``req_*`` in, ``rsp_ready``, ``cfg_*``              clk_core   600 ps
   ``core_rst``, ``div_clear``                         clk_core   600 ps
   ``req_credit``, ``req_empty``, ``rsp_*`` out        clk_core            500 ps
   ``clk_vault_out``                                   clk_core            500 ps
   ``vault_rd_*`` in, ``vault_cmd_*``, ``vault_wr_*``  clk_vault  1600 ps  1600 ps
   =================================================== ========== ======== ========

9 Derivation of the partition budgets
=====================================

The top is 468 x 150 um with the four 105 x 60 um partitions in a row along
its south edge, 9 um end columns and 10 um channels. The request side units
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

10 Exceptions
=============

Every exception in the constraint files has its reason written above it. They
are summarized below.

.. table::

   ========================================================= ================ ===========================================================
   Exception                                                 Files            Reason
   ========================================================= ================ ===========================================================
   Case analysis on ``scan_mode`` and ``scan_en``            all              Selects the mode
   Case analysis 0 on bits 1:0 of each ``vaultN_cmd_addr``   top              Tied low in the partitions, so their models have no arc
   ``set_disable_timing`` B2 to Y on the clock muxes         shift            The timer's clock network ignores the mux's constant select
   Source latency 120 ps on ``clk_vault``                    partition func   The divider and loop ahead of the vault tree
   Bound of 1 ns, no hold, on the resets                     all              Asynchronous inputs into synchronizers, at the top bounded
                                                                              to the partition pins for ``rst_vaultN_n``
   Bound of 1 ns, no hold, on scan ports and ``scan_clk``    func             Static in functional mode
   Bound of 1 ns, no hold, on forwarded clock ports          top              Carry only their clocks
   ``set_disable_timing`` clk_core arcs of the partitions    top shift        The partitions' scan flops run on scan_clk in this mode;
                                                                              ``div_clear`` and ``clk_vault_out`` keep theirs
   Case analysis 0 on the partitions' ``scan_clk`` pins      top func views   ``scan_clk`` is static in this mode and its arcs describe
                                                                              no path
   Bound of 1 ns, no hold, between clk_core and scan_clk     shift            Asynchronous clocks at the unscanned registers; at the top
                                                                              only from clk_core to scan_clk, since no path runs the other
                                                                              way with the partitions' functional arcs cut
   ========================================================= ================ ===========================================================

There is no multicycle path, no clock group and no false path other than the
hold halves of these bounds.

11 Checks
=========

The constraint files were read by OpenSTA on netlists synthesized from the
current RTL against the slow-corner Liberty, with the partition as its own
timing model at the top. The results of ``check_setup -verbose`` are listed
below.

.. table::

   =========== ======= ======================================================================
   Level       Mode    Result
   =========== ======= ======================================================================
   gsu_channel func    Clean
   gsu_top     func    Clean, with ideal and with propagated clocks
   gsu_channel shift   102 registers behind clock gates reported unconstrained
   gsu_top     shift   217 registers behind clock gates and 32 partition ``scan_out`` bits
                       reported unconstrained
   =========== ======= ======================================================================

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in shift mode it reports the gated registers as unconstrained. The
sign-off times them. With ``scan_en`` left free the partition is clean and
the top reports only the 32 ``scan_out`` bits, which the partitions tie low
until their chains are stitched. A misspelt port name in the top's functional
file was reported as unmatched and left 288 ports unconstrained, as expected.

The phase after a core reset and after shift, the reset sequence of section 4
and the SRAM models were simulated in Icarus, and the reset bench also passes
in Verilator. No layout has been timed with these files yet. The 120 ps source latency and the wire figures of
section 9 are estimates until flat timing of the placed top is run.
