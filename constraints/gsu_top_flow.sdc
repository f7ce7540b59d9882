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
# on these crossings is repaired in the hold stages, with one corner alone
# (gsu_top_hold.sdc).
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# ----------------------------------------------------------------------------
# Link ports
# ----------------------------------------------------------------------------

# The link budgets count from clk_link_out, another generated clock of the
# link gate, so the port paths mix the corners in the same way. The tree
# stage of run r24 read -220 ps of hold at the link inputs, put up to six
# hold cells on each link_req_data bit and left setup at -384 ps there. Their
# hold is repaired in the hold stages as well.
set_false_path -hold -from [get_ports {link_req_valid link_req_data* link_req_last link_rsp_ready}]
set_false_path -hold -to [get_ports {link_req_ready link_rsp_valid link_rsp_data* link_rsp_last link_rsp_error}]
