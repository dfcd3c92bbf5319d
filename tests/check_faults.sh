#!/usr/bin/env bash
# each own check runs once on a damaged copy in build/checks/faults and must fail there with its own word
set -u
cd "$(dirname "$0")/.."
faults=build/checks/faults
rm -rf "$faults"
mkdir -p "$faults"

# the built netlists are taken as they are, so that no check here starts synthesis or layout
keep="-o place -o build/synth/callander_bpu.v"
misses=0

expect_failure() {
  local name=$1 word=$2
  shift 2
  if make --no-print-directory $keep "$@" > "$faults/$name.log" 2>&1; then
    echo "MISS $name: the check passed on the damaged copy"
    misses=$((misses + 1))
  elif ! grep -q "$word" "$faults/$name.log"; then
    echo "MISS $name: the check failed without '$word'"
    tail -n 5 "$faults/$name.log"
    misses=$((misses + 1))
  else
    echo "CAUGHT $name"
    grep -v '^\(python3\|sed\|start=\|  tail\)' "$faults/$name.log" | tail -n 8 | sed 's/^/  /'
  fi
}

# scan chain with an element bypassed, and with two neighbours swapped against the chain file
for mode in broken swapped; do
  python3 tests/faults/scan_chain.py $mode build/place/callander_bpu.v build/place/scan_chains.txt \
    "$faults/scan_$mode/callander_bpu.v"
  expect_failure scan_$mode "SCAN FAIL" check-scan SCAN_NETLIST="$faults/scan_$mode/callander_bpu.v" \
    CHECKS_DIR="$faults/scan_$mode"
done

# RTL copy with the block register's valid flag left without reset
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))')
mkdir -p "$faults/reset/rtl"
cp $rtl "$faults/reset/rtl/"
python3 tests/faults/select_valid_reset.py rtl/bpu_select.sv "$faults/reset/rtl/bpu_select.sv"
expect_failure reset "RESET FAIL" check-reset RESET_RTL="$(for file in $rtl; do printf '%s ' "$faults/reset/rtl/${file#rtl/}"; done)" \
  CHECKS_DIR="$faults/reset"

# placed netlist copy with every third RVT cell renamed to SLVT
python3 tests/faults/slvt_rename.py build/place/callander_bpu.v "$faults/slvt/callander_bpu.v"
expect_failure slvt "SLVT FAIL" check-slvt CHECK_NETLIST="$faults/slvt/callander_bpu.v" CHECKS_DIR="$faults/slvt"

echo "faults: $misses missed"
exit $((misses > 0))
