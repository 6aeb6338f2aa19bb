#!/bin/bash
# Four-state check of the spare-flop trial on a gate netlist of mce_slice (runs/eco_trial.rst).
# Usage: scripts/spare_flop_xcheck.sh [--fault gate_closed|and_reset] CELLS SLICE_NETLIST WORK_DIR
# CELLS is the zero-delay cell models of scripts/gate_cells.sh, SLICE_NETLIST a netlist written
# by scripts/gate_netlist.tcl. Passes only on a line FLOPTRIAL PASS with no FLOPTRIAL FAIL.
# A fault is planted in a copy of the netlist, and the check must then fail:
#   gate_closed  the clock gate's enable on the group's tie-low net, so the gate never opens
#   and_reset    the first reset recipe of the review (row SC6): AND2 of rst_n and the data,
#                which resets the flop's QN to 1 where 0 is wanted
set -uo pipefail
cd "$(dirname "$0")/.."

fault=""
if [ "${1:-}" = --fault ]; then
  fault=${2:-}
  shift 2
fi
if [ $# -ne 3 ]; then
  echo "usage: $0 [--fault gate_closed|and_reset] CELLS SLICE_NETLIST WORK_DIR" >&2
  exit 2
fi
cells=$1
netlist=$2
work=$3

for file in "$cells" "$netlist" tests/spares/flop_trial_tb.sv; do
  [ -s "$file" ] || { echo "FLOPTRIAL FAIL missing $file"; exit 1; }
done
mkdir -p "$work" || { echo "FLOPTRIAL FAIL cannot write $work"; exit 1; }

case $fault in
  "") ;;
  gate_closed) edit='s/\.ENA(eco_spare_13_en)/.ENA(spare_13_low)/' ;;
  and_reset) edit='s/NAND2x1_ASAP7_75t_L spare_13_nand_0 /AND2x2_ASAP7_75t_L spare_13_nand_0 /' ;;
  *) echo "FLOPTRIAL FAIL unknown fault $fault"; exit 2 ;;
esac
if [ -n "$fault" ]; then
  sed "$edit" "$netlist" > "$work/faulty.v"
  if cmp -s "$netlist" "$work/faulty.v"; then
    echo "FLOPTRIAL FAIL fault $fault changed nothing in $netlist"
    exit 1
  fi
  netlist=$work/faulty.v
  echo "FLOPTRIAL fault $fault planted in $netlist"
fi

if ! iverilog -g2012 -s flop_trial_tb -o "$work/flop_trial.vvp" tests/spares/flop_trial_tb.sv \
    "$netlist" "$cells" tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x34.sv \
    tb/models/fakeram_32x46.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | sort -u | head -40
  echo "FLOPTRIAL FAIL compile ($work/compile.log)"
  exit 1
fi
vvp -n "$work/flop_trial.vvp" > "$work/run.log" 2>&1 || true
grep "^FLOPTRIAL" "$work/run.log" || tail -20 "$work/run.log"
if grep -q "^FLOPTRIAL FAIL" "$work/run.log" || ! grep -q "^FLOPTRIAL PASS" "$work/run.log"; then
  exit 1
fi
