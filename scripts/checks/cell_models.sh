#!/bin/bash
# Simulation models of the ASAP7 standard cells, generated from the slow-corner Liberty of all three flavours
set -euo pipefail
out=$1
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

libs=()
for flavour in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "cell_models.sh: missing $lib" >&2; exit 1; }
done

mkdir -p "$(dirname "$out")"
commands=""
for lib in "${libs[@]}"; do commands+="read_liberty -ignore_miss_func $lib; "; done
yosys -q -p "${commands}write_verilog -noattr $out.body.$$"

# read_liberty leaves out the integrated clock gates, so each gets a latch model here
{
  echo '`timescale 1ns/1ps'
  cat "$out.body.$$"
  for lib in "${libs[@]}"; do zgrep -ho 'cell *( *ICG[A-Za-z0-9_]*' "$lib" || true; done | sed 's/.*(\s*//' | sort -u |
  while read -r cell; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$cell"
    printf '  reg enable_latched;\n  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE;\n'
    printf '  assign GCLK = CLK & enable_latched;\nendmodule\n'
  done
} > "$out.$$"
rm -f "$out.body.$$"

# Written under a temporary name, so that checks run in parallel never read half a file
grep -q '^module ICGx1_ASAP7_75t_L ' "$out.$$" || { echo "cell_models.sh: no clock gate model written" >&2; exit 1; }
mv "$out.$$" "$out"
echo "cell_models.sh: $(grep -c '^module' "$out") cell models in $out"
