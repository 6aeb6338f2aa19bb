#!/bin/bash
# Writes the hand-off text views again from the final databases, in sessions of their own,
# and fails unless every copy equals the built view.
#
#   scripts/handoff_repeat.sh            every text view of both levels
#   scripts/handoff_repeat.sh --fault    the slice's functional SDC with release 1.0's writer,
#                                        which must fail
#
# Each view is written three times: twice as make handoff writes it, and once with the
# Liberty files of each corner read in reverse order. The corners keep their order,
# because the timer's arrivals at the second and third corner of a session depend on
# the first (runs/release.rst).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_REPEAT_DIR:-build/handoff_repeat}
built=${HANDOFF_DIR:-build/handoff}
slice_results=${HANDOFF_SLICE_RESULTS:-build/flow/mce_slice/results/asap7/mce_slice/base}
jobs=${HANDOFF_REPEAT_JOBS:-3}
constraints_writer=$PWD/flow/common/write_constraints.tcl
abstract_writer=$PWD/flow/common/write_abstract.tcl
reverse=$PWD/flow/common/reverse_libraries.tcl
views="mce_slice_func.sdc mce_slice_shift.sdc mce_top_func.sdc mce_top_shift.sdc
  mce_top_SS.lib mce_top_TT.lib mce_top_FF.lib mce_top.lef"
slice_corners="slow typ fast"
fault=""

if [ "${1:-}" = --fault ]; then
  fault=1
  out=$out.fault
  constraints_writer=$PWD/tests/cases/handoff/write_constraints_1_0.tcl
  views=mce_slice_func.sdc
  slice_corners=""
fi

for file in "$slice_results/6_final.odb" "$slice_results/6_final.spef"; do
  [ -f "$file" ] || { echo "handoff_repeat: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# views that make handoff writes
handoff_views() {
  local order=$1
  local constraints=$constraints_writer
  local abstract=$abstract_writer
  if [ "$order" = reversed ]; then
    constraints=$reverse
    abstract=$reverse
  fi
  REPEAT_CONSTRAINTS_WRITER=$constraints_writer REPEAT_ABSTRACT_WRITER=$abstract_writer \
    make --no-print-directory -j "$jobs" HANDOFF_DIR="$out/$order" HANDOFF_WORK="$out/$order.work" \
    HANDOFF_CONSTRAINTS_SCRIPT="$constraints" HANDOFF_ABSTRACT_SCRIPT="$abstract" \
    $(for view in $views; do echo "$out/$order/$view"; done)
}

# the slice's Liberty and LEF, which slice-views writes into the slice's results
slice_views() {
  local order=$1
  local script=$abstract_writer
  [ "$order" = reversed ] && script=$reverse
  local typ_libs
  typ_libs="$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
    print-TC_NLDM_LIB_FILES | sed 's/^TC_NLDM_LIB_FILES: //')"
  for macro in fakeram7_64x256 fakeram7_256x34 fakeram_32x46; do
    typ_libs="$typ_libs $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
  done
  for corner in $slice_corners; do
    local work=$out/$order.work/mce_slice_views
    local typ=()
    [ "$corner" = typ ] && typ=("TYP_LIB_FILES=$typ_libs")
    REPEAT_ABSTRACT_WRITER=$abstract_writer \
      ABSTRACT_DB=$slice_results/6_final.odb ABSTRACT_SPEF=$slice_results/6_final.spef \
      ABSTRACT_SDC=constraints/mce_slice/func.sdc \
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
      WORK_HOME="$work" NUM_CORES=4 run FLOW_VARIANT="$corner" CORNERS="$corner" \
      RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=abstract_$corner "${typ[@]}" > "$out/$order.slice_$corner.log" 2>&1 ||
      { tail -20 "$out/$order.slice_$corner.log"; return 1; }
    cp "$work/results/asap7/mce_slice/$corner/mce_slice_$corner.lib" "$out/$order/mce_slice_$corner.lib"
    cp "$work/results/asap7/mce_slice/$corner/mce_slice.lef" "$out/$order/mce_slice_$corner.lef"
  done
}

for order in first second reversed; do
  mkdir -p "$out/$order"
  handoff_views "$order" > "$out/$order.log" 2>&1 || { tail -20 "$out/$order.log"; echo "handoff_repeat: $order failed"; exit 1; }
  slice_views "$order" || { echo "handoff_repeat: slice views, $order, failed"; exit 1; }
  grep -h '^reverse_libraries:' "$out/$order".work/*/logs/asap7/*/*/*.log 2>/dev/null | sort -u
done

# comparisons
failed=0
compare() {
  local reference=$1
  local copy=$2
  if cmp -s "$reference" "$copy"; then
    echo "equal      $copy"
  else
    echo "DIFFERENT  $copy"
    diff "$reference" "$copy" | head -8
    failed=$((failed + 1))
  fi
}
# The copies are compared with the first, and the first with the built view. Release
# 1.0's writer is judged on the copies alone, since its lines differ from the built view.
for view in $views; do
  [ -n "$fault" ] || compare "$built/$view" "$out/first/$view"
  compare "$out/first/$view" "$out/second/$view"
  compare "$out/first/$view" "$out/reversed/$view"
done
for corner in $slice_corners; do
  compare "$slice_results/mce_slice_$corner.lib" "$out/first/mce_slice_$corner.lib"
  compare "$slice_results/mce_slice.lef" "$out/first/mce_slice_$corner.lef"
  for order in second reversed; do
    compare "$out/first/mce_slice_$corner.lib" "$out/$order/mce_slice_$corner.lib"
    compare "$out/first/mce_slice_$corner.lef" "$out/$order/mce_slice_$corner.lef"
  done
done

echo "handoff_repeat: $failed different"
[ "$failed" -eq 0 ]
