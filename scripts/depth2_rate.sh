#!/usr/bin/env bash
# Same-line rate of the bank built with a two-entry ingress buffer
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb_bank/depth2
mkdir -p "$out"

# The bench never overrides parameters, so the default is changed in a copy of the RTL
sed -E 's/(parameter int INGRESS_DEPTH = )[A-Za-z_:0-9]+/\12/' rtl/wmu_bank.sv > "$out/wmu_bank.sv"
if ! grep -q 'parameter int INGRESS_DEPTH = 2' "$out/wmu_bank.sv"; then
  echo "depth2_rate: no INGRESS_DEPTH default found in rtl/wmu_bank.sv"
  exit 1
fi

make -s --no-print-directory build/tb_bank/models/ICGx1_ASAP7_75t_L.sv
files=$(python3 -c 'import glob, json; d = json.load(open("designs/wmu_bank.json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))' \
  | sed "s#rtl/wmu_bank.sv#$out/wmu_bank.sv#")
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -Itb --top-module wmu_bank_tb --Mdir "$out/obj" \
  $files tb/models/fakeregfile_128x64.sv build/tb_bank/models/ICGx1_ASAP7_75t_L.sv tb/wmu_bank_tb.sv > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 5
  echo "depth2_rate: the bench did not build at INGRESS_DEPTH = 2"
  exit 1
fi

# Same-line run with two initial request credits
"$out/obj/Vwmu_bank_tb" +test=same_line +req_credits=2 +period_ns=0.8333 > "$out/same_line.log" 2>&1 || true

# Verilator ends its output with report lines that start with a dash
if [ "$(grep -v '^- ' "$out/same_line.log" | tail -n 1)" != "BENCH PASS" ]; then
  tail -n 5 "$out/same_line.log"
  echo "depth2_rate: the same_line run failed at INGRESS_DEPTH = 2"
  exit 1
fi
rate=$(awk '$1 == "FIGURE" && $2 == "bank_ops_per_kcycle" { print $3 }' "$out/same_line.log")
echo "INGRESS_DEPTH 2: bank_ops_per_kcycle $rate"
