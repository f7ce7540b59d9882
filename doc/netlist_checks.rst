.. ===========================================================================
.. netlist_checks.rst : four-state and scan flush netlist simulations
.. ===========================================================================

=======================================
Nakhodka-GSU netlist simulations
=======================================

1 Design
========

Two gate-level simulations in Icarus cover what the sign-off command does not
run. The four-state simulation starts the whole unit from unknown or random
state and takes it through two core resets and two scan shifts. After each release it
checks that the five divided clocks start in one fixed phase, and after each
reset that every output is known. The scan flush shifts a random pattern
through every chain of the stitched netlists and checks the length and
inversion of each chain.

Both are run by ``scripts/netlist_sim.py``, which prints one ``PASS`` or
``FAIL`` line per check and exits non-zero on any failure, missing file,
compile error or time-out. The make targets are listed below. The run times
are those of trial r21n on four cores. The placed four-state run took three
simulations at a time beside the flush, and the synthesized one four at a
time beside the top's placement.

.. table::

   ====================== ================================================== ====================
   Target                 Netlists                                           Run time
   ====================== ================================================== ====================
   ``fourstate``          ``build/gsu_top/final.v`` with four copies of      not yet run on the
                          ``build/gsu_channel/final.v``                      new clock structure
   ``fourstate-synth``    The same from each level's ``1_synth.v``, for      2 min 18 s
                          RTL changes ahead of a layout
   ``fourstate-placed``   Written from each level's ``8_detail_place.odb``   5 min 40 s
   ``scan-flush``         Written from each level's ``final.odb``, with      not yet run on the
                          each level's ``scan_chains.tsv``                   new clock structure
   ``scan-flush-placed``  Written from each level's ``8_detail_place.odb``,  13 min 11 s
                          with each level's ``scan_chains_placed.tsv``
   ====================== ================================================== ====================

The unit's flush of 1,014 ``scan_clk`` cycles takes about 11 minutes of the
13, and the partition's about 2.

The placed targets name no prerequisite, because a rebuild of the top's
placement would ask for the routed partition views. Their databases are built
by ``make place-channel place-top BLOCK_VIEWS_FROM=placed``, which takes the
partition's views from its detailed placement.

The top netlist holds ``gsu_channel`` as a black box, so the partition's
netlist is linked under ``u_channel0`` to ``u_channel3``. Where a target
starts from a database, the script writes it out as Verilog with OpenROAD
into ``build/netlist_sim``. The standard cells are the kit's Verilog models,
read from ``$FLOW_HOME`` at run time, and the three SRAMs are the models in
``tb/models``. The kit has models of the RVT cells only, so the script makes
LVT copies in its scratch folder by renaming the modules.

The kit's models have no delay outside their specify blocks, which Icarus
does not apply. The scratch copy adds 10 ps to every flop and latch output,
so that no flop behind a clock mux or clock gate can capture a value that was
launched on the same edge by a flop ahead of it.

2 Four-state simulation
=======================

2.1 Stimulus
------------

``clk_core`` runs at 1 ns from time 0. Before the reset every flop takes its
start value through its data input on one ``scan_clk`` pulse. In the runs
marked random every register takes a random value. In the runs marked
unknown the registers listed below take random values and every other
register takes X. In the run marked all X every register takes X. The data inputs stay held until ``scan_mode`` has fallen,
because a vault clock mux whose divider bit starts high makes a rising edge
then. ``rst_link_n`` and every ``rst_vaultN_n`` stay high, so the core reset
alone must bring up every domain.

The registers that start random in the unknown runs are listed below. The
script finds them by name and fails when a group is missing or a fixed count
differs.

.. table::

   =========== ================================================================ ==========
   Level       Registers                                                        Count
   =========== ================================================================ ==========
   gsu_top     Clock-control registers (section 2.5)                            16
   gsu_top     ``link_rst``, ``u_link_ingress.link_ready_reg`` and              3
               ``u_link_egress.line_valid``, behind ``link_req_ready`` and
               ``link_rsp_valid``
   gsu_channel Clock-control registers (section 2.5)                            5
   gsu_channel Command register, every ``vault_cmd_*`` and ``vault_wr_*`` bit   all found
   gsu_channel ``beat_valid``, the vault reset hold and both stages of the      7
               vault reset synchronizer
   =========== ================================================================ ==========

