# ============================================================================
# stage_netlist_probe.tcl : netlist and estimated parasitics of a stage
# ============================================================================
# A probe, not a flow stage. It writes the netlist of a level's database at
# an earlier stage (tree, hold or global route) and the parasitics that the
# flow estimates from the placement there, as final.v and final.spef of a
# folder of their own, so that the project's flat timing
# (scripts/check_flat_timing.py --build FOLDER) and the clk_vault latency
# script can read a top that has not reached its final stage. The figures
# are estimates: the final stage's extracted parasitics replace them. Run
# from the project's root with openroad and:
#   PROBE_ODB       database to read
#   PROBE_LIBERTY   slow-corner Liberty files, the macros' views included
#   PROBE_OUT       folder to write final.v and final.spef in
#   PROBE_SKIP      cells that the final netlist leaves out (taps, fillers)

foreach liberty $::env(PROBE_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PROBE_ODB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir $::env(PROBE_OUT)
write_verilog -remove_cells $::env(PROBE_SKIP) $::env(PROBE_OUT)/final.v
estimate_parasitics -placement -spef_file $::env(PROBE_OUT)/final.spef
puts "stage netlist probe: $::env(PROBE_ODB) written to $::env(PROBE_OUT)"
