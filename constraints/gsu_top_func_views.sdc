# ============================================================================
# gsu_top_func_views.sdc : top constraints, functional mode, partition views
# ============================================================================
# Read after gsu_top_func.sdc by sign-off, which times the partitions on
# their views for both modes. The flow builds the top on the functional
# views alone, which have no scan_clk arc, and does not read this file.

# Each partition's view for both modes adds the scan_clk arcs of its shift
# view to its functional view. scan_clk runs in shift mode only (clocks and
# modes chapter of the architecture); in this mode it is static, and
# scan_mode is low at the partition's clock mux, so no flop in it runs on
# scan_clk. The partitions' scan_clk pins are held low here, and their arcs
# describe no path in this mode.
set_case_analysis 0 [get_pins {u_channel0/scan_clk u_channel1/scan_clk u_channel2/scan_clk u_channel3/scan_clk}]