These are the registers that the dividers read before the core reset can act
on them. Each divider clear register takes the clear only while the ports of
its own domain are quiet, and the partition's count is cleared only while its
bit 1 is low. From X the clear, the count and the port registers therefore
keep one another unknown, and the divided clock never runs from a known
state, although every 0 and 1 state leaves that loop within two edges. A vault
clock edge can also come before the core reset reaches ``beat_valid`` and the
vault reset hold, and an unknown command beat would then close the same loop,
so the registers that decide an empty beat start random as well. The reset of
these registers is shown only from 0 and 1 values, and every other register
must still be brought from X to a known value. Run 8 starts every register at
X and shows that loop (section 4.3). The valid inputs are low,
``link_rsp_ready`` is high, ``dsw_in`` holds a random constant and the vault
read inputs are zero.

Each run makes the four releases listed below in this order, and each release
is followed by 64 ``clk_core`` edges of observation.

.. table::

   ========= ================================== ==================================================================
   Release   Scenario                           Stimulus
   ========= ================================== ==================================================================
   start     Core reset from power-up           ``rst_core_n`` is low from time 0 for the run's reset length and
                                                rises on a falling ``clk_core`` edge
   shift     Scan shift, ``clk_core`` running   ``scan_mode`` rises on a falling ``clk_core`` edge and ``scan_en``
                                                5 ns later. ``scan_clk`` runs at 10 ns for the run's number of
                                                cycles. ``scan_en`` falls, and ``scan_mode`` falls four cycles
                                                later on a falling ``clk_core`` edge.
   stopped   Scan shift, ``clk_core`` stopped   ``clk_core`` stops low on a falling edge before ``scan_mode``
                                                rises, so only ``scan_clk`` clocks the unit during the shift.
                                                ``clk_core`` restarts 1 ns after ``scan_mode`` falls.
   reset     Core reset in operation            ``rst_core_n`` is low again for the run's reset length, from the
                                                state that the shifts left, and rises on a falling ``clk_core``
                                                edge
   ========= ================================== ==================================================================

``scan_mode`` changes only while ``scan_clk`` is stopped low, as the test
controller must change it, and ``clk_core`` is low at that moment as well. In
each shift every scanned flop takes a fresh random value in every
``scan_clk`` cycle, forced on the data input inside the cell model, which
stands for any chain contents. A flop counts as scanned unless it is a
clock-control register (section 2.4), and those are never forced during a
shift. Icarus evaluates the value of a force once, so the testbench issues
the force again after each draw. The runs are listed below.

.. table::

   ===== ============= =========== ============
   Run   Reset length  Start       Shift cycles
   ===== ============= =========== ============
   1     16            unknown     24
   2     16            random      24
   3     23            random      40
   4     37            random      13
   5     19            unknown     31
   6     27            unknown     20
   7     16            unknown     36
   8     20            all X       24
   ===== ============= =========== ============

2.2 Divider phase
-----------------

Edges are counted as rising ``clk_core`` edges after the falling edge on which
``rst_core_n`` or ``scan_mode`` is released, or after the restart of
``clk_core``. Edge 1 is the edge at which the released input is first
sampled, which the interface specification counts as edge 0 (section 3). The
sequence that sets the first divided edge is listed below.

.. table::

   ====== ======================================================================
   Edge   Event
   ====== ======================================================================
   1      The first synchronizer stage takes the release
   2      The synchronized ``rst_core_n`` or ``scan_mode`` falls
   3      ``div_clear`` falls
   4      The four partition port registers and ``noscan_link_port_clear`` fall
   5      The five divider clear registers fall
   6      The link divider sets and every vault counter reaches 1
   7      First rising edge of ``clk_link_out`` and of every ``clk_vaultN_out``
   ====== ======================================================================

Edge 7 is the specification's edge 6, and it is the pass rule. After every
release of every run, each of the five clocks must rise first on edge 7, and
then ``clk_link_out`` on every second edge and each ``clk_vaultN_out`` on
every fourth edge up to edge 64, with no edge missing or added. The core
reset must end on the same edge, seen as ``core_rst`` low at partition 0.

2.3 div_clear in shift
----------------------

