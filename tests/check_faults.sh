#!/usr/bin/env bash
# each own check runs once on a damaged copy in build/checks/faults, or FAULTS_DIR, and must fail there with its own word
set -u
cd "$(dirname "$0")/.."
faults=${FAULTS_DIR:-build/checks/faults}
rm -rf "$faults"
mkdir -p "$faults"

# the built netlists and DEFs are taken as they are, so that no check here starts synthesis, layout or the ECO
keep="-o place -o build/synth/callander_bpu.v -o build/floorplan/callander_bpu.odb -o build/final/callander_bpu.def \
  -o build/eco/final/callander_bpu.def -o build/grade_900/final/callander_bpu.def -o build/eco2/final/callander_bpu.def \
  -o build/eco2_900/final/callander_bpu.def -o build/compact/place/callander_bpu.odb -o build/compact/final/callander_bpu.def"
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
    grep -v '^\(python3\|sed\|start=\|  tail\|  --\|PASS  \|      \)' "$faults/$name.log" | tail -n 8 | sed 's/^/  /'
  fi
}

# scan chain with an element bypassed, and with two neighbours swapped against the chain file
for mode in broken swapped; do
  python3 tests/cases/scan_chain.py $mode build/place/callander_bpu.v build/place/scan_chains.txt \
    "$faults/scan_$mode/callander_bpu.v"
  expect_failure scan_$mode "SCAN FAIL" check-scan SCAN_NETLIST="$faults/scan_$mode/callander_bpu.v" \
    SCAN_CHAINS=build/place/scan_chains.txt CHECKS_DIR="$faults/scan_$mode"
done

