# ============================================================================
# finish.tcl : fill, final database and extracted timing
# ============================================================================

source [file dirname [info script]]/common.tcl

# The routed database, or the ECO's where the level has one
open_built_stage $::env(FLOW_UPSTREAM)

# Fill
# Plain fillers only, since decap cells added after routing can break the
# spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final views
# They are written ahead of extraction, which drops the router's patches.
save_stage
file copy -force $results/12_finish.odb $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $verilog_skip_cells $results/final.v

# Extracted timing at both corners
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
report_stage_timing