In both shifts the testbench reads the ``div_clear`` input of all four
partitions just before each falling ``scan_clk`` edge. The two synchronizer
stages and the ``div_clear`` source run on the muxed root, so all four must
be high from the third ``scan_clk`` edge after ``scan_mode`` rises to the end
of the shift. At the end of the shift, before ``scan_en`` falls, the
testbench prints the 24 clear and divider registers of the unit: in the top
``noscan_div_clear``, ``noscan_link_port_clear``, ``noscan_link_divider_clear``
and ``noscan_link_divider``, and in each partition its port register, phase
clear, divider clear and both divider bits. Every clear register must read 1
and every divider bit 0. In the shift with ``clk_core`` stopped the
testbench also counts ``clk_core`` edges, which must be zero, so
``div_clear`` is shown to be raised by ``scan_clk`` alone.

2.4 Known outputs
-----------------

Every output of ``gsu_top`` is sampled at each falling ``clk_core`` edge from
the end of the core reset to edge 64, after the start and reset releases. The
rule for each group of ports is listed below.

.. table::

   ================================================== ===========================================
   Ports                                              Judged
   ================================================== ===========================================
   ``clk_link_out``, ``clk_vaultN_out``               Every cycle
   ``link_req_ready``, ``link_rsp_valid``             Every cycle
   ``link_rsp_data``, ``link_rsp_last``,              Only while ``link_rsp_valid`` is high
   ``link_rsp_error``
   ``vaultN_cmd_*``, ``vaultN_wr_*``                  Every cycle
   ``dsw_out``                                        Every cycle
   ================================================== ===========================================

The response line fields follow ``link_rsp_valid`` because between lines they
carry the staging read path, which the SRAM model sets to X in every cycle
without a read. The vault command ports are judged in every cycle because the
interface specification requires empty slots to carry zero. ``scan_out`` is
left to the scan flush, because a stitched chain ends on a data register
without a reset. Outputs are not judged after a shift, since the unit leaves
it with random state and SRAM contents that only a reset defines.

The outputs are judged in three checks: the start release of the all-X run,
the start releases of the unknown runs, and every other release. Any X or Z
on a judged port fails its check.

2.5 Unscanned registers
-----------------------

Before the runs, the script finds the clock-control registers of each level
by name (``noscan_``), and also by their clock: a flop clocked through
``u_vault_clock.u_divider_root_buffer`` is a divider register. Synthesis
would name the divider's high bit after the vault clock mux input that it
drives, and the RTL keeps its own name with an attribute. The top must have
16 clock-control registers and the partition 6. None may be a scan flop, and on a
stitched netlist every other flop must be one.

3 Scan flush
============

``scan_mode`` and ``scan_en`` are high from time 0 and every register starts
unknown. ``scan_clk`` runs at 10 ns for the longest chain plus 64 cycles.
Each chain input takes a new random bit while ``scan_clk`` is low, and each
chain output is read just before the rising edge. The partition is flushed
alone through its 10 chains, with ``scan_clk`` on its ``clk_core`` pin, which
carries the top's muxed root. The unit is flushed with the top's stitched
netlist and four copies of the partition's, through 56 chains, with the top's
own on ``scan_in[15:0]`` and partition k on bits 10k+16 to 10k+25. In the
unit's flush ``clk_core`` keeps running at 1 ns, so the root mux must keep it
off every tree.

Each level is judged by the two checks listed below.

.. table::

   ===================== ===========================================================================
   Check                 Pass rule
   ===================== ===========================================================================
   ``scan chains``       Every scan flop of the netlist is listed on exactly one chain, no
                         ``noscan_`` register is listed, every flop but the clock-control registers
                         of section 2.5 is a scan flop, and every chain output port has one driver
   ``scan flush``        Every chain output equals its input delayed by the number of flops that
                         the listing gives, inverted when that number is odd, in every cycle after
                         the delay
   ===================== ===========================================================================

Every scan flop passes its scan input to QN inverted, so a chain of odd length
inverts. A lockup latch adds no stage. The script also searches every delay
and polarity, so a failure reports the length that was found.

4 Results
=========

4.1 Trial r21n
--------------

Trial r21n ran every check on the new clock structure, with one scan mux at
the top's root and 10 and 16 chains, on two sets of netlists: the
synthesized ones and the stitched ones after detailed placement. The
partition and the top were placed with ``make place-channel place-top
BLOCK_VIEWS_FROM=placed`` on four threads in 20 minutes, from the partition's
scan swap to the top's detailed placement. The final netlists of this
structure did not exist yet, so ``make fourstate`` and ``make scan-flush``
were not run. The commands are listed below.

