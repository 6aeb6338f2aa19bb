#!/bin/bash
# Checks of the spare-flop trial (eco/slice_flop_trial.changes) on a routed slice database:
# the four-state reset check, scan shift through every chain with the top's final netlist,
# and the trial's timing in each mode at SS, TT and FF, one corner a session
# (runs/eco_trial.rst). The sign-off run of the trial is signoff/mce_slice_eco_flop_trial.toml.
# Usage: scripts/spare_flop_trial.sh TRIAL_DB TOP_DB WORK_DIR
# TRIAL_DB has its extraction (6_final.spef) beside it.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: $0 TRIAL_DB TOP_DB WORK_DIR" >&2
  exit 2
fi
db=$1
top_db=$2
work=$3
spef=$(dirname "$db")/6_final.spef
flow=${FLOW_HOME:-/opt/orfs/flow}
status=0

for file in "$db" "$spef" "$top_db"; do
  [ -s "$file" ] || { echo "TRIAL FAIL missing $file"; exit 1; }
done
mkdir -p "$work/netlist" || { echo "TRIAL FAIL cannot write $work"; exit 1; }

make --no-print-directory build/gate/cells.v > /dev/null || { echo "TRIAL FAIL no cell models"; exit 1; }
for level in mce_slice mce_top; do
  if [ $level = mce_slice ]; then source_db=$db; else source_db=$top_db; fi
  NETLIST_DB=$source_db NETLIST_OUT=$work/netlist/$level.v \
    openroad -no_init -no_splash -exit scripts/gate_netlist.tcl > "$work/netlist/$level.log" 2>&1 \
    && [ -s "$work/netlist/$level.v" ] || { echo "TRIAL FAIL no netlist from $source_db"; exit 1; }
done

echo "== four-state reset"
scripts/spare_flop_xcheck.sh build/gate/cells.v "$work/netlist/mce_slice.v" "$work/xcheck" || status=1

echo "== scan shift"
scripts/scan_shift.sh build/gate/cells.v "$work/netlist/mce_slice.v" "$work/netlist/mce_top.v" \
  "$work/scan_shift" || status=1

echo "== timing"
# The slice's flow settings give the slow and fast corners; the typical one is listed here,
# as in scripts/corner_order_probe.sh.
typ_libs="$(make --no-print-directory -s -f "$flow/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
  print-TC_NLDM_LIB_FILES | sed 's/^TC_NLDM_LIB_FILES: //')"
for macro in fakeram7_64x256 fakeram7_256x34 fakeram_32x46; do
  typ_libs="$typ_libs $flow/platforms/asap7/lib/NLDM/$macro.lib"
done
mkdir -p "$work/timing"
for mode in func shift; do
  for corner in slow typ fast; do
    TRIAL_DB=$db TRIAL_SPEF=$spef TRIAL_SDC=constraints/mce_slice/$mode.sdc \
      make --no-print-directory -f "$flow/Makefile" DESIGN_CONFIG="$PWD/flow/mce_slice/config.mk" \
      WORK_HOME="$work/timing/${mode}_$corner" NUM_CORES=2 run CORNERS=$corner TYP_LIB_FILES="$typ_libs" \
      RUN_SCRIPT="$PWD/scripts/spare_flop_timing.tcl" RUN_LOG_NAME_STEM=trial \
      > "$work/timing/${mode}_$corner.log" 2>&1 &
  done
done
wait
for mode in func shift; do
  for corner in slow typ fast; do
    log=$work/timing/${mode}_$corner.log
    if grep -q '^trial: done' "$log"; then
      grep '^trial:' "$log" | grep -v 'trial: done' | sed "s/^trial:/$mode/"
    else
      echo "TRIAL FAIL no timing in $log"
      status=1
    fi
  done
done
exit $status
