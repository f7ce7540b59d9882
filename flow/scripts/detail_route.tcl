# ============================================================================
# detail_route.tcl : detailed routing and the router's own check
# ============================================================================

source [file dirname [info script]]/common.tcl

open_built_stage 10_global_route

# Routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $results/reports/11_detail_route.drc.rpt -verbose 1 \
  -droute_end_iter $droute_end_iteration

# Antennas
# The kit's technology LEF has no antenna rules, so this only confirms that
# nothing is reported.
check_antennas -report_file $results/reports/11_detail_route.antenna.rpt

save_stage
