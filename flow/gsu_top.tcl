# ============================================================================
# gsu_top.tcl : implementation settings of the unit top
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps     1000
set synth_black_boxes   {gsu_channel}
set synth_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG*}
set synth_tie_high      {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low       {TIELOx1_ASAP7_75t_R L}
set synth_port_buffer   {BUFx2_ASAP7_75t_R A Y}
# RTL files whose logic is mapped by delay alone ahead of the rest
# (synth.tcl). The lane address adders take the index words straight from
# the register file: mapped with the rest, the worst of them read -101.8 ps
# at SS with ideal clocks and no wires after synthesis, and mapped alone
# +202.6 ps, for 124 more cells and 29 um2 (probe r21i). The address
# generator's stride and accumulator adders then led the top's global route
# of run r23 (-68.8 and -62.2 ps at SS); mapped alone they read +483.9 and
# +453.9 ps after synthesis against +52.0 and +84.5 ps, for 1,901 more
# cells and 117 um2 (probe r23a).
set synth_delay_sources   {gsu_prefix_adder.sv address_gen.sv}
set synth_delay_target_ps 100

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_exclude        *noscan_*
set scan_chains         16
set scan_chain_limit    1000
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_chain_end_avoid *sync_stage1*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partition row: 9.288 + 4 x 147.312 + 3 x 9.936 + 9.396 = 637.74 um of
# core. Core height 191.43 um (709 rows) is the most that the die goal of
# 123,900 um2 allows, and brings the top to 52 % by the plan's definition.
# Die 639.9 x 193.59 um, 3.31 to 1.
set site                asap7sc7p5t
set die_width           639.9
set die_height          193.59
set core_margin         1.08
set utilization_target  52.0
set utilization_band    {47.0 55.0}
set tie_high_cell       TIEHIx1_ASAP7_75t_R/H
set tie_low_cell        TIELOx1_ASAP7_75t_R/L
set placement_blockages {}
set min_routing_layer   M2
set max_routing_layer   M7

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# {ports edge from to}, in microns along the edge from its lower end
set pin_groups {
  {{link_req_*}                                                   top 173.0 313.0}
  {{clk_core scan_clk rst_* scan_mode scan_en clk_link_out}        top 313.0 327.0}
  {{link_rsp_*}                                                   top 327.0 467.0}
  {{dsw_in*}                                                      left 2.0 70.3}
  {{dsw_out*}                                                     right 2.0 70.3}
  {{vault0_* clk_vault0_out}                                      bottom 11.0 156.4}
  {{vault1_* clk_vault1_out}                                      bottom 168.2 313.6}
  {{vault2_* clk_vault2_out}                                      bottom 325.5 470.9}
  {{vault3_* clk_vault3_out}                                      bottom 482.7 628.1}
}
# Scan ports by chain: the top's own chains (bits 0 to 15) beside the link
# response pins, and each partition's ten on the north edge nearest its own
# scan pins, so that the chain wires stay short. At x = 454 um for every
# chain, partition 0's scan_out[16] missed its 1 ns bound in the functional
# mode by 82 ps through 440 ps of wire (trial r21a).
# {first bit, chains, from, to}
foreach {first count from to} {0 16 467.0 489.0  16 10 89.0 113.0  26 10 137.0 161.0  36 10 491.0 515.0  46 10 563.0 587.0} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits scan_in\[$bit\] scan_out\[$bit\]
  }
  lappend pin_groups [list $bits top $from $to]
}
set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_min_distance      0.128
set pin_corner_avoidance  2.0
# {first span pitch margin} for each strap layer that reaches the edges: the
# M5 pairs from 2.424 to 3.12 um and every 5.4 um after, the M7 pairs from
# 2.808 to 3.992 um and every 10.8 um after. In run r12 the pins stood
# where they fell, and six link ports on M7 straps were shorted to VDD and
# VSS in the layout.
set pin_strap_keepout     {{2.424 0.696 5.4 0.1} {2.808 1.184 10.8 0.1}}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# {master {{x y orientation} ...}}, taken by instance name order. Staging
# SRAM w is vault w's gather FIFO, so each pair sits over the channel between
# its two partitions with both pin edges facing outwards.
#
# Every pin of a block must stand on one of the top's tracks. The partitions
# start at multiples of 0.432 um, the least common multiple of the site width
# and the M3 and M5 pitches, so that their own tracks are the top's. At
# 10.098 um their pins stood half an M3 track off, and the router found no
# way into the clk_core pin of two partitions (DRT-0073, run r11). The SRAMs'
# M4 pins are brought onto the M4 tracks (12 nm plus multiples of 48 nm) by
# a few nanometres in y.
set macro_places {
  {gsu_channel {
    {10.368  1.08 R0}
    {167.616 1.08 R0}
    {324.864 1.08 R0}
    {482.112 1.08 R0}
  }}
  {fakeram_256x128 {
    {145.82  76.416 R0}
    {162.54  76.416 MY}
    {460.748 76.416 R0}
    {477.468 76.416 MY}
  }}
  {fakeregfile_128x64 {
    {291.59  116.016 MY}
    {339.95  116.016 R0}
  }}
  {fakeram7_64x256 {
    {226.7   142.56 MY}
  }}
}
set sram_pairs {
  {u_staging.g_vault[0].u_sram.u_macro u_staging.g_vault[1].u_sram.u_macro}
  {u_staging.g_vault[2].u_sram.u_macro u_staging.g_vault[3].u_sram.u_macro}
}
# {ports layer}: vault ports moved in line with the partition pins above them
set pins_in_line        {{vault*} M5}
set hold_rows_masters   {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
set hold_rows_width     6.0
set macro_halo          2.0
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set rail_pitch          0.54
set grid_pin_layer      M7
set grid_row_cells      {gsu_channel}
# {band layer width spacing pitch offset}. The strip's straps are the widest
# of the kit's width table, where the SRAMs and the top's logic draw their
# current. Over the partition row M6 is the die-switch bus's only layer
# across, and its straps keep the r20 width of 0.288 um: at 0.16 um the
# stage-1 column at the west edge, 20 um from its nearest landing, dropped
# 19.0 mV (2.72 %) in the probe of trial r21g. Their offset leaves 100 of
# the global router's 126 tile rows over the partitions clear of them,
# against 95 at the strip's offset (dsw_repeaters.tcl).
set grid_straps {
  {core  M5 0.312 0.072 5.4  1.5}
  {row   M6 0.288 0.096 5.4  2.106}
  {strip M6 0.544 0.096 5.4  0.513}
  {core  M7 0.544 0.096 10.8 2.0}
}
# {lower upper cut_pitch}. Vias from M6 to M7 are spaced out to the deck's
# V6 spacing, which the default arrays break.
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
}
# {name cells connections straps}. Each SRAM gets M5 straps of its own that
# join its M4 pins to the strip's M6 straps, and the core's M5 straps give
# way around it.
set macro_grids {
  {sram_grid  {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {{M4 M5} {M5 M6}}
    {{M5 0.216 0.072 1.08 0.54}}}
  {block_grid {gsu_channel} {{M5 M6}} {}}
}
set supply_feed_pitch   40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set place_density           0.55
set place_padding           0
set row_band                1.08
set derate_percent          5
set slew_margin_percent     10
set cap_margin_percent      10
set setup_margin_ps         0
set max_utilization_percent 70
set abstract_clock_ports    {clk_core scan_clk}
# The top's views serve hand-off alone, at the session's slews
set abstract_clock_slews    {}
set abstract_data_slews     {}
# Die-switch stages in the end columns, clear of the partitions' halos. The
# second stage drives the ports directly, so synthesis names it after them.
set fences {
  {dsw_west u_dsw_pipe.west_stage* {1.08 1.08 8.098 73.17}}
  {dsw_east dsw_out*_reg {631.802 1.08 638.82 73.17}}
}
# Die-switch bus (dsw_repeaters.tcl): each bit in one row from stage to
# stage, with a repeater in the middle of each channel, 157 um apart. The
# rows are the global router's tiles (15 M2 tracks) within the partitions'
# height that no M6 strap touches.
set placement_prepare_script dsw_repeaters.tcl
set dsw_bits            288
set dsw_ports           {dsw_in dsw_out}
set dsw_stages          {{u_dsw_pipe.west_stage\[%d\]_reg} {dsw_out\[%d\]_reg}}
set dsw_repeater_x      {162.648 319.896 477.144}
set dsw_repeater_cell   BUFx6f_ASAP7_75t_R
set dsw_driver_cell     {INVx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set dsw_bus_layer       M6
set dsw_strap_clearance 0.1
set dsw_gcell           0.57
set dsw_band            {1.08 73.17}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree spans the die from the port at the north edge, and in RVT its
# registers that no gate drives took the clock at 686 ps at SS, 20 ps after
# the partitions' registers (pins plus the view's insertion delay), so the
# trunk had to be padded to them (trial r21c). The tree takes LVT buffers.
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_buffers           {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size      20
set cts_cluster_diameter  40
# No cell is clocked straight from the port. The div_clear source and the
# other clock-control flops take the top's register latency (clock_trunk.tcl)
set cts_root_port         clk_core
set cts_root_sinks        {}
# The buffer behind the link clock gate drives the link tree and the
# clk_link_out port, resized once the port buffer is taken off
set cts_divider_buffer    {u_clock_reset.u_link_clock_buffer BUFx16f_ASAP7_75t_L}
# Trunk of the top's own (clock_trunk.tcl). The scan clock mux at the root,
# beside the port, drives a repeater trunk to the four partition clock pins,
# a branch for each die-switch column, and one buffer for the top's network.
# Every partition pin has a buffer of its own just above it. The repeaters
# stand clear of the SRAM columns and their halos. The trunk's wires are
# estimated on M5 like every clock wire, and its cells in RVT reached the
# outer pins at 366 ps and the inner ones at 310 ps at SS. The mux and the
# repeaters take LVT, which gave 289 and 242 ps (probes of the r21c
# placement, on the first outline).
set clock_trunk              clk_core
set clock_trunk_root         u_clock_reset.u_core_clock_mux.u_mux
set clock_trunk_root_master  AO22x2_ASAP7_75t_L
# {name parent x y}, in microns. The trunk runs down the die's centre line
# to 7 um above the partitions, and each side buffer stands over the clock
# pin of partition 1 or 2. Each die-switch branch ends 3 um above the top of
# its end column, with a repeater every 37 to 71 um of Manhattan distance,
# clear of the SRAMs and their halos. With three repeaters on each branch,
# 102 to 172 um apart, the wires from the root to the west column took
# 160 ps at FF, which do not shrink with the cells: padded at SS to the
# partition registers, the west stage took its clock 105.6 ps after the mean
# arrival at FF, and the inputs missed hold there by 34.2 ps after the fast
# hold stage (run r28, dsw_in[209]).
set clock_trunk_tree {
  {clk_trunk_blocks   root              320.3  190.38}
  {clk_trunk_centre   clk_trunk_blocks  320.3   80.32}
  {clk_trunk_west     clk_trunk_centre  241.7   80.32}
  {clk_trunk_east     clk_trunk_centre  398.9   80.32}
  {clk_trunk_dsw      root              322.3  184.38}
  {clk_trunk_dsw_w1a  clk_trunk_dsw     286.0  166.0}
  {clk_trunk_dsw_w1b  clk_trunk_dsw_w1a 248.0  133.0}
  {clk_trunk_dsw_w1   clk_trunk_dsw_w1b 212.9  121.4}
  {clk_trunk_dsw_w2a  clk_trunk_dsw_w1  190.0  100.0}
  {clk_trunk_dsw_w2b  clk_trunk_dsw_w2a 135.0   88.0}
  {clk_trunk_dsw_w2   clk_trunk_dsw_w2b 106.3   80.32}
  {clk_trunk_dsw_w3   clk_trunk_dsw_w2   55.5   78.32}
  {clk_trunk_dsw_west clk_trunk_dsw_w3    4.6   76.32}
  {clk_trunk_dsw_e1a  clk_trunk_dsw     354.0  166.0}
  {clk_trunk_dsw_e1b  clk_trunk_dsw_e1a 392.0  133.0}
  {clk_trunk_dsw_e1   clk_trunk_dsw_e1b 427.7  121.4}
  {clk_trunk_dsw_e2a  clk_trunk_dsw_e1  450.0  100.0}
  {clk_trunk_dsw_e2b  clk_trunk_dsw_e2a 505.0   88.0}
  {clk_trunk_dsw_e2   clk_trunk_dsw_e2b 534.4   80.32}
  {clk_trunk_dsw_e3   clk_trunk_dsw_e2  585.0   78.32}
  {clk_trunk_dsw_east clk_trunk_dsw_e3  635.31  76.32}
}
# {pin driver}: the trunk buffer that feeds each partition pin's own buffer
set clock_trunk_block_drivers {
  u_channel0/clk_core  clk_trunk_west
  u_channel1/clk_core  clk_trunk_west
  u_channel2/clk_core  clk_trunk_east
  u_channel3/clk_core  clk_trunk_east
}
# Height of the pin buffers above the pins, clear of the partitions' halo
set clock_trunk_pin_offset   2.5
# {register pattern, driver}: the die-switch stages at the west and east
# edges, whose ports must be taken within 50 ps of their mean arrival
set clock_trunk_register_drivers {
  u_dsw_pipe.west_stage*  clk_trunk_dsw_west
  dsw_out*_reg            clk_trunk_dsw_east
}
set clock_trunk_buffer       BUFx16f_ASAP7_75t_L
# Delay buffers in LVT like the tree they pad. In RVT the inner partition
# pins, padded to the outer ones at SS, stood 22 ps ahead of them at FF
# (trial r21c).
set clock_delay_cell         BUFx4f_ASAP7_75t_L
# Its delay at SS on a short net, which bounds each padding step
set clock_delay_ps           16.0
# Buffer at each SRAM clock pin, ahead of which the SRAM's delay goes
set clock_block_buffer       BUFx16f_ASAP7_75t_L
set clock_trunk_link_gate    u_clock_reset.u_link_clock_gate.u_icg
set clock_trunk_link_pin     u_clock_reset.u_link_clock_buffer/A
# Port and cell of the forwarded link clock's own buffer (forward_link_clock)
set clock_trunk_link_port    {clk_link_out BUFx4f_ASAP7_75t_L}
# Forwarded vault clocks and the partition pins whose registers they follow
# (balance_forwarded_clocks)
set clock_trunk_forwarded {
  clk_vault0_out u_channel0/clk_vault
  clk_vault1_out u_channel1/clk_vault
  clk_vault2_out u_channel2/clk_vault
  clk_vault3_out u_channel3/clk_vault
}
# Forwarded clocks left out while the tree is built
set cts_deferred_clocks   {clk_link_out clk_vault0_out clk_vault1_out clk_vault2_out clk_vault3_out}
# Scan chains re-ordered by clock leaf once the tree is balanced
# (scan_order.tcl), with the partition's weight of 4 um for each tree level
# below the net that two neighbouring leaves share
set scan_leaf_order       1
set scan_leaf_level_um    4.0
# Flat timing reads hold a few ps worse than the level alone
set hold_margin_ps        5
set hold_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent   40
# Hold stages after the tree, one corner a session (hold.tcl, eco.tcl). A
# session at FF alone sees FF setup only, where a path that meets setup at
# SS with nothing to spare still has about 450 ps, so hold cells there keep
# FF setup slack. The die-switch inputs' 550 ps budget leaves them less
# than 400 ps at FF, and the fast hold stage of run r24 left them 27.0 ps
# short of hold at FF with a guard of 400 ps. At 300 ps, a port path with
# the die-switch budget keeps about twice that less the budget's remainder
# at SS (150 ps or more), and a register path that keeps 300 ps at FF has
# failed SS already.
set hold_corners          {slow fast}
set hold_setup_margin_ps  {slow 0 fast 300}
# Corners whose one-corner sessions (hold and ECO) repair setup as well,
# with that corner's own clock latencies, ahead of hold
set setup_repair_corners  {slow}
# Constraints of the hold stage, with the link crossings timed
set hold_sdc              constraints/gsu_top_hold.sdc
# Hold repair puts buffers beside the die-switch registers, and their
# columns between the die edge and the outer partitions have no room left
# (DPL-0036 on 351 cells at the default reach). From the tree on, the
# legalizer may move a cell as far as the placement stage allows.
if {[info commands ::detailed_placement] ne "" && [info commands ::dpl_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 400}
    }
    ::dpl_detailed_placement {*}$args
  }
}
# Ports held by case analysis in the flow's SDC whose nets still need
# buffering: the scan enable reaches every scan flop, and scan_mode the
# selects of the clock muxes and its synchronizer (left unbuffered while it
# was held, it reached them with 1.75 ns of slew at SS in run r13)
set repair_held_ports     {scan_en scan_mode}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_clock_layer       M3
# The vault ports and the partitions' scan ports are wires to partition pins,
# but the port buffers of the placement stage stood above the partitions,
# and their nets crossed them twice on M6 and M7 (global route overflow
# 363,512, run r09f). Buffers between a port and a partition pin are taken
# out before each global route.
if {[info commands ::global_route] ne "" && [info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    set feedthroughs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set ends {}
      foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
          break
        }
        if {[llength [$net getBTerms]] == 1} {
          lappend ends port
        }
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ends block
          }
        }
      }
      if {[lsort $ends] eq {block port}} {
        lappend feedthroughs [$inst getName]
      }
    }
    puts "feedthrough buffers removed: [llength $feedthroughs]"
    if {[llength $feedthroughs] > 0} {
      remove_buffers {*}$feedthroughs
    }
    ::grt_global_route {*}$args
  }
}
# {layer adjustment}: share of each layer's tracks held back from global routing
# M6 is not adjusted. Over a block that obstructs the layer below it, the
# global router halves a layer's capacity as room for stacked vias, so that
# over the partitions (M1 to M5 obstructed) a 0.57 um gcell row kept 3 of
# its 8 M6 tracks once the former 0.15 was taken as well. M6 is the only
# east-west layer there, the die-switch bus needs 3.3 tracks a row, and the
# router's congestion passes moved 856 of its 864 stretches off M6 into the
# channels and the strip, up to 450 um a stretch on M2 to M5 (run r13: 976
# slew misses at SS, 705 of them on the bus). Unadjusted, 495 stretches
# stayed on M6 and the median stretch fell from 348 to 224 um in a probe of
# the r13 tree; holding 0.15 back in the strip alone kept 358 on M6.
set route_adjustments {
  {M2 0.5}
  {M3 0.35}
  {M4 0.2}
  {M5 0.15}
  {M6 0.0}
  {M7 0.15}
}
# The die-switch bus takes the routes of its rows after each global route
# (dsw_repeaters.tcl)
set route_replace_script  dsw_repeaters.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router's passes on the last few stubborn tiles took five minutes each
# and cleared about one violation a pass, so the passes are capped and the
# rest is left to the check. Six passes left no violation in run r17 (eight
# threads) but six in run r18 (twelve threads: four spacing, two shorts), so
# the cap is twelve; the router stops earlier once it is clean.
set droute_end_iteration  12

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Hold repair on the routed layout's extracted parasitics (eco.tcl), at SS
# and then at FF, and one detailed route of every net from the new guides
# (about an hour and 26 GB here). Repaired before routing alone, at SS, the
# link crossings of run r20 still missed hold in sign-off by 45.3 ps at SS
# and 78.1 ps at FF. The route takes the detailed route's cap of twelve
# passes: six left 35 spacing violations to the supply straps on M3 in run
# r26, where the router was still clearing them.
set eco_corners               {slow fast}
set eco_repair_design         0
set eco_hold_margin_ps        5
set eco_hold_buffer_percent   10
set eco_droute_end_iteration  12

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Both flavours, since the rows hold RVT and LVT cells
set filler_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set verilog_skip_cells    {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
