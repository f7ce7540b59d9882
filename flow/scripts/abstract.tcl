# ============================================================================
# abstract.tcl : abstract LEF and slow-corner timing model of a block
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 8_detail_place

# Views are written from one corner in this session. The model leaves out the
# clock port's driving cell, which would add to every arc.
estimate_parasitics -placement
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port
  }
}
foreach clock_port $abstract_clock_ports {
  set_drive 0 [get_ports $clock_port]
}

write_abstract_lef -bloat_occupied_layers $results/9_abstract.lef
write_timing_model -library_name ${design}_ss -cell_name $design $results/9_abstract.lib
