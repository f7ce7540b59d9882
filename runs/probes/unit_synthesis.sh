#!/usr/bin/env bash
# ============================================================================
# unit_synthesis.sh : cell count of each top unit, synthesized alone
# ============================================================================
# A probe, not a flow stage. It runs the flow's synthesis script once for
# each unit of the top as its own top level, with the top's settings and the
# slow-corner Liberty that the flow copies, and prints each unit's cell and
# flop count. Run from the root of a checkout whose build/gsu_top/lib holds
# the Liberty copies (make build/gsu_top/1_synth.key), with:
#   unit_synthesis.sh OUT_FOLDER
set -euo pipefail
out=$(realpath -m "$1")
lib=build/gsu_top/lib
vts="RVT LVT"
liberty=""
for vt in $vts; do
  for kind in AO INVBUF OA SIMPLE SEQ; do
    liberty="$liberty $(ls $lib/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib)"
  done
done
macros="$lib/fakeram_256x128.lib $lib/fakeregfile_128x64.lib $lib/fakeram7_64x256.lib"
top_rtl="rtl/gsu_pkg.sv $(ls rtl/lib/*.sv) $(ls rtl/top/*.sv)"
channel_rtl="rtl/gsu_pkg.sv $(ls rtl/lib/*.sv) $(ls rtl/channel/*.sv)"

for unit in link_egress index_buffer staging steer_xbar address_gen link_ingress dsw_pipe \
            pack_xbar descriptor_queue descriptor_engine config_regs clock_reset; do
  mkdir -p "$out/$unit"
  FLOW_DESIGN=$unit FLOW_SETTINGS=$PWD/flow/gsu_top.tcl FLOW_RESULTS="$out/$unit" \
  FLOW_RTL="$top_rtl" FLOW_BLOCK_RTL="$channel_rtl" FLOW_PARAMETERS="" \
  FLOW_LIBERTY="$liberty" FLOW_FLOP_LIBERTY=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  FLOW_MACRO_LIBERTY="$macros" \
    yosys -l "$out/$unit/synth.log" -c flow/scripts/synth.tcl > /dev/null
  cells=$(awk '/ cells$/ {print $1; exit}' "$out/$unit/synth_stat.txt")
  flops=$(awk '/DFFHQNx[0-9]_ASAP7/ {sum += $1} END {print sum + 0}' "$out/$unit/synth_stat.txt")
  printf "%-18s %8s cells %7s flops\n" "$unit" "$cells" "$flops"
done
