.. ===========================================================================
.. netlist_checks.rst : four-state and scan flush netlist simulations
.. ===========================================================================

=======================================
Nakhodka-GSU netlist simulations
=======================================

1 Design
========

Two gate-level simulations in Icarus cover what the sign-off command does not
run. The four-state simulation starts the whole unit from unknown state,
releases the core reset and the scan mode, and checks that every output is
known and that the five divided clocks start in one fixed phase. The scan
flush shifts a random pattern through every chain of the stitched netlist and
checks the length and inversion of each chain.

Both are run by ``scripts/netlist_sim.py``, which prints one ``PASS`` or
``FAIL`` line per check and exits non-zero on any failure, missing file,
compile error or time-out. The make targets are listed below.

.. table::

   ==================== ================================================== ====================
   Target               Netlists                                           Run time
   ==================== ================================================== ====================
   ``fourstate``        ``build/gsu_top/final.v`` with four copies of      about 2 minutes
                        ``build/gsu_channel/final.v``
   ``fourstate-synth``  The same from each level's ``1_synth.v``, for      about 2 minutes
                        RTL changes ahead of a layout
   ``scan-flush``       Written from each level's ``final.odb``, with      2 minutes for the
                        each level's ``scan_chains.tsv``                   partition, about 10
                                                                           for the unit
   ==================== ================================================== ====================

The top netlist holds ``gsu_channel`` as a black box, so the partition's
netlist is linked under ``u_channel0`` to ``u_channel3``. For the scan flush
the script writes each database out as Verilog with OpenROAD into
``build/netlist_sim``. The standard cells are the kit's Verilog models, read
from ``$FLOW_HOME`` at run time, and the three SRAMs are the models in
``tb/models``. The kit has models of the RVT cells only, so the script makes
LVT copies in its scratch folder by renaming the modules.

The kit's models have no delay outside their specify blocks, which Icarus
does not apply. The scratch copy adds 10 ps to every flop and latch output,
so that no flop behind a clock mux or clock gate can capture a value that was
launched on the same edge by a flop ahead of it. A run without the delay gave
the same phases, so the delay guards the result rather than changing it.

2 Four-state simulation
=======================

2.1 Stimulus
------------

``clk_core`` runs at 1 ns from time 0. Every register starts unknown, or, in
the runs marked random, takes a random value through its data input before
the reset. ``rst_link_n`` and every ``rst_vaultN_n`` stay high, so the core
reset alone must bring up every domain. The valid inputs are low,
``link_rsp_ready`` is high, ``dsw_in`` holds a random constant and the vault
read inputs are zero.

Each run makes three releases, and each release is followed by 64
``clk_core`` edges of observation.

1. Start. ``rst_core_n`` is low from time 0 for the run's reset length and
   rises on a falling ``clk_core`` edge.
2. Shift. ``scan_mode`` rises on a falling ``clk_core`` edge and ``scan_en``
   four cycles later. ``scan_clk`` then runs at 10 ns for the run's number of
   cycles, and every scanned flop takes a fresh random value in each cycle.
   ``scan_en`` falls, and ``scan_mode`` falls four cycles later on a falling
   ``clk_core`` edge.
3. Reset. ``rst_core_n`` is low again for the run's reset length, from the
   state that the shift left, and rises on a falling ``clk_core`` edge.

The synthesized netlist has no chains, so the random chain contents are
forced on the data input of each scanned flop inside the cell model. A flop
counts as scanned unless its name contains ``noscan_``, which is the rule of
the flow's scan swap, and the unscanned ones are never forced during the
shift. Icarus evaluates the value of a force once, so the testbench issues the
force again after each draw. The runs are listed below.

.. table::

   ===== ============= =========== ============
   Run   Reset length  Start       Shift cycles
   ===== ============= =========== ============
   1     16            unknown     24
   2     16            random      24
   3     23            random      40
   4     37            random      13
   5     19            unknown     31
   ===== ============= =========== ============

2.2 Divider phase
-----------------

Edges are counted as rising ``clk_core`` edges after the falling edge on which
``rst_core_n`` or ``scan_mode`` is released. The sequence that sets the first
divided edge is listed below.

.. table::

   ====== ======================================================================
   Edge   Event
   ====== ======================================================================
   1      The first synchronizer stage takes the release
   2      ``core_rst``, or the synchronized ``scan_mode``, falls
   3      ``div_clear`` falls
   4      The five divider clear registers fall
   5      The link divider sets and every vault counter reaches 1
   6      First rising edge of ``clk_link_out`` and of every ``clk_vaultN_out``
   ====== ======================================================================

The interface specification requires a fixed edge count without giving it.
This design gives edge 6 after both kinds of release, and that value is the
pass rule. After every release of every run, each of the five clocks must
rise first on edge 6, and then ``clk_link_out`` on every second edge and each
``clk_vaultN_out`` on every fourth edge up to edge 64, with no edge missing or
added.

2.3 Known outputs
-----------------

Every output of ``gsu_top`` is sampled at each falling ``clk_core`` edge from
the release to edge 64, after the start and reset releases. The rule for each
group of ports is listed below.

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
   ``scan_out``                                       Every cycle
   ================================================== ===========================================

The response line fields follow ``link_rsp_valid`` because between lines they
carry the staging read path, which the SRAM model sets to X in every cycle
without a read. The vault command ports are judged in every cycle because the
interface specification requires empty slots to carry zero. Outputs are not
judged after the shift, since the unit leaves it with random state and SRAM
contents that only a reset defines.

The outputs are judged in two checks. The start releases of the runs from
unknown state form one, and every other release forms the other. Any X or Z
on a judged port fails its check.

2.4 Unscanned registers
-----------------------

