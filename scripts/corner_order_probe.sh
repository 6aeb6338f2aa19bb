#!/bin/bash
# Runs scripts/corner_order_probe.tcl on a routed level (PROBE_LEVEL, mce_slice or mce_top)
# in one mode (PROBE_MODE, func or shift) with each corner alone and with the three corners
# in each order that puts another corner first, and with
# the flow's own pair, SS and FF. Each session prints its mean clock arrival
# and its own choice of reference register for each clock, and the offset of the committed
# hand-off SDC's reference registers from the mean. scripts/corner_order_combine.py then
# ranks the registers on the arrivals of the one-corner sessions (runs/release.rst).
set -uo pipefail
cd "$(dirname "$0")/.."

level=${PROBE_LEVEL:-mce_slice}
mode=${PROBE_MODE:-func}
jobs=${PROBE_JOBS:-7}
case $level in
  mce_slice) results=${HANDOFF_SLICE_RESULTS:-build/flow/mce_slice/results/asap7/mce_slice/base}
             macros="fakeram7_64x256 fakeram7_256x34 fakeram_32x46"; clocks="clk" ;;
  mce_top)   results=${HANDOFF_TOP_RESULTS:-build/flow/mce_top/results/asap7/mce_top/base}
             slice_results=${HANDOFF_SLICE_RESULTS:-build/flow/mce_slice/results/asap7/mce_slice/base}
             macros="fakeram7_256x32"; clocks="clk pclk" ;;
  *) echo "corner_order_probe: PROBE_LEVEL must be mce_slice or mce_top, not $level"; exit 1 ;;
esac
out=${PROBE_DIR:-build/corner_order_probe}/${level}_$mode
sdc=handoff/${level}_$mode.sdc
for file in "$results/6_final.odb" "$results/6_final.spef" "constraints/$level/$mode.sdc" "$sdc"; do
  [ -f "$file" ] || { echo "corner_order_probe: missing $file"; exit 1; }
done
mkdir -p "$out"

# the committed hand-off SDC's reference register of each clock
references=$(grep -o -- '-clock \[get_clocks {[^}]*}\] [^[]*-reference_pin \[get_pins {[^}]*}\]' "$sdc" |
  sed 's/-clock \[get_clocks {\([^}]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\]/\1 \2/' | sort -u)
[ -n "$references" ] || { echo "corner_order_probe: no reference register in $sdc"; exit 1; }
if [ "$(echo "$references" | awk '{print $1}' | sort | uniq -d)" != "" ]; then
  echo "corner_order_probe: a clock has two reference registers in $sdc"; exit 1
fi
echo "$references" > "$out/references.txt"

typ_libs="$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
  print-TC_NLDM_LIB_FILES | sed 's/^TC_NLDM_LIB_FILES: //')"
for macro in $macros; do
  typ_libs="$typ_libs $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done
extra=()
if [ "$level" = mce_top ]; then
  typ_libs="$typ_libs $PWD/$slice_results/mce_slice_typ.lib"
  extra=(SLICE_RESULTS="$PWD/$slice_results")
fi

# "slow fast" is the set that the flow's own stages load
sessions=("slow" "typ" "fast" "slow typ fast" "typ slow fast" "fast typ slow" "slow fast")
running=0
for corners in "${sessions[@]}"; do
  name=${corners// /_}
  PROBE_CLOCKS="$clocks" PROBE_REFERENCES="$out/references.txt" PROBE_CORNERS="$corners" \
    PROBE_ARRIVALS="$out/$name.arrivals.tsv" \
    CONSTRAINTS_DB=$results/6_final.odb CONSTRAINTS_SPEF=$results/6_final.spef \
    CONSTRAINTS_SDC=constraints/$level/$mode.sdc \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$out/$name" NUM_CORES=2 run CORNERS="slow typ fast" TYP_LIB_FILES="$typ_libs" "${extra[@]}" \
    RUN_SCRIPT="$PWD/scripts/corner_order_probe.tcl" RUN_LOG_NAME_STEM=probe > "$out/$name.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
done
wait

status=0
for corners in "${sessions[@]}"; do
  name=${corners// /_}
  echo "corners: $corners"
  if ! grep '^probe:' "$out/$name.log" || ! grep -q '^probe: done' "$out/$name.log"; then
    echo "corner_order_probe: no figures in $out/$name.log"; status=1
  fi
done
[ $status -eq 0 ] || exit 1
"${PYTHON_EXE:-python3}" scripts/corner_order_combine.py "$out/references.txt" \
  "$out/slow.arrivals.tsv" "$out/typ.arrivals.tsv" "$out/fast.arrivals.tsv"
