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

# Nets named after a port they do not carry
# A Verilog netlist joins a net to the port of its name. Where the flow
# moved a port onto a new net and the old net kept the port's name, the
# written netlist tied both nets to the port: run r26's final netlist drove
# clk_link_out from the link tree's root and from its own port buffer, in a
# loop through that buffer's delay cells, and every gate-level run saw no
# clk_link_out edge. Such a net takes the suffix _net; the layout and the
# database's connections stay as they are.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "finish: net ${name}_net exists, $name cannot take its name"
    }
    $net rename ${name}_net
    puts "finish: net $name, which does not carry port $name, renamed ${name}_net"
  }
}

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