.. code-block:: text

   python3 scripts/netlist_sim.py fourstate --top-netlist build/gsu_top/1_synth.v --channel-netlist build/gsu_channel/1_synth.v
   python3 scripts/netlist_sim.py fourstate --stage 8_detail_place --jobs 3
   python3 scripts/netlist_sim.py scan-flush --stage 8_detail_place

The results are listed below. Every check that a netlist allows passed on
both sets.

.. table::

   ============================================================ ========= ======== ====================================================
   Check                                                        Synthesis Placed   Figures, placed netlists
   ============================================================ ========= ======== ====================================================
   ``fourstate unscanned registers``                            PASS      PASS     16 kept and 15,086 scanned at the top, 5 kept and
                                                                                   9,245 scanned in the partition
   ``fourstate outputs known, start from X``                    PASS      PASS     Known from the end of the core reset
   ``fourstate outputs known, other releases``                  PASS      PASS     8 releases
   ``fourstate core reset end``                                 PASS      PASS     Edge 7 in 10 of 10 releases
   ``fourstate div_clear in shift with clk_core running``       PASS      PASS     High from ``scan_clk`` edge 3, 24 registers held,
                                                                                   5 shifts
   ``fourstate div_clear in shift with clk_core stopped``       PASS      PASS     The same, with no ``clk_core`` edge in the shift
   ``fourstate phase after power-up reset``                     PASS      PASS     Edge 7 for all five clocks in 5 releases
   ``fourstate phase after shift with clk_core running``        PASS      PASS     Edge 7 for all five clocks in 5 releases
   ``fourstate phase after shift with clk_core stopped``        PASS      PASS     Edge 7 for all five clocks in 5 releases
   ``fourstate phase after reset in operation``                 PASS      PASS     Edge 7 for all five clocks in 5 releases
   ``scan chains gsu_channel``                                  n/a       PASS     9,245 scan flops on 10 chains
   ``scan flush gsu_channel``                                   n/a       PASS     10 chains of 699 to 950 flops
   ``scan chains gsu_top``                                      n/a       PASS     15,086 scan flops on 16 chains
   ``scan flush gsu_top``                                       n/a       PASS     56 chains of 699 to 950 flops
   ============================================================ ========= ======== ====================================================

Every divided clock now starts one edge later than in the structure before,
on edge 7 in the testbench's count, because ``div_clear`` passes a port
register in front of each divider's clear register. The core reset is held
five cycles past the synchronized release and ends on the same edge.

The first placement of this structure kept 1,385 of the partition's 9,250
flops off the chains, with 7,865 scan flops. The scan swap still kept every
flop clocked from the ``clk_core`` port through buffers alone, and the
partition's whole core tree now hangs on that pin. The ``scan chains``
check then compared the listing with the scan flops alone and could not see
flops that were never scanned. The scan swap now keeps only the flops of
section 2.5, and the ``scan chains`` and ``fourstate unscanned registers``
checks require every other flop of a stitched netlist to be a scan flop.

4.2 Bad inputs
--------------

Each check was seen to fail on a netlist edited in the scratch folder. The
edits are made by ``scripts/netlist_sim.py`` with the ``--inject`` option,
and those of trial r21n were made on the placed netlists, with the results
listed below. Every other check of these runs passed.

.. table::

   ======================== ====================================================== ====================================================
   Edit                     Check                                                  Result
   ======================== ====================================================== ====================================================
   ``clear-bypass``         All four ``fourstate phase`` checks                    FAIL in every release, ``clk_vault2_out`` first
                                                                                   rises on edge 6 and the other four clocks on edge 7
   ``raw-clock-sync``       Both ``fourstate div_clear`` checks and ``fourstate    FAIL. With ``clk_core`` stopped ``div_clear`` never
                            phase after shift with clk_core stopped``              rises and the clocks restart on edges 1 to 3. With
                                                                                   ``clk_core`` running it rises on ``scan_clk`` edge 1
   ``short-chain``          ``scan flush gsu_channel``, ``scan flush gsu_top``     FAIL, chain 3 seen with length 949, inverted, where
                                                                                   950, true was listed, and the unit's chains 19, 29,
                                                                                   39 and 49 alike
   ======================== ====================================================== ====================================================

