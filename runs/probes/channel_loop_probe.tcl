# ============================================================================
# channel_loop_probe.tcl : partition clock arrivals with the vault loop closed
# ============================================================================
# A probe, not a flow stage. It reads the partition's netlist and parasitics
# under a small wrapper whose wire joins clk_vault_out to clk_vault, as the
# top does, derives clk_vault from clk_core at clk_vault_out as the flat
# constraints do, and prints the clock arrivals at the crossing registers,
# counted from the clk_core pin. Run with OpenSTA (sta) and:
#   PROBE_LIBERTY     one corner's cell Liberty files
#   PROBE_VERILOG     partition netlist, e.g. final.v, or one written from a
#                     stage database with write_verilog
#   PROBE_SPEF        its parasitics, e.g. final.spef, or those of a stage
#                     database from estimate_parasitics -global_routing
#                     -spef_file
#   PROBE_PIN_SLEW    slew at the clk_core pin in the top (ps)
#   PROBE_PIN_DELAY   arrival at the clk_core pin from the top's port (ps)
#   PROBE_WORK        folder for the wrapper's netlist and parasitics
# The loop wire carries the top's parasitics of run r19 (net of
# u_channel0/clk_vault_out: 21 and 26 ohm to the two pins, a 0.97 kohm branch
# to the clk_vault0_out port buffer, 7.4 fF in all).

set work $::env(PROBE_WORK)
file mkdir $work

# Wrapper
set file [open $work/channel_loop.v w]
puts $file {module channel_loop (clk_core, scan_clk, scan_mode, scan_en, clk_vault_tap);
  input  clk_core;
  input  scan_clk;
  input  scan_mode;
  input  scan_en;
  output clk_vault_tap;
  gsu_channel u_channel (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .clk_vault     (clk_vault_tap),
    .clk_vault_out (clk_vault_tap)
  );
endmodule}
close $file

set file [open $work/channel_loop.spef w]
puts $file {*SPEF "ieee 1481-1999"
*DESIGN "channel_loop"
*DATE "probe"
*VENDOR "probe"
*PROGRAM "probe"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk_core 0.0005
*CONN
*P clk_core I
*I u_channel:clk_core I
*CAP
1 clk_core 0.00025
2 u_channel:clk_core 0.00025
*RES
1 clk_core u_channel:clk_core 5
*END

*D_NET clk_vault_tap 0.0074
*CONN
*I u_channel:clk_vault_out O
*I u_channel:clk_vault I
*P clk_vault_tap O
*CAP
1 u_channel:clk_vault_out 0.0001
2 u_channel:clk_vault 0.0001
3 clk_vault_tap:1 0.0002
4 clk_vault_tap:2 0.0050
5 clk_vault_tap 0.0020
*RES
1 u_channel:clk_vault_out clk_vault_tap:1 21
2 clk_vault_tap:1 u_channel:clk_vault 26
3 clk_vault_tap:1 clk_vault_tap:2 65
4 clk_vault_tap:2 clk_vault_tap 900
*END}
close $file

# Design
foreach liberty $::env(PROBE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PROBE_VERILOG)
read_verilog $work/channel_loop.v
link_design channel_loop
read_spef $work/channel_loop.spef
read_spef -path u_channel $::env(PROBE_SPEF)

# Constraints
set_units -time ps -capacitance fF
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_generated_clock -name clk_vault -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_channel/clk_vault_out]
set_input_transition $::env(PROBE_PIN_SLEW) [get_ports clk_core]
set_load 0.5 [get_ports clk_vault_tap]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_propagated_clock [all_clocks]

# Crossing registers
# As in flat timing: capture registers of the paths between the two clocks,
# and the clocked startpoints in their fan-in
set crossing(clk_core) {}
set crossing(clk_vault) {}
foreach {from to} {clk_core clk_vault clk_vault clk_core} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property [get_property $path startpoint] is_port]} {
      continue
    }
    lappend ends $pin
    lappend crossing($to) [$pin instance]
  }
  foreach start [get_fanin -to $ends -flat -startpoints_only -trace_arcs timing] {
    if {[get_property $start is_register_clock]} {
      lappend crossing($from) [$start instance]
    }
  }
}

# Arrivals
set offset $::env(PROBE_PIN_DELAY)
foreach clock {clk_core clk_vault} {
  set times {}
  foreach inst [lsort -unique $crossing($clock)] {
    set pin [get_pins -of_objects $inst -filter is_register_clock]
    if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
      continue
    }
    lappend times [expr {[get_property $pin arrival_max_rise] + $offset}]
  }
  set times [lsort -real $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set first($clock) [lindex $times 0]
  set last($clock) [lindex $times end]
  set mean($clock) [expr {$sum / [llength $times]}]
  puts [format "%-10s %4d crossing registers, %6.1f to %6.1f ps, mean %6.1f ps" \
    $clock [llength $times] $first($clock) $last($clock) $mean($clock)]
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *noscan_* [get_full_name $pin]]} {
      continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $offset)}]
  }
  puts [format "%-10s latest register %6.1f ps" $clock $latest]
}
set skew [expr {max($last(clk_vault) - $first(clk_core), $last(clk_core) - $first(clk_vault))}]
puts [format "crossing skew %.1f ps (widest pair), mean difference %.1f ps" \
  $skew [expr {$mean(clk_vault) - $mean(clk_core)}]]
