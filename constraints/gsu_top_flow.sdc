# ============================================================================
# gsu_top_flow.sdc : top constraints for the flow's repair stages
# ============================================================================

source [file join [file dirname [info script]] gsu_top_hold.sdc]

# ----------------------------------------------------------------------------
# Link crossings
# ----------------------------------------------------------------------------

# The flow times both corners in one session, where the latency of a
# generated clock mixes them: clk_link took fast-corner delays in the slow
# corner and slow ones in the fast corner, and hold repair found 6,839 false
# misses of up to 407 ps on the crossings between clk_link and clk_core. Hold
# on these crossings is repaired in the hold stage, with the slow corner
# alone (gsu_top_hold.sdc).
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
