.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

============================
Nakhodka-GSU design review
============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later found by reading
the plan. Each finding is listed below with its failing case, its severity, the
fix taken and the testbench run or flow check that covers it. Rows R1 to R13
come from the first review, rows S1 to S6 from the second, and rows D1 to D8
were found during the design work itself, D5 to D8 by changes and runs after
the first RTL. Run names are those of the verification chapter, section 7.

.. table::

   ==== ============================================== ======== ============================================== ==============================
   ID   Failing case                                   Severity Fix                                            Covered by
   ==== ============================================== ======== ============================================== ==============================
   R1   A unit-stride gather at 64-byte interleave     high     Full rate specified at 8 or 16-byte            workload (gather_gbps),
        puts each line in one staging SRAM, whose port          interleave, one-line read-ahead per vault,     interleave64 (data and rate)
        is already full, so lines leave at a quarter            fixed port priority; coarser interleave legal
        rate                                                    at a measured rate
   R2   Queue entries held through the vault round     high     Vault read latency fixed at three clk_vault    workload; return depth derived
        trip cap the rate at depth over round trip              cycles, entries freed at issue, return buffer  in the partition chapter
                                                                in allocation order one round trip deep
   R3   A gather of count 9 leaves element 8 alone in  medium   Last element marked in the order FIFO, and a   strided (counts 1 to 9)
        a holding register and the last line never              partial word written on the mark
        ends
   R4   A configuration changes the interleave while   medium   Configuration carried in the descriptor queue  config
        an earlier gather still waits in the queue              and applied only when earlier elements have
                                                                left the partition queues
   R5   Four index returns in one cycle collide on the medium   Four-entry write queue before each regfile,    indexed (four vaults at once)
        two regfile write ports                                 readable by address_gen
   R6   Core reset stops the divided clocks, so their  high     Divided-domain resets held by the core reset   reset_all; four-state netlist
        domains never see a reset edge                          and released three own edges after div_clear   simulation
   R7   Scanned div_clear registers let a shift        high     Clock-control registers are ``noscan_`` flops  four-state netlist simulation
        pattern leave the dividers out of phase                 on raw clk_core, kept out of the chains        of exit from shift
   R8   A hot-bank indexed gather fills the index      high     Index fetches only against index buffer        hotbank
        buffer and the return ports stop in a circular          credits
        wait
   R9   A vault reset loses read beats and in-order    medium   Vault reset fails issued elements with an      reset_vault, reset_link
        retire stops; a link reset leaves the parser            error; link reset clears the parser and drops
        expecting data                                          the partial packet
   R10  Core reset or shift forced the die-switch bus  medium   dsw_pipe has no reset and no clock gate        reset_core (the die-switch
        to zero                                                                                                check runs in every run)
   R11  clk_vault made inside the partition without a  high     Divider output leaves on clk_vault_out and     early sign-off run of gsu_top,
        port left the vault ports unconstrained                 returns on clk_vault, where the SDC creates    check constrained
                                                                the clock
   R12  The partition outline was sized from           high     Outline sized from routed area at 58%, re-     check_floorplan.py at each
        synthesized area                                        derived from the first synthesis               level
   R13  An M8 and M9 mesh broke the top's layer target medium   Top grid ends at M7, fed at the die grid's     sign-off routing check
                                                                landing points                                 (top_supply_layer), IR run
   S1   A lone element in a holding register waits for high     The egress takes the next element in order     strided (two-element gather),
        a partner while the last-element mark sits              from a holding register when that vault's FIFO indexed (element 0 alone in
        behind it in another vault, and the unit                is empty                                       vault 0)
        deadlocks
   S2   Index fetches are out, every queue is empty, a high     A configuration waits until every element and  config, ordering
        new interleave is applied, and the returned             index fetch of earlier descriptors has left
        indices are steered to the wrong vaults                 its partition queue
   S3   Two index words a cycle into one regfile       high     Index returns pause while a write queue could  indexed
        overflow its four-entry write queue                     overflow with the words still in flight
   S4   A failed index fetch becomes an address, and a high     Error bit beside each index word and staging   reset_vault (fetches out in
        failed gather element reaches the link as good          element; failed index elements make no access; the reset vault)
        data                                                    link_rsp_error on the response bus
   S5   A link reset alone shifts the rest of a gather medium   Responses of every descriptor received before  reset_link (gather half sent)
        response by the partial line                            a link reset are discarded in the core domain
   S6   The gearbox packs two same-bank commands 4 ns  medium   Busy time rounded up to whole clk_vault        busy (spacing checked at the
        apart while the bank needs 6 ns                         periods before it loads the bank timer         vault port)
   D1   A scatter packet limited to the 128-line       medium   Scatter data streams through the buffer while  workload (scatter_gbps)
        scatter buffer needs a header every 64 lines,           its descriptor runs, so one packet can be any
        which caps scatter at 31.5 GB/s                         length
   D2   A divided clock taken from a register output   medium   clk_link is a clock gate enabled by its        every run (zero-delay RTL);
        reaches its flops after clk_core in zero-delay          divider; the partition stages core data so     four-state netlist simulation
        simulation, which then differs from hardware            nothing read by the vault domain changes on a
                                                                clk_vault edge
   D3   A stalled response lets the top send requests  medium   A credit is returned only while a free return  hotbank, reset_vault
        that have no return slot                                slot not covered by a credit exists
   D4   A core reset that stops the dividers at once   medium   div_clear rises only after the divided domains reset_core, reset_all
        leaves the link and vault domains unreset               have taken the core reset
   D5   Four-port skid FIFOs before each partition and medium   steer_xbar holds waiting lanes in three lane-  indexed, hotbank, strided (all
        16-entry index write queues, sized for a four-          group registers and sends each partition its   twelve runs after the change)
        cycle pause window, made the request side               oldest lane; rsp_ready follows the registered
        about 47,000 cells                                      index pause directly, so the window is one
                                                                cycle and each write queue holds seven words
   D6   From an all-unknown start the dividers cannot  medium   ``core_rst`` is held four cycles past the      make fourstate-synth: runs 1 to 7
        run from a known state during a core reset, so          synchronized release, so the core reset ends   known from the end of the core
        the link and vault control ports are unknown            on the first divided clock edge, which every   reset; run 8, from all X, misses
        for five cycles after it ends                           domain takes in reset. A core-side hold on the (signoff/pending)
                                                                ports, tried first, missed the link (900 ps)
                                                                and vault (1600 ps) output budgets
   D7   9,245 partition scan flops and 14,600 top scan medium   None yet; more chains need wider scan ports or check_floorplan.py (listed in
        flops on eight chains each exceed the                   a compressor                                   signoff/pending)
        1,000-flop chain limit, while the 40-bit scan
        port fixes eight chains a level
   D8   Synthesis names a flop after the port net it   high     The scan swap also keeps off the chains every  check_floorplan.py (no noscan
        drives, so two ``noscan_`` clock-control flops          flop clocked from clk_core through buffers     flop scanned, three kept off
        became scan flops, the R7 hazard again                  alone                                          the partition chains)
   D9   The tree builder balances the dividers to the  high     The partition's dividers and their clear       make own-checks (crossing skew
        leaves, so every divided clock starts one               registers are clocked from the clk_core port   per partition at both
        insertion delay late and the 4:1 crossings              ahead of the tree, and their ports count from  corners), runs r05 and r09;
        miss the 80 ps crossing skew and hold at FF             the clock port. At the top the clock-control   trial r20c at global route
                                                                flops, the div_clear source among them, are    (partition 0: 70.4 ps at SS,
                                                                delayed to the top's registers. The divider's  36.6 ps at FF; not yet
                                                                port buffer and the tree builder's buffer      routed)
                                                                chains on the vault mux output held the vault
                                                                registers 220 ps after the core crossing
                                                                registers (run r19), and the tree stage now
                                                                removes both. Open until routed
   D10  Every input has a minimum delay of 0 against   medium   Minimum input delays derived from the top's    run r05 (hold cells and
        the mean register arrival, so 5% derates on             launch at FF less 20 ps: 79 ps on rsp_ready,   utilization), trial r21h (hold
        about 400 ps of latency ask about 90 ps of              37 ps on cfg_*, 116 ps on core_rst; req_*      cells by origin, chain heads),
        hold delay per input bit at SS                          keeps 0, since its inputs arrive 5.6 ps ahead  make input-budgets, make
                                                                of the partition's mean, which the early       own-checks (utilization)
                                                                reference register covers. The chain inputs
                                                                keep their hold check in the functional file,
                                                                so the flow pads the chain heads. Most hold
                                                                cells sit on scan links (4,926 of 5,954 at
                                                                global route, trial r21h), so utilization
                                                                above 58% stays listed
   D11  The stock tree balances the top's registers to high     A trunk of the top's own reaches the four      run r09 (clock trunk lines of
        the partitions' insertion delay and leaves              partition pins, and the top's registers, clock the tree stage), make own-
        them about 800 ps behind the port                       gates, clock-control flops and link registers  checks
                                                                are delayed to the partitions' registers by
                                                                buffers at the branch roots
   D12  With both corners in one session, a generated  high     The top's flow constraints leave the clk_link  run r09d (6,839 false misses),
        clock's latency mixes them, so hold repair              crossings out of the two-corner repairs, and a partition sign-off r08 (setup
        sees false misses on clk_link and clk_vault             hold stage after the tree repairs them with    on the crossings), corner probe
        crossings                                               the slow corner alone. The partition's flow    of r18 (-230 against -54 ps),
                                                                still repairs its clk_vault crossings in both  trial r19b
                                                                corners
   D13  Buffers and hold cells on the top's vault and  high     Feedthrough buffers are removed before global  runs r09f to r09h (global
        scan feedthroughs, and vault pins out of line           routing, the vault ports are left out of the   route overflow 363,512 to
        with the partition pins, send the vault nets            top's hold repair, and the vault ports are     11,178)
        across the partitions on M6                             moved under the partition pins once the
                                                                partitions stand
   D14  The die-switch stages and repeaters, left to   high     The bus is laid out bit by bit before the      runs r11a to r11e (overflow
        placement and repair, crowd the east end                chains are stitched: ports in order of bit,    11,178 to 1,105; setup of the
        column and the strip's lowest rows, and bits            stages at their ports' heights, held           bus -506.7 ps), run r12
        on a strap row are routed round through the             repeaters in the channels, heights clear of
        strip                                                   the M6 straps
   D15  Block pins off the top's routing tracks leave  high     Partitions start at multiples of 0.432 um and  run r11e (DRT-0073), pin
        the detailed router no access point                     the SRAMs' M4 pins stand on M4 tracks          access of run r12 (no pin
                                                                                                               without access)
   D16  Top pins placed without regard to the straps   high     The pin stage keeps 0.1 um either side of each run r12 (LVS shorts, 121
        that reach the north and south edges stand on           M5 and M7 strap pair free of pins at the top,  router violations), run r13
        them, and the layout shorts them to the                 as at the partition                            (no router violation, sign-off
        supplies                                                                                               lvs passes)
   D17  A scan port held by case analysis is skipped   high     ``scan_mode`` joins ``scan_en`` in the list of run r13 (sign-off electrical,
        by repair, so ``scan_mode`` reaches the clock           ports repaired with their case analysis lifted 1.75 ns of slew at the core
        muxes' selects unbuffered                                                                              clock mux's select), run r14
                                                                                                               (no ``scan_mode`` or clock-mux
                                                                                                               pin over the limit)
   D18  Over the partitions the global router halves   high     M6 is not adjusted at the top. Open: bus       bus route probes and run r14
        M6, the only east-west layer there, and its             heights aligned to the router's gcell rows,    (median stretch 195 um of wire
        congestion passes move the die-switch bus off           clear of the rows under strap pairs            against 242 um in r13; sign-
        M6 into the channels and the strip, where each                                                         off slew misses 976 to 426)
        stretch gains wire, delay and slew
   D19  The partition's timing view is written in the  high     Shift views of the partition, one corner a     sign-off of the r14 layout on
        functional mode alone, so the top's shift mode          session; the top's sign-off reads the          the new views, run r15 (shift
        is timed on clk_core arcs that the partition            functional views with the shift views'         setup at SS from -2.96 ns on
        does not have in that mode, and no path                 scan_clk arcs added, and each mode's           scan_in into the partitions to
        through its chains on scan_clk is timed                 constraints cut the other mode's partition     -151 ps on div_clear; output
                                                                arcs                                           setup in shift met)
   D20  In shift mode scan_clk reaches the link tree   high     The tree stage pads the link clock mux's scan  sign-off run r15 (hold -451 ps
        about 360 ps at SS before the core tree's               input until the link registers meet the core   at SS, 1,727 endpoints, 516
        average, so shift paths from link registers             tree's average in shift mode                   output ports); run r16 at
        into core registers, and the link outputs,              (balance_scan_clock). Open: the core tree's    global route (own timing: -505
        miss hold                                               spread of about 260 ps, which leaves misses    to -172 ps); run r17 routed
                                                                in both directions                             (sign-off hold -186 ps at SS,
                                                                                                               output hold met at SS; flat
                                                                                                               -83 ps)
   D21  The vault takes its clock from the loop at     high     The top pads each clk_vaultN_out port buffer   trial r20a at global route
        the clk_vault pin, one tree insertion ahead             until the port meets the partition registers'  (read hold +70 to +97 ps at
        of the partition's vault registers, while the           arrival (pin plus the view's insertion), and   SS, +26 ps at FF; command
        partition counts the read data from their               counts the vault budgets from clocks forwarded hold +64 ps at SS); trial
        mean arrival, so the top misses hold on every           on the ports. Padding the read inputs in the   r19a (partition padding,
        read bit (-231 ps at SS, run r18)                       partition instead overflowed global route      overflow 3,899); not yet
                                                                along its south edge (trial r19a). Not yet     routed
                                                                routed or signed off
   ==== ============================================== ======== ============================================== ==============================

