# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

source $::env(FLOW_SETTINGS)

set design  $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)

# Cell libraries
foreach liberty $::env(FLOW_LIBERTY) {
  yosys read_liberty -lib $liberty
}
foreach liberty $::env(FLOW_MACRO_LIBERTY) {
  yosys read_liberty -lib $liberty
}

# Hardened blocks
# Each block is read from its own RTL and emptied to its ports, so that the
# level above instantiates it as a black box.
foreach module $synth_black_boxes {
  yosys read_slang --top $module --ignore-assertions --no-implicit-memories {*}$::env(FLOW_BLOCK_RTL)
  yosys blackbox $module
}

# RTL
set slang_options [list --top $design --ignore-assertions --no-implicit-memories]
foreach parameter $::env(FLOW_PARAMETERS) {
  lappend slang_options -G $parameter
}
yosys read_slang {*}$slang_options {*}$::env(FLOW_RTL)
yosys hierarchy -check -top $design

# Kept names
# A wire with the keep attribute names the flop that drives it. Flattening
# joins it to the port wires of the modules that it feeds, and the name
# chosen for the joined net prefers a whole one-bit wire to one bit of a
# wider one, so the partition's divider high bit took the name of the clock
# mux's input, u_vault_clock_mux.clk_func, and the scan swap put it on a
# chain (run r26). Kept wires are split to bits before flattening, and the
# attribute then decides.
yosys splitnets w:* a:keep %i

# Generic synthesis
yosys synth -top $design -flatten -noabc
yosys memory_map
yosys opt
yosys techmap
yosys opt -fast
yosys opt_clean -purge

# Register names
# Flops are named after the bit that they drive, before mapping puts an
# inverter behind each QN, so that equivalence can pair them by name.
yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flop mapping
set dont_use_options {}
foreach cell $synth_dont_use {
  lappend dont_use_options -dont_use $cell
}
yosys dfflibmap -liberty $::env(FLOW_FLOP_LIBERTY) {*}$dont_use_options
yosys opt

# Logic mapping
set abc_libraries {}
foreach liberty $::env(FLOW_LIBERTY) {
  lappend abc_libraries -liberty $liberty
}
# The default script, with the clock period as its delay target, maps by
# area wherever a path stays under the period in its own view. It took the
# top's 34-bit prefix adders behind the index buffer's register file to a
# ripple chain of twelve OA211 stages, blind to the register file's 218 ps
# of clock-to-output at SS (trial r21c: -242.9 ps at SS at global route).
# Logic from the RTL files named in synth_delay_sources is mapped first on
# its own, by delay alone and with a target below any path it holds.
if {[info exists synth_delay_sources]} {
  foreach source $synth_delay_sources {
    yosys abc -script "+strash;&get,-n;&nf,-D,$synth_delay_target_ps;&put" \
      {*}$abc_libraries {*}$dont_use_options a:src=*$source*
  }
}
yosys abc -D $clock_period_ps {*}$abc_libraries {*}$dont_use_options
yosys opt_clean -purge

# Constants and ports
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
yosys insbuf -buf {*}$synth_port_buffer
yosys opt_clean -purge
yosys check -assert -noinit -mapped

# Reports
yosys tee -o $results/synth_stat.txt stat {*}$abc_libraries

yosys write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
