#!/bin/bash
# Capture mode at the top: two clk pulses on every clock controller after scan_en falls.
# Usage: capture.sh rtl|TOP_NETLIST [BANK_NETLIST]
set -uo pipefail
source=$1
bank_netlist=${2:-}
name=${CHECK_NAME:-capture_top}
out=${CHECKS_OUT:-build/checks}
work=$out/$name
models=$out/models/asap7_cells.v

read_files=""
stamp() { echo "$1 ($(date -u -r "$1" +%H:%M))"; }
pass() { echo "CHECK $name PASS $*${read_files:+; read $read_files}"; exit 0; }
fail() { echo "CHECK $name FAIL $*${read_files:+; read $read_files}"; exit 1; }

# Sources
defines=""
if [ "$source" = rtl ]; then
  design=${DESIGN:-designs/wmu_top.json}
  [ -f "$design" ] || fail "- no design file $design"
  files=$(scripts/checks/design_files.py "$design") || fail "- design file list of $design does not resolve"
else
  [ -f "$source" ] || fail "- not built ($source)"
  [ -n "$bank_netlist" ] && [ -f "$bank_netlist" ] || fail "- not built (bank netlist ${bank_netlist:-not given})"
  files="$source $bank_netlist"
  read_files="$(stamp "$source"), $(stamp "$bank_netlist")"
  grep -q '^module wmu_clk_ctl' "$source" || defines="-DFLAT_NETLIST"
fi
[ -f "$models" ] || scripts/checks/cell_models.sh "$models" >&2 || fail "- no cell models"

# Build and run
mkdir -p "$work"
iverilog -g2012 $defines -o "$work/sim.vvp" -s capture_tb "$models" $files tb/models/fakeregfile_128x64.sv \
  tests/checks/capture_tb.sv > "$work/compile.log" 2>&1 || fail "- compile error, see $work/compile.log"
if grep -v 'constant selects in always_\* processes' "$work/compile.log" | grep -q 'sorry:'; then
  fail "- Icarus left out part of the design, see $work/compile.log"
fi

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
rm -f "$work/sim.vvp"
line=$(grep -E '^CAPTURE (PASS|FAIL)' "$work/sim.log" | tail -n 1)
case "$line" in
  "CAPTURE PASS "*) pass "${line#CAPTURE PASS }" ;;
  "CAPTURE FAIL "*)
    first=$(grep -m 1 ' ns: ' "$work/sim.log" | sed 's/^[0-9.]* ns: //')
    fail "${line#CAPTURE FAIL }${first:+, first: $first}" ;;
  *) fail "- no verdict from the simulation, see $work/sim.log" ;;
esac
