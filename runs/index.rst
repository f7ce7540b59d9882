.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

======================
Nakhodka-GSU run table
======================

1 Runs
======

Every run that decided something is listed below, with the record that
describes it. Slack is from the flow's own report at the stage reached, with
5% derates and the specified uncertainty: at SS with ideal clocks up to
detailed placement, and at SS and FF with propagated clocks from the clock
tree on. Hold figures exist only from the clock tree on, overflow only from
global routing, and DRC counts are the router's own. A commit marked with an
asterisk means the working tree shortly after that commit.

.. table::

   ==== =========== ======== =============== ======== ========== ======== ======== ====== ======================
   Run  Level       Commit   Stage reached   WNS (ps) TNS (ps)   Hold     Overflow DRC    Cells, area
   ==== =========== ======== =============== ======== ========== ======== ======== ====== ======================
   r01  gsu_channel 5554df8  synthesis       n/a      n/a        n/a      n/a      n/a    18,266 to 22,418
   r02a gsu_channel 7389f96* detail place    -750.8   -5,993     n/a      n/a      n/a    19,604
   r02b gsu_channel 3a96ec9  detail place    +2.0     0          n/a      n/a      n/a    21,105, 4,696 um2
   r03a gsu_top     7389f96* detail place    -2,325.5 -1,211,407 n/a      n/a      n/a    64,475, 10,351 um2
   r03b gsu_top     5d4c973  detail place    -589.1   -269,178   n/a      n/a      n/a    54,104, 11,472 um2
   r03c gsu_top     ae312d8  detail place    -606.1   -268,927   n/a      n/a      n/a    54,104
   r04  gsu_top     edeb622  bench, mutants  n/a      n/a        n/a      n/a      n/a    n/a
   r05a gsu_channel dd7619d* tree, stopped   n/a      n/a        -99.1    n/a      n/a    4,985 hold buffers
   r05b gsu_channel d59f651* global route    -54.0    -4,033     -26.5    0        15,286 63% util.
   r05c gsu_channel 3588689* global route    n/a      n/a        n/a      14,885   n/a    58% util.
   r05d gsu_channel 05fa664  final, sign-off -36.0    -1,911     -16.6    0        58     64% util.
   r06a gsu_top     591db8b* detail place    -154.5   -35,424    -8.7     n/a      n/a    48% util.
   r06b gsu_top     591db8b* tree, stopped   n/a      n/a        -1,240.9 n/a      n/a    8,538 hold buffers
   r06c gsu_top     6735c77  tree, stopped   n/a      n/a        -1,239.5 n/a      n/a    8,526 hold buffers
   r06d gsu_top     05fa664  tree, stopped   n/a      n/a        -651.1   n/a      n/a    stopped in hold repair
   r07  gsu_channel df8da87  final, sign-off -23.3    -630       -29.0    0        3      65.3% util.
   r08  gsu_channel 05a3437  final, sign-off -57.6    -1,983     -26.7    0        0      65.3% util., 31,485
   r10  gsu_channel 67fa0c1  final, sign-off -57.7    -2,002     -4.2     0        0      65.8% util., 31,899
   r10  gsu_channel 67fa0c1  ECO, withdrawn  -57.7    -2,002     -4.2     0        219    shorts in held wiring
   r09a gsu_top     df8da87* tree, stopped   n/a      n/a        n/a      n/a      n/a    trunk pins at 395 ps
   r09b gsu_top     df8da87* tree, trial     n/a      n/a        n/a      n/a      n/a    trunk pins at 337 ps
   r09c gsu_top     df8da87* tree, stopped   -432.9   n/a        n/a      n/a      n/a    trunk pins at 293 ps
   r09d gsu_top     05a3437* tree, stopped   -302.6   n/a        -540.5   n/a      n/a    9,053 hold endpoints
   r09e gsu_top     71fdf08  tree, stopped   -273.9   n/a        -51.9    n/a      n/a    DPL-0036, 351 cells
   r09f gsu_top     208bdf4  global route    -271.8   -148,824   -28.7    363,512  n/a    8,268 hold cells, 50%
   r09g gsu_top     26d4b25  global route    -271.8   -148,824   -28.7    200,268  n/a    5,568 hold endpoints
   r09h gsu_top     bf5addd  tree            -271.8   -148,838   -28.7    11,178   n/a    6,003 hold cells; GR placed
   r11a gsu_top     97d68ab* detail place    -147.8   -34,949    18.8     18,367   n/a    bus after stitching; GR placed
   r11b gsu_top     97d68ab* detail place    -147.8   -34,949    18.5     17,592   n/a    bus before stitching; GR placed
   r11c gsu_top     82c4364  detail place    -147.8   -34,949    18.8     1,105    n/a    ports spread; GR placed
   r11d gsu_top     82c4364  tree, stopped   n/a      n/a        n/a      n/a      n/a    padding 270 ps past target
   r11e gsu_top     f39f1e7* global route    -506.7   -341,561   -128.1   0        n/a    DRT-0073, off-track pins
   r12  gsu_top     42fe394  final, GDS      -555.1   -540,369   -128.1   0        121    49.4% util.; no sign-off
   r12e gsu_top     53e068e  ECO, stopped    -555.1   -540,369   -17.5    n/a      n/a    hold ECO on r12; route broke
   r13  gsu_top     53e068e  final, sign-off -464.3   -513,664   -42.8    0        0      49.4% util.; SIGNOFF OPEN
   r14  gsu_top     a4a34da  final, parts    -289.8   -207,466   -35.4    0        0      49.4% util.; bus on M6
   r14e gsu_top     a4a34da* ECO, stopped    -289.8   -207,466   -35.4    n/a      n/a    delay chain; 684,255 router violations
   r15  gsu_top     9796c0c  sign-off        -289.8   -207,466   -35.4    0        0      r14 layout, both-mode views
   r16  gsu_top     27da196  global route    -345.6   -255,008   -49.6    0        n/a    scan_clk padded; DRT killed
   r17  gsu_channel 83a2151  final, sign-off -57.6    -1,983     -26.7    0        0      clean checkout; = r08
   r17  gsu_top     83a2151  final, sign-off -301.7   -212,471   -37.8    0        0      r16 flow routed; parts
   r17e gsu_channel 83a2151* ECO, trial      -56.3    -1,953     -3.7     n/a      0      saved after extraction
   r17f gsu_channel 83a2151* ECO, parts      -56.3    -1,953     -3.7     n/a      0      414 cells; routing, drc pass
   r17g gsu_channel 83a2151* ECO, parts      -21.8    -365       -2.6     n/a      0      slew repair too; slew met
   r18  gsu_channel 9df0b8f  final, sign-off -21.8    -365       -2.6     0        0      clean checkout; ECO on
   r18  gsu_top     9df0b8f  final, sign-off -283.9   -170,092   -60.5    0        6      12 threads; 2 shorts
   r18a gsu_top     9df0b8f* global route    -273.0   -21,103    -74.1    0        n/a    steer ready from registers
   r19  gsu_channel 8b22d3f  final, sign-off -21.8    -365       -2.6     0        0      clean checkout; = r18
   r19  gsu_top     8b22d3f  final, sign-off -138.4   -27,263    -69.8    0        0      steer change routed
   r19a gsu_channel 8b22d3f* detail route    -125.4   -9,251     -165.6   3,899    7,127  vault read from the pin
   r19b gsu_top     8b22d3f* global route    -208.7   -19,755    -76.7    0        n/a    hold stage, slow corner
   r20  gsu_channel 14227d7  final, sign-off -21.8    -365       -2.6     0        0      clean checkout; = r19
   r20  gsu_top     14227d7  final, sign-off -138.2   -22,010    -56.4    0        0      hold stage routed
   r20a gsu_top     14227d7* global route    -253.7   -21,516    -83.2    0        n/a    vault clocks forwarded
   r20b gsu_top     14227d7* pdn on r19      n/a      n/a        n/a      n/a      n/a    grid only; IR 2.07 %
   r20c gsu_channel 14227d7* global route    -31.2    -1,127     -26.0    0        n/a    vault clock chains removed
   r20d gsu_top     b395bb2  global route    -242.3   -21,620    -84.1    0        n/a    r20a on r20c views (r20a)
   r21u gsu_top     14227d7  synthesis       n/a      n/a        n/a      n/a      n/a    56,960 over 12 units
   r21n gsu_channel 8b118cc  detail place    +2.3     0          n/a      n/a      n/a    52% util.; 9,245 scan flops
   r21n gsu_top     8b118cc  detail place    -183.4   -4,372     n/a      n/a      n/a    49% util.; netlist sims
   r21h gsu_channel eddb9db* global route    -20.4    -587       -16.1    0        n/a    64.9% util.; minimums
   r21h gsu_channel eddb9db* global route    -37.9    -1,882     -17.9    0        n/a    57.5% util.; 149x72 um
   r21a gsu_top     5287071* global route    -266.0   -11,776    -87.7    0        n/a    root scan mux; trunk 411 ps
   r21g gsu_top     eddb9db* global route    -177.5   -9,593     -97.2    0        n/a    grid by region, IR 1.89 %; bus on M6
   r21c gsu_channel 648a7b6* global route    -11.6    -106       -25.3    0        n/a    core 282 to 324 ps
   r21c gsu_top     648a7b6* global route    -247.9   -18,053    -5.6     0        n/a    trunk 280 to 284 ps
   r21s gsu_channel 53c564a* tree            -541.0   -48,720    -42.3    n/a      n/a    69.6% util.; chains as placed, global route stopped
   r21s gsu_channel 53c564a* global route    -518.5   -31,275    -67.6    33,273   n/a    65.2% util.; chains by clock leaf
   r21o gsu_channel c7328b0* global route    -43.8    -4,156     -23.3    0        n/a    59.7% util.; 147x72 um
   r21o gsu_top     79b1207* global route    -95.4    -3,400     -56.9    0        n/a    52.0% util.; 640x194 um
   r21  gsu_channel c85836a  tree            -541.0   -48,716    -42.3    n/a      n/a    70% util.; vault latency envelope
   r22  gsu_channel ef20a8f  global route    -27.1    -679       -19.5    0        n/a    66% util.; stopped in routing
   r23  gsu_channel 79b1207  sign-off        -14.7    -122       -10.3    0        0      66.5% final; OPEN slack
   r23l gsu_channel 79b1207* global route    -18.2    -530       -55.4    0        n/a    66% util.; late flags
   r23m gsu_channel 1876695* global route    -16.9    -457       -8.1     0        n/a    55% util.; outline, scan order
   r23  gsu_top     79b1207* tree            -37.9    -196       -18.0    n/a      n/a    50% util.; lane adders by delay
   r24a gsu_channel 75c3c19* ECO             +148.0   0          +2.7     n/a      0      hold at each corner alone; FF figures
   r24  gsu_channel dc69bde  sign-off        -36.7    -781       +3.0     0        0      55.0% final; OPEN slack, sdc; FAIL clocks
   r24  gsu_top     dc69bde  tree            -384.4   -71,992    -220.2   n/a      n/a    false link port hold cells; rerun
   r24  gsu_top     868b57a  global route    -64.0    -2,977     -38.9    0        n/a    second pass; link groups met
   r25  gsu_channel ecf2185  sign-off        -25.3    -780       met      0        0      55% final; OPEN slack; stale rows
   r25c gsu_channel 9658d69  ECO             -0.1     -0.1       +4.4     n/a      0      late done flags; SS, FF ECO
   r25  gsu_top     ecf2185  global route    -67.0    -1,147     -33.6    0        n/a    SS setup repair; FF dsw_in -22.9
   r23  gsu_top     79b1207* global route    -68.8    -1,395     -13.8    0        n/a    50% util.; bus in its rows
   r26  gsu_channel 81f32c3  sign-off        -13.0    -163       +1.6     0        0      55% final; OPEN slack; FAIL clocks
   r26  gsu_top     81f32c3  ECO, fast       -9.4     n/a        -0.7     0        35     eco route at six passes; redone
   r26  gsu_channel f90b3a2  sign-off        -13.0    -163       +1.6     0        0      rows added; SIGNOFF OPEN
   r26  gsu_top     be7610a  sign-off, parts -6.7     -67        -12.7    0        3      51.7% final; slack, electrical OPEN
   r27a gsu_channel 6815e4c  sign-off        -2.8     -3.8       met      0        0      55.1% final; OPEN slack, clocks
   r27a gsu_top     6815e4c  global route    -104.3   -5,538     -30.7    0        n/a    FF dsw_in -33.0; stopped
   r27  gsu_channel 4407988  sign-off        -1.0     -1.3       met      0        0      55.1% final; OPEN slack, clocks
   r28  gsu_channel 13db046  sign-off        +5.1     0          +2.5     0        0      r20 latency; FAIL stale row; clocks
   r28  gsu_top     13db046  global route    -158.3   -1,976     -23.7    0        n/a    FF dsw_in -34.2; stopped
   t28  gsu_top     9fc2c9b* hold, FF        +230.9   0          -6.8     n/a      n/a    dsw repeaters; FF dsw_in -6.8
   r29  gsu_channel c0e4a6e  sign-off        -3.4     -10.4      +3.4     0        0      new latency; OPEN slack, clocks
   r29  gsu_top     c0e4a6e  global route    -42.2    -1,219     -9.1     0        n/a    FF dsw_in -24.0; did not finish
   r30  gsu_channel 02cc784  sign-off        -2.0     -2.0       +4.1     0        0      54.5% final; OPEN slack, clocks
   r30  gsu_top     02cc784  global route    -56.7    -848       -18.7    0        n/a    FF dsw_in -15.1; did not finish
   r31  gsu_channel b4da6bf  sign-off        -5.2     -8.5       +2.6     0        0      54.7% final; OPEN slack, clocks
   r31  gsu_top     b4da6bf  global route    -55.3    -1,743     -28.5    0        n/a    FF dsw_in -5.2; stopped in route
   ==== =========== ======== =============== ======== ========== ======== ======== ====== ======================