2 Revision after the first full pass
====================================

The first full pass (run r20) showed misses whose cause lay in the plan. The
plan was revised as listed below (rows P1 to P7), and the revision was
reviewed once more, against the requirements alone, which gave rows R14 to
R16.

.. table::

   ==== ============================================== ======== ============================================== ==============================
   ID   Failing case                                   Severity Fix                                            Covered by
   ==== ============================================== ======== ============================================== ==============================
   P1   scan_clk entered at separate muxes (top core,  high     One scan mux at the top's clk_core root ahead  make test; early sign-off runs
        top link, partition core, partition vault), so          of the trunk; the partitions lose scan_clk and of both levels; partition
        in shift mode the trees spread about 260 ps             their clk_core pin carries it in shift mode;   sign-off of run r23: shift
        and hold missed by up to 103 ps at FF on about          the link gate is held open by scan_mode        setup passes at every corner
        2,000 endpoints (run r20)                                                                              and shift hold at FF, one
                                                                                                               vault crossing misses hold at
                                                                                                               SS and TT as in func; top and
                                                                                                               flat timing not yet run
   P2   The partition's dividers and div_clear         high     div_clear taken by a port register on the core make test (first divided edge
        register were clocked from the clk_core port            tree, then by the clear register behind one    6); early sign-off sdc at both
        ahead of the tree: div_clear register 352 ps            root buffer; the link divider has the matching levels; partition sign-off of
        from the mean, clk_core skew 559.5 ps,                  pair; dividers and clear registers left out of run r23: clocks and electrical
        partition clocks and sdc items failing (run             the skew figure with the reason written        pass, sdc open on
        r20)                                                                                                   clk_vault_out, whose budget
                                                                                                               counts from the pin edge;
                                                                                                               four-state simulation of final
                                                                                                               netlists not yet run
   P3   Partition input minimum delays of 0 forced     high     Minimum input budgets derived from the top's   trial r21h; partition sign-off
        hold cells on every input: 65.8% utilization            launching registers at FF, less trunk skew     of run r23: setup -14.7 ps at
        against 58%, setup -31.6 ps through hold cells                                                         SS on rsp_ready (late
        (run r20)                                                                                              registers since), utilization
                                                                                                               66.5 % (outline and scan order
                                                                                                               since, trial r23m at global
                                                                                                               route: 54 %)
   P4   A uniform wider top grid met IR (2.07%, trial  high     Top grid by region: wider straps and M5 straps trial r21g; sign-off ir and
        r20b) but took M6 tracks over the partition             over the SRAMs in the strip, narrow M6 over    electrical not yet run
        row from the die-switch bus                             the partition row
   P5   Flat insertion 751.7 ps on clk_core and 970.3  high     Latency budget at SS: trunk 250 ps (four pins  trial r21c; own insertion and
        ps on clk_vault against 600 and 700 ps; die-            within 20 ps), partition pin to flops 330 ps;  skew scripts and sign-off
        switch port registers 57.6 to 71.2 ps from the          die-switch registers on their own branches     clocks not yet run
        mean against 50 ps (run r20)
   P6   Eight chains a level held up to 1,221 flops in medium   10 chains a partition and 16 at the top on     check_floorplan.py on the
        the partition and 2,008 in the top against              scan ports [55:0]                              final partition of run r23 (10
        1,000                                                                                                  chains, longest 950); the top
                                                                                                               and the scan flush of final
                                                                                                               netlists not yet run
   P7   The top's own logic synthesized to 55,378      medium   Planned size 56,000, cell ceiling 112,000;     probe r21u (cells by unit);
        cells against the planned 16,000, and the               outline goals on die_area_um2 at 52% and 58%   sign-off size and goals not
        function needs them                                                                                    yet run
   R14  The tester stops clk_core and raises           high     Synchronizers, hold-off count and div_clear    four-state netlist simulation
        scan_mode; a synchronizer on raw clk_core               source on the muxed root                       of shift entry with clk_core
        never samples it, and the partition dividers                                                           stopped and running (trial
        count the shift edges                                                                                  r21n)
   R15  The partition's clk_vault port clock carries   high     Source latency measured on a layout of both    flat timing latency comparison
        no or a stale source latency, so its crossings          levels at each corner; the loop buffered once  (trial r21f); measured again
        are balanced as if the vault tree started with          at a fixed place; flat timing compares and     at run r28's top tree stage
        the core tree                                           fails above 10 ps                              (77 ps earlier at SS); not
                                                                                                               yet on a final layout
   R16  In shift the vault mux took the clk_core pin   medium   Scan selection ahead of clk_vault_out through  sign-off hold in shift at FF
        directly, skipping the divider and loop, so             an HB3xp67 delay cell matched to the divider's and flat timing in shift not
        vault leaves came 38 to 100 ps early and about          clock-to-output                                yet run
        1,160 vault-to-core paths would miss hold
   ==== ============================================== ======== ============================================== ==============================