The ``clear-bypass`` edit gives ``u_channel2`` its own copy of the partition
module, in which ``u_vault_clock.noscan_divider_clear_reg`` is replaced by a
wire from its D to its Q, so that partition's ``div_clear`` path is one
register shorter. The failing line was:

.. code-block:: text

   FAIL fourstate phase after power-up reset: first edges seen ['6', '7'], expected 7 (clk_vault2_out 6)

The ``raw-clock-sync`` edit clocks the two ``noscan_scan_mode_sync`` flops
from the ``clk_core`` port ahead of the root mux, which is the structure in
which a tester that stops ``clk_core`` leaves ``div_clear`` low. The
``short-chain`` edit connects the scan input of the eleventh flop of chain 3
to the scan input of the tenth, in the partition netlist that both flushes
read. The ``link-clear-register`` and ``open-output`` edits were not run in
trial r21n. The start from unknown state already fails a netlist whose
outputs are not reset, so it needs no edit.

4.3 Synthesized netlists with quiet-gated divider clears
---------------------------------------------------------

``make fourstate-synth`` ran on the synthesized netlists of run r26 on four
cores in 2 min 17 s, with the stimulus of section 2.1, 3 power-up registers
found at the top and 423 in each partition. Runs 1 to 7 met every check. Run
8, from all X, fails eight of the eleven checks, and ``signoff/pending`` lists it: every
partition's divider count and divider clear stay X, so ``clk_vaultN_out`` and
every ``vaultN_cmd_*`` and ``vaultN_wr_*`` port stay unknown after every
release, the two shifts included, since no shift loads the unscanned count.
``clk_link_out``, ``link_req_ready`` and ``link_rsp_valid`` stay unknown after
the start and are known after the first shift. The first failing lines were:

.. code-block:: text

   FAIL fourstate outputs known, start from all-X state: 35 unknown, run 8 after start clk_link_out at edges 7 to 64; ...
   FAIL fourstate outputs known, other releases: 32 unknown, run 8 after reset clk_vault0_out at edges 7 to 64; ...
   FAIL fourstate div_clear in shift with clk_core running: run 8 not held clear: u_channel0.u_vault_clock.noscan_count[0]_reg x, ...
   FAIL fourstate phase after power-up reset: first edges seen ['1', '7', 'none'], expected 7 (clk_link_out 1, clk_vault0_out none, ...

The ``clear-bypass`` and ``open-output`` edits were run on the same netlists
and failed in runs 1 to 7 as listed below. Apart from run 8's misses, every
other check of these runs passed.

.. table::

   ================ ====================================================== =================================================
   Edit             Check                                                  Result
   ================ ====================================================== =================================================
   ``clear-bypass`` All four ``fourstate phase`` checks                    FAIL in every release, ``clk_vault2_out`` first
                                                                           rises on edge 6
   ``open-output``  Both ``fourstate outputs known`` checks                FAIL, ``link_req_ready`` unknown from edge 15
                                                                           after every start and reset release
   ================ ====================================================== =================================================

5 Limits
========

The simulations leave the following uncovered.

1. Timing. Apart from the 10 ps outputs, every cell has zero delay, and
   neither set of netlists has a clock tree, so skew between the divided
   clocks and ``clk_core`` is not simulated.
2. Real chain shifting in the four-state run. The random contents are forced
   into the flops, and the real chains are covered by the flush. Capture
   cycles with ``scan_en`` low in scan mode are not run.
3. Later layouts. Trial r21n read the detailed placement. Clock tree, repair
   and routing netlists, and the final netlists that the make targets read,
   have not been simulated with this structure.
4. The link and vault resets alone, traffic, and outputs under load. The RTL
   testbench covers them. The rule on the response line fields is never
   exercised, because no line is valid in these runs.
5. Power-up behaviour. The unknown start leaves the registers of section 2.1
   random, so their own reset is shown from 0 and 1 values only. The random
   start tries three states and the unknown start four.
6. A restart of ``clk_core`` before ``scan_mode`` falls. The root mux still
   selects ``scan_clk`` then, so the exit matches that of the shift with
   ``clk_core`` running.
7. A listing written while the flow is rerunning. The script takes the
   database and ``scan_chains.tsv`` as they stand, and a rerun between the
   two reads shows as a ``scan chains`` failure.