# RTL copy with the block register's valid flag left without reset
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))')
mkdir -p "$faults/reset/rtl"
cp $rtl "$faults/reset/rtl/"
python3 tests/cases/select_valid_reset.py rtl/bpu_select.sv "$faults/reset/rtl/bpu_select.sv"
expect_failure reset "RESET FAIL" check-reset RESET_RTL="$(for file in $rtl; do printf '%s ' "$faults/reset/rtl/${file#rtl/}"; done)" \
  CHECKS_DIR="$faults/reset"

# placed netlist copy with every third RVT cell renamed to SLVT
python3 tests/cases/slvt_rename.py build/place/callander_bpu.v "$faults/slvt/callander_bpu.v"
expect_failure slvt "SLVT FAIL" check-slvt CHECK_NETLIST="$faults/slvt/callander_bpu.v" CHECKS_DIR="$faults/slvt"

# ECO DEF copies: an update pin back on the south edge, two update bits swapped, a clock buffer moved, and one
# standard cell in ten moved
eco=build/eco/final/callander_bpu.def
for mode in update_pin_south update_bits_swapped clock_buffer_moved cells_moved; do
  python3 tests/cases/eco_faults.py $mode $eco "$faults/eco_$mode/callander_bpu.def"
done
expect_failure eco_update_pin_south "FAIL  pins of update on the east edge" eco-check-floorplan \
  ECO_CHECK_DEF="$faults/eco_update_pin_south/callander_bpu.def"
expect_failure eco_update_bits_swapped "FAIL  pins of update in the base's order" eco-check-floorplan \
  ECO_CHECK_DEF="$faults/eco_update_bits_swapped/callander_bpu.def"
expect_failure eco_clock_buffer_moved "COMPARISON FAIL: clock tree changed" eco-compare \
  ECO_CHECK_DEF="$faults/eco_clock_buffer_moved/callander_bpu.def" ECO_COMPARISON="$faults/eco_clock_buffer_moved/comparison.txt"
expect_failure eco_cells_moved "standard cells touched, over the" eco-compare \
  ECO_CHECK_DEF="$faults/eco_cells_moved/callander_bpu.def" ECO_COMPARISON="$faults/eco_cells_moved/comparison.txt"

# ECO 2 DEF copies: a clock buffer moved, and a new buffer on a clock leaf, which new flip-flops may join,
# against each start
for revision in eco2 eco2_900; do
  for mode in clock_buffer_moved buffer_on_leaf; do
    python3 tests/cases/eco_faults.py $mode build/$revision/final/callander_bpu.def \
      "$faults/${revision}_$mode/callander_bpu.def"
    expect_failure ${revision}_$mode "COMPARISON FAIL: clock tree changed" $revision-compare \
      ECO2_CHECK_DEF_$revision="$faults/${revision}_$mode/callander_bpu.def"
  done
done

# hand-off copies: a setup arc of the base's slow timing model shifted, and a pin of the ECO's abstract moved
mkdir -p "$faults/views_model" "$faults/abstracts"
python3 tests/cases/view_setup_shift.py build/handoff/base/callander_bpu_ss.lib "$faults/views_model/callander_bpu_ss.lib"
expect_failure views_setup_shifted "FAIL  base ss redirect_valid setup" check-views VIEW_CHECK_CASES=base_ss \
  VIEW_MODEL_base_ss="$faults/views_model/callander_bpu_ss.lib" VIEW_CHECK_DIR="$faults/views"
python3 tests/cases/abstract_pin_moved.py build/handoff/eco/callander_bpu.lef "$faults/abstracts/callander_bpu.lef"
expect_failure abstract_pin_moved "FAIL  eco: redirect_valid" check-abstracts ABSTRACT_LEF_eco="$faults/abstracts/callander_bpu.lef"

# release 1.0's table of the base's abstract with a signal pin moved, which the signal pins of this release must equal
python3 tests/cases/abstract_pin_moved.py checks/release-1.0/callander_bpu_base.txt "$faults/abstracts/previous_base.txt"
expect_failure abstract_previous_pin_moved "FAIL  base: signal pin redirect_valid lies at" check-abstracts \
  ABSTRACT_PREVIOUS_base="$faults/abstracts/previous_base.txt"

# the speed grade's abstract with a supply rectangle moved, which must equal the ECO's abstract in every pin
python3 tests/cases/abstract_pin_moved.py build/handoff/900/callander_bpu.lef "$faults/abstracts/callander_bpu_900.lef" VDD
expect_failure abstract_supply_moved "FAIL  900: pin VDD has" check-abstracts ABSTRACT_LEF_900="$faults/abstracts/callander_bpu_900.lef"

# the 900 MHz ECO 2 abstract with a supply rectangle moved, which must equal the grade's in every pin
python3 tests/cases/abstract_pin_moved.py build/handoff/eco2-900/callander_bpu.lef "$faults/abstracts/callander_bpu_eco2-900.lef" VDD
expect_failure abstract_eco2_supply_moved "FAIL  eco2-900: pin VDD has" check-abstracts \
  ABSTRACT_LEF_eco2-900="$faults/abstracts/callander_bpu_eco2-900.lef"

# the compact abstract with two neighbours of the south edge swapped, which must keep the ECO's order on each edge
python3 tests/cases/abstract_pin_swapped.py build/handoff/compact/callander_bpu.lef "$faults/abstracts/callander_bpu_compact.lef"
expect_failure compact_pin_order_swapped "FAIL  compact: signal pins of the south edge out of eco's order" check-abstracts \
  ABSTRACT_LEF_compact="$faults/abstracts/callander_bpu_compact.lef"

# the compact floorplan with two neighbours of the south edge swapped, with an ECO reserve that its targets
# leave out, and with its die grown past the goal
mkdir -p "$faults/compact"
python3 tests/cases/def_pin_swapped.py build/compact/place/callander_bpu.def "$faults/compact/swapped.def"
expect_failure compact_def_pin_swapped "FAIL  south pins in the order" compact-check-floorplan \
  CHECK_PLACED_DEF="$faults/compact/swapped.def"
python3 tests/cases/east_blockage.py build/compact/place/callander_bpu.def "$faults/compact/reserve.def"
expect_failure compact_eco_reserve "FAIL  no ECO reserve" compact-check-floorplan \
  CHECK_PLACED_DEF="$faults/compact/reserve.def"
python3 tests/cases/die_grown.py build/compact/floorplan/callander_bpu.def "$faults/compact/grown.def"
expect_failure compact_die_grown "FAIL  die area within the outline goal" compact-check-floorplan \
  CHECK_FLOORPLAN_DEF="$faults/compact/grown.def"

# the compact final database with one register file's wclk moved from its clock buffer to the clock port's net
# The place-and-route tool writes the copy, run through make, so that its command stays in the tool layer.
mkdir -p "$faults/regfile_wclk_moved"
FAULT_DATABASE=build/compact/final/callander_bpu.odb FAULT_OUT="$faults/regfile_wclk_moved/callander_bpu.odb" \
  make --no-print-directory --eval 'regfile-wclk-moved: ; $(PNR_RUN) tests/cases/regfile_wclk_moved.tcl' \
  regfile-wclk-moved > "$faults/regfile_wclk_moved/damage.log" 2>&1
# The report runs in this make on the compact's folder and constraints, since the compact's own make would not
# keep its final DEF.
expect_failure regfile_wclk_moved "TREE FAIL" tree-report LAYOUT_BUILD=build/compact \
  LAYOUT_SDC=constraints/callander_bpu_compact.sdc TREE_DATABASE="$faults/regfile_wclk_moved/callander_bpu.odb" \
  REPORT_DIR="$faults/regfile_wclk_moved"

echo "faults: $misses missed"
exit $((misses > 0))
