# ============================================================================
# gsu_channel_vault_latency.sdc : clk_vault latency, written by vault_latency.py
# ============================================================================

# ----------------------------------------------------------------------------
# Measured latency
# ----------------------------------------------------------------------------

# Delay from the clk_core pin to the clk_vault pin, in ps, in flat timing of
# run r28's top at its tree stage, on wires estimated from the placement.
# The path holds the root buffer, the divider, its wire to the south edge
# and the loop through the top. Each figure is the middle of the four
# partitions' range.
#
#   corner   late range       early range
#   slow     197.0 to 201.4   159.7 to 162.9
#   typical  142.0 to 144.2   115.6 to 117.2
#   fast     111.4 to 112.7    91.0 to  91.9
set vault_latency {
  slow     {late  199.2 early  161.3}
  typical  {late  143.1 early  116.4}
  fast     {late  112.1 early   91.4}
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Sign-off and the views time one corner a session. The flow's stages after
# the tree load the slow and fast corners together, where one latency serves
# both, and take the fast corner's figures so that hold is repaired at FF
# against the vault clock's own arrival there. The slow corner's late figure
# with the fast corner's early one put the vault clock 145 ps late at FF,
# and the tree stage then held each crossing into the vault domain with
# about 1.2 ns of hold cells at SS (run r21: setup -541 ps, 70 %
# utilization, global route overflow). At SS the flow sees the vault clock
# up to 145 ps early, which hides hold misses into the vault domain there.
# The hold stages and the ECO therefore load one corner a session and take
# that corner's own figures.
if {[info exists ::SIGNOFF_ROLE]} {
  set vault_late  [dict get $vault_latency $::SIGNOFF_ROLE late]
  set vault_early [dict get $vault_latency $::SIGNOFF_ROLE early]
} elseif {[llength [get_scenes]] > 1} {
  set vault_late  [dict get $vault_latency fast late]
  set vault_early [dict get $vault_latency fast early]
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set vault_late  [dict get $vault_latency $::env(FLOW_CORNER) late]
  set vault_early [dict get $vault_latency $::env(FLOW_CORNER) early]
} else {
  error "gsu_channel_vault_latency.sdc: no corner is set for the clk_vault latency"
}

# The including file names the clock on the clk_vault port in vault_clock
set_clock_latency -source -late  $vault_late  [get_clocks $vault_clock]
set_clock_latency -source -early $vault_early [get_clocks $vault_clock]