Before the runs, the script reads the clock pin of every flop in both
synthesized netlists. A flop clocked directly by the raw ``clk_core`` must be
named ``noscan_``, and a flop named ``noscan_`` must be clocked by it.
Otherwise the scan swap puts a phase register on a chain, or leaves a scanned
one off.

3 Scan flush
============

``scan_mode`` and ``scan_en`` are high from time 0, every register starts
unknown and ``clk_core`` runs. ``scan_clk`` runs at 10 ns for the longest
chain plus 64 cycles. Each chain input takes a new random bit while
``scan_clk`` is low, and each chain output is read just before the rising
edge. The partition is flushed alone through its 8 chains. The unit is
flushed with the top's stitched netlist and four copies of the partition's,
through 40 chains, with the top's own on ``scan_in[7:0]`` and partition k on
bits 8k+8 to 8k+15.

Each level is judged by the two checks listed below.

.. table::

   ===================== ===========================================================================
   Check                 Pass rule
   ===================== ===========================================================================
   ``scan chains``       Every scan flop of the netlist is listed on exactly one chain, no
                         ``noscan_`` register is listed, and every chain output port has one driver
   ``scan flush``        Every chain output equals its input delayed by the number of flops that
                         the listing gives, inverted when that number is odd, in every cycle after
                         the delay
   ===================== ===========================================================================

Every scan flop passes its scan input to QN inverted, so a chain of odd length
inverts. A lockup latch adds no stage. The script also searches every delay
and polarity, so a failure reports the length that was found.

4 Results
=========

4.1 Synthesized netlists
------------------------

The results of ``make fourstate-synth`` on the netlists synthesized from the
RTL with the core reset hold (``clock_reset``), and of the scan flush on a
partition placed from the same commit, are listed below. The core reset is
held four cycles past the synchronized release, so it ends on the edge on
which every divided clock first rises (edge 6 in the testbench's count, edge 5
in the interface specification's), and outputs are judged from that edge.

.. table::

   ============================================= ====== ===============================================
   Check                                         Result Figures
   ============================================= ====== ===============================================
   ``fourstate unscanned registers``             PASS   ``noscan_`` names kept by synthesis
   ``fourstate outputs known, start from X``     PASS   Known from the end of the core reset
   ``fourstate outputs known, other releases``   PASS   8 releases
   ``fourstate reset end``                       PASS   Edge 6 in 10 of 10 releases
   ``fourstate phase after reset``               PASS   Edge 6 for all five clocks in 10 releases
   ``fourstate phase after scan shift``          PASS   Edge 6 for all five clocks in 5 releases
   ``scan chains``, ``scan flush gsu_channel``   PASS   8 chains, 699 to 1,221 flops, placed partition
   ============================================= ====== ===============================================

Before the hold, from a start with every register unknown, the link and
vault control outputs were unknown through the core reset and on edges 1 to
5 after its release, because the dividers have no reset of their own and the
divided domains saw no defined clock edge during the reset. Synthesis had
also renamed the second stage of the core reset synchronizer and the
``div_clear`` source after the nets that they drive, so they lost
``noscan_`` and became scan flops. The names are now kept.

The ``scan_out`` ports are no longer judged by the four-state run, because a
stitched chain ends on a data register without a reset. The scan flush covers
them. The stitching now removes the tie cell and port buffer that drove each
``scan_out`` port in the synthesized netlist.

4.2 Bad inputs
--------------

Each check was run once on a netlist edited in the scratch folder, with the
results listed below. The edits are made by ``scripts/netlist_sim.py`` with
the ``--inject`` option named in the first column.

.. table::

   ======================== ============================================== ======================================================
   Edit                     Check                                          Result
   ======================== ============================================== ======================================================
   ``link-clear-register``  Both ``fourstate phase`` checks                FAIL in every release, ``clk_link_out`` first rises
                                                                           on edge 7 and the four vault clocks on edge 6
   ``open-output``          ``fourstate outputs known, other releases``    FAIL, ``link_req_ready`` unknown from edge 14
   ``short-chain``          ``scan flush gsu_channel``                     FAIL, chain 3 seen with length 1153, inverted, where
                                                                           1154, true was listed
   ======================== ============================================== ======================================================

The ``link-clear-register`` edit passes the link divider's clear through one
more register, and ``open-output`` leaves the first input of the cell that
drives ``link_req_ready`` open. The ``short-chain`` edit connects the scan
input of the eleventh flop of chain 3 to the scan input of the tenth. It was
run on the copy with the extra port buffers removed, because the flow's
netlist fails the flush on every chain already. The start from unknown state
already fails, so it needs no edit. The ``fourstate unscanned registers`` and
``scan chains`` checks were seen to fail on the flow's own netlists, and
``scan chains`` also on a listing that was rewritten after the netlist was
taken.

5 Limits
========

The simulations leave the following uncovered.

1. Timing. Apart from the 10 ps outputs, every cell has zero delay, and the
   synthesized netlist has no clock tree, so skew between the divided clocks
   and ``clk_core`` is not simulated.
2. Real chain shifting in the four-state run. The random contents are forced
   into the flops because the synthesized netlist has no chains. Capture
   cycles with ``scan_en`` low in scan mode are not run.
3. Later layouts. The scan flush reads the global placement database. Clock
   tree, repair and routing netlists are not flushed.
4. The link and vault resets alone, traffic, and outputs under load. The RTL
   testbench covers them. The rule on the response line fields is never
   exercised, because no line is valid in these runs.
5. Power-up behaviour. The unknown start only bounds it, and the random start
   tries three states.
6. A listing written while the flow is rerunning. The script takes the
   database and ``scan_chains.tsv`` as they stand, and a rerun between the
   two reads shows as a ``scan chains`` failure.
