#!/bin/bash
# Runs scripts/corner_order_probe.tcl on the routed slice with each corner alone and with
# the three corners in each order that puts another corner first
set -uo pipefail
cd "$(dirname "$0")/.."

results=${HANDOFF_SLICE_RESULTS:-build/flow/mce_slice/results/asap7/mce_slice/base}
out=${PROBE_DIR:-build/corner_order_probe}
[ -f "$results/6_final.odb" ] || { echo "corner_order_probe: missing $results/6_final.odb"; exit 1; }
mkdir -p "$out"

typ_libs="$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
  print-TC_NLDM_LIB_FILES | sed 's/^TC_NLDM_LIB_FILES: //')"
for macro in fakeram7_64x256 fakeram7_256x34 fakeram_32x46; do
  typ_libs="$typ_libs $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done

for corners in "slow" "typ" "fast" "slow typ fast" "typ slow fast" "fast typ slow"; do
  name=${corners// /_}
  PROBE_REFERENCE=${PROBE_REFERENCE:-} PROBE_CORNERS="$corners" CONSTRAINTS_DB=$results/6_final.odb CONSTRAINTS_SPEF=$results/6_final.spef \
    CONSTRAINTS_SDC=constraints/mce_slice/func.sdc \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
    WORK_HOME="$out/$name" NUM_CORES=4 run CORNERS="slow typ fast" TYP_LIB_FILES="$typ_libs" \
    RUN_SCRIPT="$PWD/scripts/corner_order_probe.tcl" RUN_LOG_NAME_STEM=probe > "$out/$name.log" 2>&1 &
done
wait

for corners in "slow" "typ" "fast" "slow typ fast" "typ slow fast" "fast typ slow"; do
  name=${corners// /_}
  echo "corners: $corners"
  grep '^probe:' "$out/$name.log" || { echo "corner_order_probe: no figures in $out/$name.log"; exit 1; }
done
