#!/bin/bash
# Four-state Icarus run: no control output unknown after reset.
# Usage: fourstate.sh bank|top rtl|NETLIST [BANK_NETLIST]
set -uo pipefail
level=$1
source=$2
bank_netlist=${3:-}
name=${CHECK_NAME:-fourstate_${level}}
out=${CHECKS_OUT:-build/checks}
work=$out/$name
models=$out/models/asap7_cells.v

read_files=""
stamp() { echo "$1 ($(date -u -r "$1" +%H:%M))"; }
pass() { echo "CHECK $name PASS $*${read_files:+; read $read_files}"; exit 0; }
fail() { echo "CHECK $name FAIL $*${read_files:+; read $read_files}"; exit 1; }

# Sources
if [ "$source" = rtl ]; then
  design=${DESIGN:-designs/wmu_$level.json}
  [ -f "$design" ] || fail "- no design file $design"
  files=$(scripts/checks/design_files.py "$design") || fail "- design file list of $design does not resolve"
else
  [ -f "$source" ] || fail "- not built ($source)"
  files=$source
  read_files=$(stamp "$source")
  if [ "$level" = top ]; then
    [ -n "$bank_netlist" ] && [ -f "$bank_netlist" ] || fail "- not built (bank netlist ${bank_netlist:-not given})"
    files="$files $bank_netlist"
    read_files="$(stamp "$source"), $(stamp "$bank_netlist")"
  fi
fi
[ -f "$models" ] || scripts/checks/cell_models.sh "$models" >&2 || fail "- no cell models"

# Build and run
mkdir -p "$work"
iverilog -g2012 -o "$work/sim.vvp" -s "fourstate_${level}_tb" "$models" $files tb/models/fakeregfile_128x64.sv \
  "tests/checks/fourstate_${level}_tb.sv" > "$work/compile.log" 2>&1 || fail "- compile error, see $work/compile.log"

# Icarus compiles some constructs it cannot model with only a 'sorry' note, and the run would then mean little.
if grep -v 'constant selects in always_\* processes' "$work/compile.log" | grep -q 'sorry:'; then
  fail "- Icarus left out part of the design, see $work/compile.log"
fi

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
rm -f "$work/sim.vvp"
line=$(grep -E '^FOURSTATE (PASS|FAIL)' "$work/sim.log" | tail -n 1)
case "$line" in
  "FOURSTATE PASS "*) pass "0 unknown in ${line#FOURSTATE PASS }" ;;
  "FOURSTATE FAIL "*)
    first=$(grep ' is unknown' "$work/sim.log" | sed 's/^cycle [0-9]*: //; s/ is unknown.*//' | head -n 4 | paste -sd ' ' -)
    fail "${line#FOURSTATE FAIL }${first:+: $first}" ;;
  *) fail "- no verdict from the simulation, see $work/sim.log" ;;
esac