The change that carries P1, P2, P6, R14 and R16 into the RTL, constraints
and flow was reviewed before it landed by a reviewer who had only the
specification and the change. The findings are listed below with the fix
taken.

.. table::

   ==== ============================================== ======== ============================================== ==============================
   ID   Failing case                                   Severity Fix                                            Covered by
   ==== ============================================== ======== ============================================== ==============================
   V1   The link gate's test enable is scan_mode, held medium   None in the constraints: a combinational clock sign-off shift timing of the
        at 1 in shift, and OpenSTA passes no edge               on the buffer behind the gate gave them no     top (not yet run)
        through a gate held open, so the flow's shift           clock in OpenSTA either. The sign-off times
        check and flat timing leave the link registers          gates held open; the limit is written in the
        untimed                                                 clock chapter, section 11
   V2   With the partition's shift views gone, the     medium   The top's sign-off views take the scan_in pins merge of the placed
        top's shift mode reads the functional view,             from the partition's shift view                partition's views; sign-off
        which has no hold arc on scan_in, so no chain           (scripts/merge_views.py), which stops without  shift hold not yet run
        link into a partition is checked for hold               a hold arc
   V3   scan_mode falling while clk_core is high       medium   The interface specification requires clk_core  four-state scenarios exit
        starts a short clk_core pulse at the AND-OR             stopped low while scan_mode falls              shift with clk_core stopped
        root mux, on every register                                                                            (trial r21n)
   V4   vault_hold could be set by core_rst on a       medium   vault_hold is set by core_rst only off phase   make test (reset_core,
        clk_vault edge, so zero-delay simulation                0, at most one cycle later                     reset_all)
        showed the vault domain the reset one vault
        edge early
   V5   The clock chapter described a vault_reset      low      Chapter corrected: latest vault reset edge 5,  document
        register that the RTL does not have                     vault reset two clk_vault edges behind the pin
   V6   The clock chapter named core_rst where the     low      Chapter corrected                              document
        link reset logic uses the synchronized core
        reset request
   V7   The specification said every clock gate has SE low      Text corrected for the link gate and the link  document
        on scan_en and every divider is tapped near             divider
        its clock entry
   V8   Sixteen top chains could exceed 1,000 flops if low      The link registers share the root mux with the check_floorplan.py on the
        the link tree took a chain of its own                   core registers, so the stitcher sees one tree  placed top (not yet run)
                                                                of about 15,100 flops for 16 chains (about 943
                                                                each); the pending row stays until a placed
                                                                top shows it
   V9   A synchronizer's second stage named after its  low      The net is named ``noscan_scan_mode_request``, check_floorplan.py (no
        output net would lose the ``noscan_`` prefix            and run r20's netlist kept the prefix on both  excluded flop scanned, every
        and be scanned                                          stages                                         other flop scanned)
   V10  The top's scan pin group appeared to run past  low      None needed: the group ends at 476 um of a 614 document
        the die edge                                            um edge; the 468 um die of the clock chapter
                                                                was the first cut, now marked so
   ==== ============================================== ======== ============================================== ==============================

