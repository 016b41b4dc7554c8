#!/bin/bash
# TAP-driven march on the top and its eight banks together.
# Usage: mbist_flat.sh TOP_ODB BANK_ODB (final layouts) or mbist_flat.sh rtl
set -uo pipefail
name=${CHECK_NAME:-mbist_flat}
out=${CHECKS_OUT:-build/checks}
work=$out/$name
models=$out/models/asap7_cells.v
sram_model=${SRAM_MODEL:-tb/models/fakeregfile_128x64.sv}

read_files=""
stamp() { echo "$1 ($(date -u -r "$1" +%H:%M))"; }
pass() { echo "CHECK $name PASS $*${read_files:+; read $read_files}"; exit 0; }
fail() { echo "CHECK $name FAIL $*${read_files:+; read $read_files}"; exit 1; }

# Sources
mkdir -p "$work"
if [ "$1" = rtl ]; then
  design=${DESIGN:-designs/wmu_top.json}
  files=$(scripts/checks/design_files.py "$design") || fail "- design file list of $design does not resolve"
else
  [ $# -eq 2 ] || fail "- wrong arguments"
  for odb in "$1" "$2"; do [ -f "$odb" ] || fail "- not built ($odb)"; done
  read_files="$(stamp "$1"), $(stamp "$2")"
  rm -f "$work/wmu_top.v" "$work/wmu_bank.v"
  ODB=$1 NETLIST=$work/wmu_top.v openroad -no_splash -exit -threads 2 scripts/checks/write_netlist.tcl \
    > "$work/netlist.log" 2>&1 || fail "- no netlist from $1, see $work/netlist.log"
  ODB=$2 NETLIST=$work/wmu_bank.v openroad -no_splash -exit -threads 2 scripts/checks/write_netlist.tcl \
    >> "$work/netlist.log" 2>&1 || fail "- no netlist from $2, see $work/netlist.log"
  files="$work/wmu_top.v $work/wmu_bank.v"
fi
[ -f "$models" ] || scripts/checks/cell_models.sh "$models" >&2 || fail "- no cell models"

# Build and run
iverilog -g2012 -o "$work/sim.vvp" -s mbist_flat_tb "$models" $files "$sram_model" tests/checks/mbist_flat_tb.sv \
  > "$work/compile.log" 2>&1 || fail "- compile error, see $work/compile.log"
if grep -v 'constant selects in always_\* processes' "$work/compile.log" | grep -q 'sorry:'; then
  fail "- Icarus left out part of the design, see $work/compile.log"
fi

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
rm -f "$work/sim.vvp"
line=$(grep -E '^MBIST (PASS|FAIL)' "$work/sim.log" | tail -n 1)
case "$line" in
  "MBIST PASS "*) pass "${line#MBIST PASS }" ;;
  "MBIST FAIL "*)
    first=$(grep -m 1 ': fail bit' "$work/sim.log")
    fail "${line#MBIST FAIL }${first:+, first: $first}" ;;
  *) fail "- no verdict from the simulation, see $work/sim.log" ;;
esac
