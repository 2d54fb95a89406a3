#!/usr/bin/env bash
# usage: signoff/checks/faults.sh [--placed]
# Runs each check on its planted fault; passes only if each fails for the
# planted reason. --placed takes the views that run_all.sh --placed wrote.
set -u
cd "$(dirname "$0")/../.."

checks=signoff/checks
faults=tests/faults
out=build/checks/faults
mkdir -p "$out"
if [ "${1:-}" = "--placed" ]; then
  node=build/checks/views/hqr_node
  top=build/checks/views/hqr_top
else
  node=build/signoff/hqr_node
  top=build/signoff/hqr_top
fi
status=0

# expect LABEL PATTERN COMMAND...: the command must fail and print a line that matches
expect() {
  local label=$1
  local pattern=$2
  shift 2
  local log=$out/$label.log
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -E "$pattern" "$log"; then
    echo "$label: fails as planted: $(grep -E "$pattern" "$log" | head -n 1)"
  else
    echo "$label: NOT CAUGHT (exit $code, see $log)"
    status=1
  fi
}

expect flat_timing '^setup +-[0-9]' \
  $checks/flat_timing.tcl --top "$top" --block "$node" --mode func --sdc $faults/flat_timing_setup.sdc --corner SS
expect clock_tree '^clock_tree: .*u_node_3 skew' \
  $checks/clock_tree.tcl --top "$top" --block "$node" --mode func --sdc $faults/clock_tree_slow_leaf.sdc --corner SS --clock clk
expect vt_share '^vt_share: over the 32% limit' \
  $checks/vt_share.py --top $faults/vt_share_slvt_heavy.v
expect ir_share '^ir_share: hqr_node .* over its' \
  $checks/ir_share.py $faults/ir_share_tile_over.json

chains=build/orfs/reports/asap7/hqr_node/base/scan_chains.json
if $faults/scan_shift_swap_si.py --netlist "$node/layout/final.v" --chains "$chains" --out "$out/hqr_node_swapped.v" > "$out/scan_swap.log" 2>&1; then
  expect scan_shift '^scan_shift: broken: scan_in\[0\]' \
    $checks/scan_shift.py --netlist "$out/hqr_node_swapped.v" --chains "$chains" --work "$out/scan_shift"
else
  echo "scan_shift: the fault could not be planted (see $out/scan_swap.log)"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "faults FAIL"
else
  echo "faults PASS"
fi
exit $status
