# ============================================================================
# gsu_channel.tcl : implementation settings of the vault-channel partition
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps     1000
set synth_black_boxes   {}
set synth_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG*}
set synth_tie_high      {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low       {TIELOx1_ASAP7_75t_R L}
set synth_port_buffer   {BUFx2_ASAP7_75t_R A Y}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_exclude        *noscan_*
set scan_chains         10
set scan_chain_limit    1000
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_chain_end_avoid *sync_stage1*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die 2728 sites by 267 rows, core inset by two rows on every side
set site                asap7sc7p5t
set die_width           147.312
set die_height          72.09
set core_margin         0.54
set utilization_target  58.0
# Placed utilization: scan, tree and repair must still fit under the target
set utilization_band    {40.0 58.0}
set tie_high_cell       TIEHIx1_ASAP7_75t_R/H
set tie_low_cell        TIELOx1_ASAP7_75t_R/L
set placement_blockages {}
set min_routing_layer   M2
set max_routing_layer   M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# {ports edge from to}, in microns along the edge from its lower end
set pin_groups {
  {{clk_core core_rst div_clear vault_rst_n scan_mode scan_en}          top 71.2 76.2}
  {{req_*}                                                top 53.2 71.2}
  {{rsp_*}                                                top 76.2 90.2}
  {{cfg_* scan_in* scan_out*}                             top 90.2 97.2}
  {{clk_vault clk_vault_out}                              bottom 72.7 74.7}
  {{vault_cmd_* vault_wr_strb*}                           bottom 4.0 72.7}
  {{vault_wr_data*}                                       bottom 4.0 72.7}
  {{vault_rd_*}                                           bottom 74.7 143.4}
}
set pin_layers_vertical   {M5 M3}
set pin_layers_horizontal {M4}
# Four M5 tracks between pins: at two, the vault pins packed at the
# minimum and the router left end-of-line and spacing faults on the M4
# escapes between them (run r05d)
set pin_min_distance      0.192
set pin_corner_avoidance  2.0
# {first span pitch margin}: the VSS and VDD straps on M5 stand as pairs
# from 1.98 to 2.292 um and every 5.4 um after
set pin_strap_keepout     {1.98 0.312 5.4 0.1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_places        {}
set hold_rows_masters   {}
set hold_rows_width     6.0
set macro_halo          2.0
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set rail_pitch          0.54
set grid_pin_layer      M5
# {band layer width spacing pitch offset}
set grid_straps {
  {core M5 0.12 0.072 5.4 1.5}
}
set grid_connects {
  {M1 M2}
  {M2 M5}
}
set macro_grids         {}
# The partition is fed through its M5 pins from the level above
set supply_feed_pitch   0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set place_density           0.66
set place_padding           0
set row_band                1.08
set derate_percent          5
set slew_margin_percent     10
set cap_margin_percent      10
# Setup is repaired 15 ps past zero: in run r26 the slow ECO read +0.1 ps on
# its own extraction and sign-off read -13.0 ps at SS on the same layout
set setup_margin_ps         15
set max_utilization_percent 70
set abstract_clock_ports    {clk_core clk_vault}
# Timing views as tables of the clock and data slews at the ports (ps), as
# the top drives them (abstract.tcl)
set abstract_clock_slews    {5 100 200 400}
set abstract_data_slews     {5 80 160 320 640 1280}
set fences                  {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_root_buffer       BUFx16f_ASAP7_75t_R
set cts_buffers           {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_cluster_size      20
set cts_cluster_diameter  40
# {instance pin} fed straight from the port: the dividers' root buffer
set cts_root_port         clk_core
set cts_root_sinks        {u_vault_clock.u_divider_root_buffer A}
# Divided clock path: divider buffer, and the vault tree's root port
set cts_divider_buffer    {u_vault_clock.u_divider_buffer BUFx12f_ASAP7_75t_R}
set cts_direct_gate_roots {clk_vault}
# Divider path cells to LVT, found from the path to this port
set cts_divider_port      clk_vault_out
# Roots whose gate branches and register subtrees are padded to the latest
# (clock_balance.tcl), each a port that carries the clock of its own name
set cts_balanced_roots    {clk_core clk_vault}
set clock_delay_cell      BUFx4f_ASAP7_75t_R
# Its delay at SS on a short net, which bounds each padding step
set clock_delay_ps        20.0
# The return buffer's failed flags, the spare slot count and the response
# registers take rsp_ready, which arrives 600 ps after the mean clock edge,
# through up to eight cells and a fanout of 25. The flags and the count
# missed setup by up to 14.7 ps at SS in sign-off of run r23 (-30.3 ps at
# global route), and one delay buffer each gave -18.2 ps (trial r23l). With
# two, the response registers were next (-23.8 ps), and with them late as
# well global route read -16.9 ps (trial r23m). The response registers are
# also the rsp_* port registers, and two buffers put six of them 55.3 ps
# from the mean arrival in sign-off of run r24, over the 50 ps that port
# registers may stand from it; they take one, and the one-corner setup
# repair at SS (setup_repair_corners) takes the rest. The return buffer's
# done and read_pending flags also take rsp_ready; sign-off of run r25 read
# them at -25.3 ps at SS, clocked 66 ps ahead of the mean arrival, after
# sizing had given all it could, so they take two buffers as well. The
# vault divider's clear register takes the quiet test of the command
# register, an OR of 420 vault-domain port registers clocked at the vault
# leaves about 490 ps into the cycle, and missed setup by 13.0 ps at SS in
# sign-off of run r26, clocked behind the root buffer alone at 53 ps. Two
# buffers move it later: its own load is the divider beside it, which takes
# the root clock with about 800 ps to spare, and each register that it
# takes from is clocked at least 280 ps after it, so hold into it keeps a
# wide margin.
set cts_late_registers    {u_return_buffer.failed*_reg 2 spare_slots*_reg 2 rsp_*_reg 1
                           u_return_buffer.done*_reg 2 u_return_buffer.read_pending*_reg 2
                           u_vault_clock.noscan_divider_clear_reg 2}
# Forwarded clocks left out while the tree is built
set cts_deferred_clocks   {}
# Scan chains re-ordered by clock leaf once the tree is balanced
# (scan_order.tcl). Each tree level below the net that two neighbouring
# leaves share counts as 4 um of distance in choosing the next leaf, which
# took the scan links under the hold margin from 1,216 to 347 for 17 % more
# scan wire on the partition's tree before repair (trial r21s).
set scan_leaf_order       1
set scan_leaf_level_um    4.0
# Flat timing reads hold a few ps worse than the level alone
set hold_margin_ps        5
set hold_cells            {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent   40
# Hold stages after the tree, one corner a session (hold.tcl, eco.tcl). A
# session at FF alone sees FF setup only, where a path that meets setup at
# SS with nothing to spare still has about 450 ps, so hold cells there keep
# 400 ps of FF setup slack.
set hold_corners          {slow fast}
set hold_setup_margin_ps  {slow 0 fast 400}
# Corners whose one-corner sessions (hold and ECO) repair setup as well,
# with that corner's own clock latencies, ahead of hold
set setup_repair_corners  {slow}
# Ports held by case analysis in the flow's SDC whose nets still need
# buffering: the scan enable reaches every scan flop
set repair_held_ports     {scan_en}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Clock nets from M4: on M3 they took its 36 ohm/um, where the tree is built
# for the 19 ohm/um of M5, and on global routes the clk_core registers spread
# from 293 to 378 ps at SS, against 293 to 341 ps from M4, with no overflow
# either way (trial r21c)
set min_clock_layer       M4
# {layer adjustment}: share of each layer's tracks held back from global routing
set route_adjustments {
  {M2 0.5}
  {M3 0.35}
  {M4 0.2}
  {M5 0.15}
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router's passes on the last few stubborn tiles took five minutes each
# and cleared about one violation a pass, so the passes are capped and the
# rest is left to the check
set droute_end_iteration  8

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Slew and hold repair on the routed layout's extracted parasitics (eco.tcl),
# at SS and then at FF, followed by one detailed route of every net from the
# new guides. On the
# routed layout of r08 (rebuilt as r17) it took sign-off's setup at SS from
# -57.6 to -31.6 ps, met functional hold at every corner and the slew limit,
# and the route ended with no violation; routing, drc and lvs passed (trial
# r17g). Without the slew repair, hold was met but setup stayed at -56.3 ps
# and 21 pins missed the slew limit (trial r17f).
set eco_corners               {slow fast}
set eco_repair_design         1
set eco_hold_margin_ps        5
set eco_hold_buffer_percent   10
set eco_droute_end_iteration  8

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Both flavours, since the rows hold RVT and LVT cells
set filler_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set verilog_skip_cells    {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