2 Records
=========

The records are listed below.

.. table::

   ========================= =====================================================
   Record                    Decision
   ========================= =====================================================
   r01_channel_depth.rst     ``QUEUE_DEPTH`` 26 and the partition outline
   r02_channel_place.rst     Vault port hold removed; scan swap keeps raw-clock flops
   r03_top_place.rst         Die-switch fences before repair, prefix adders on the
                             index path, link port hold removed
   r04_bench_mutants.rst     RTL fixes from the bench; tests for surviving mutants
   r05_channel_route.rst     Dividers clocked from the port, delay cells for hold,
                             full reroute after repair, location order for chains,
                             router passes capped
   r06_top_tree.rst          Die-switch fences with their buffers, ``clk_link``
                             from a combinational copy on the gate output; the
                             top's tree needs a trunk of its own
   r07_channel_pins.rst      Scan enable buffered, pins four tracks apart and
                             clear of the M5 straps, data ports buffered
   r10_channel_eco.rst       Hold repair on the routed database, changed nets
                             rerouted alone
   r10_channel_eco.rst       Hold repair on the routed database, withdrawn for
                             shorts in the wiring it held
   r09_top_trunk.rst         The top's own trunk to the partitions, branches
                             balanced by delay buffers, clock-control flops
                             delayed, flow constraints for the link crossings,
                             fences removed after placement
   r11_top_bus.rst           Die-switch bus laid out bit by bit, early clock
                             gates delayed, trunk padding bounded, partitions
                             and SRAMs moved onto the top's tracks
   r12_top_tracks.rst        Blocks on the top's tracks pass pin access; the
                             first routed top and its GDS; trunk nets named
                             apart from their buffers
   r13_top_signoff.rst       Top pins off the strap pairs; the first whole
                             sign-off run of the top; the hold ECO stays off
   r14_top_bus.rst           No M6 adjustment at the top, which keeps more of
                             the die-switch bus on M6; ``scan_mode`` repaired
   r15_top_views.rst         The partition timed on views for both modes; the
                             whole sign-off run of the r14 layout on them; a
                             delay chain by ECO on the routed top stopped
   r16_top_scan_clock.rst    scan_clk padded at the link clock mux in the tree
                             stage; shift-mode hold at global route
   r17_clean_signoff.rst     ``make -j2 signoff`` from a clean checkout; the
                             hold ECO on the routed partition, every guided
                             net routed again
   r18_clean_signoff.rst     ``make -j2 signoff`` from a clean checkout with the
                             partition's ECO on; own checks and hand-off views
                             beside the top's sign-off run
   r18_steer_ready.rst       The steer crossbar's ready from registers, with a
                             third group register for the full rate
   r19_clean_signoff.rst     ``make -j2 signoff`` from a clean checkout with the
                             steer crossbar change; the top routed clean
   r19a_vault_hold.rst       Vault read hold counted from the clk_vault pin: the
                             views meet the top's hold, the hold cells overflow
                             the vault pin band; not landed
   r19b_top_hold_stage.rst   A hold stage at the top after the tree, with the
                             slow corner alone and the link crossings timed
   r20_clean_signoff.rst     ``make -j2 signoff`` from a clean checkout with the
                             top's hold stage; both levels SIGNOFF OPEN
   r20a_vault_clock.rst      Vault clocks delayed at the top to the partition
                             registers' arrival and forwarded at the ports:
                             vault hold met on both sides at global route
   r20b_top_ir.rst           The top's M6 and M7 straps at 0.544 um and M5
                             straps over the SRAMs: static drop 2.07 % on
                             r19's layout; not landed
   r20c_channel_clocks.rst   The divider drives the vault clock loop itself and
                             the vault clock mux feeds its gate and register
                             tree without buffer chains: crossing skew 70 ps
   r21u_unit_synthesis.rst   The top's units synthesized alone (56,960 cells):
                             planned size corrected to 56,000
   r21n_netlist_sims.rst     The scan swap keeps off only the ``noscan_`` flops
                             and the divider's; four-state runs and scan flush
                             of the placed root-mux structure pass
   r21a_clock_root_trial.rst The top on the root scan mux: link gate kept at the
                             root, link branch named by its pin; trunk and
                             die-switch skew left to trial r21c
   r21h_input_hold.rst       Minimum input delays from the top's launch, chain
                             inputs keep hold in the functional file; scan links
                             hold most hold cells, and 58 % needs a 149 x 72 um
                             outline
   r21g_grid_dsw.rst         The top grid by region (static drop 1.89 % on
                             r20's layout) and the die-switch bus in tile rows
                             with routes of its own: every stretch on M6 and no
                             bus pin over its slew limit at global route
   r21c_clock_latency.rst    Trees padded from measured arrivals, divider path,
                             trunk and top tree in LVT, a buffer at each
                             partition pin, die-switch branches; trunk and
                             flat insertion still over budget
   r21s_scan_order.rst       Scan chains ordered by clock leaf after the tree:
                             tree-stage hold cells 10,133 to 5,114 and the
                             partition through global route, chains 3.7 times
                             longer; both runs overflow
   r21o_outline.rst          Partition outline 147.312 x 72.09 um and the top's
                             floorplan derived for it (639.9 x 193.59 um); at
                             global route the top at 52.0 % and the partition
                             at 59.7 %, over by its hold cells
   r23_full_run.rst          Runs r21 to r23 of the root scan mux structure: the
                             vault latency envelope, the tree stage's speed, the
                             partition through sign-off with two open items, the top
                             stopped on the view format
   r23m_partition_trials.rst Late response registers, outline and scan order
                             together: 1,589 hold cells and 55 % at global
                             route
   r24_full_run.rst          Both levels with the five port-level mends: the
                             partition's sign-off run meets hold at every corner
                             and setup -36.7 ps on the empty-beat test; link port
                             hold left to the one-corner stages at the top
   r25_full_run.rst          Setup repair in the one-corner stages: the partition's
                             sign-off passes clocks and sdc, setup -25.3 ps on the
                             done flags behind rsp_ready; trial r25c with late
                             flags; the top to detailed routing
   r26_full_run.rst          Both levels with the divider, link and power-up
                             mends: the partition's sign-off misses setup by
                             13.0 ps into the divider clear and port skew by
                             6.0 ps on the late flags; four-state run 8 from
                             all X fails; the top's ECO route takes twelve
                             passes; a net that keeps a moved port's name is
                             renamed at finish; the top's sign-off in part,
                             the divider's high bit found on a scan chain
   r27_full_run.rst          Both levels with the divider's high bit off the
                             chains: the first partition's sign-off misses
                             setup by 2.8 ps and port skew by 3.5 ps, the
                             clock-source check fails on its placement and
                             passes on the second start's; did not finish
   r28_full_run.rst          Runs r28 and r29: the divider mend passes four-state
                             runs 1 to 7 on placed netlists; clk_vault latency
                             measured again (77 ps earlier at SS); die-switch
                             trunk repeaters (trial t28); neither finished
   r30_full_run.rst          Both levels with the divider mend, the measured
                             vault latency and the die-switch trunk: the
                             partition's sign-off misses setup by 2.0 ps and
                             port skew by 12.8 ps; the top did not finish
   r31_full_run.rst          Both levels again from a clean checkout with r30's
                             flow: the partition's sign-off misses setup by
                             5.2 ps and port skew by 6.0 ps; four-state run 4
                             fails on the placed netlists (clock-gated
                             registers load X); the top stopped in its route
   r24a_corner_hold.rst      Hold stages and the routed-layout ECO once for each
                             corner alone: the slow ECO finds the vault crossing
                             (-12.5 ps), the fast one routes clean; one session
                             with two modes not used
   ========================= =====================================================