The change of the link egress merge pick (run r20's top setup item) was
reviewed before it landed by a reviewer who had only the specification and
the change. The reviewer ran the old and new module side by side under
random traffic, stalls and resets (40 seeds of 200,000 cycles) with no
mismatch, and found no fault in the RTL. The findings in the documents are
listed below.

.. table::

   ==== ============================================== ======== ============================================== ==============================
   ID   Failing case                                   Severity Fix                                            Covered by
   ==== ============================================== ======== ============================================== ==============================
   E1   The response chapter said order_ready counts   low      Text corrected; the RTL keeps the pick off     document
        the free records after the edge, while the RTL          that path
        leaves this cycle's takes out
   E2   The pick-timing section claimed that every     low      Text limited to the order FIFO and the read-   document
        register updated by the pick selects among              ahead
        values formed in advance, but the line
        position, line end and line credit still add
        the take count
   E3   The register names of the r20 path             low      Text says so                                   document
        (head_offset, ahead_fill) are names that
        synthesis took from the nets they drive
   E4   The size table's order FIFO and link_egress    low      Text gives the new counts of trial r21e        document
        flop counts predate the change
   ==== ============================================== ======== ============================================== ==============================

The unit was then run against its documents from its ports alone. The faults
found are listed below with the fix taken.

.. table::

   ==== ============================================== ======== ============================================== ==============================
   ID   Failing case                                   Severity Fix                                            Covered by
   ==== ============================================== ======== ============================================== ==============================
   F1   A core reset in one phase of four cut a vault  high     The divider clear acts only while the count's  make test (channel divider,
        clock high phase to 1000 ps at the stop, and            bit 1 is low, so a high phase in progress      forwarded clock width checks
        both the controller and the vault registers             ends first                                     in both testbenches)
        took the short edge
   F2   A link reset dropped whole packets waiting in  high     Beats in the capture register and beat FIFO    make test (reset_link, parts
        link_ingress, so a configuration beat or a              are kept and marked stale; stale headers go    for a configuration taken in
        gather transferred before the reset was lost            on, stale data lines are dropped               the reset window and for
                                                                                                               packets held by a full queue)
   F3   From a power-up state with the clear           high     A divider enters its clear only once the ports make test (powerup, a bench
        registers set, the dividers stopped before              of its domain are quiet, so each domain takes  that sets the power-up state)
        the link and vault domains took any edge, so            its reset on its own edges first
        the ports offered power-up values on edge 6
   F4   Hold was repaired at SS only on the link       high     Hold stages and the routed-layout ECO run once run r24 (not yet signed off)
        crossings, and against the fast corner's                for each corner with that corner alone loaded
        clk_vault latency at SS in the partition
   F5   The link port budgets counted from the mean    medium   clk_link_out gets a port buffer padded to the  run r24 (not yet signed off)
        link register arrival, while clk_link_out               link registers' mean arrival, and the link
        left one link tree insertion earlier                    budgets count from clk_link_out
   F6   Synthesis named the vault divider's high bit   high     Kept wires are split to bits before            check_floorplan.py (each flop
        after the clock mux input (clk_func_reg), so            flattening, so the flop is named               that makes a clock: ``noscan_``
        the scan swap put it on a chain; after a shift          noscan_count[1]_reg and stays off the chains   and unscanned; fails on run
        with clk_core running the vault phase was                                                              r26's placement); four-state
        wrong (run r26, four-state runs on the final                                                           runs on run r27's final
        netlists)                                                                                              netlists (not yet run)
   ==== ============================================== ======== ============================================== ==============================
