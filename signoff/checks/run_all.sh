#!/usr/bin/env bash
# usage: signoff/checks/run_all.sh [--placed]
# Runs the project's own checks on both levels after `signoff run`, or with
# --placed on each level's latest flow database with estimated parasitics.
set -u
cd "$(dirname "$0")/../.."

checks=signoff/checks
out=${CHECK_OUT:-build/checks}
export CHECK_OUT=$out
flow_results=build/orfs/results/asap7
flow_reports=build/orfs/reports/asap7
mkdir -p "$out/logs"
summary=$out/summary.txt
: > "$summary"
status=0

# INPUTS
if [ "${1:-}" = "--placed" ]; then
  source_note="latest flow databases, estimated parasitics"
  for level in hqr_node hqr_top; do
    odb=""
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -s "$flow_results/$level/base/$stage.odb" ]; then
        odb=$flow_results/$level/base/$stage.odb
        break
      fi
    done
    if [ -z "$odb" ]; then
      echo "placed_views $level FAIL: no placed database" | tee -a "$summary"
      status=1
      continue
    fi
    source_note="$source_note; $level from $odb"
    $checks/placed_views.tcl --odb "$odb" --out "$out/views/$level" > "$out/logs/placed_views_$level.log" 2>&1 \
      || { echo "placed_views $level FAIL" | tee -a "$summary"; status=1; }
  done
  node=$out/views/hqr_node
  top=$out/views/hqr_top
elif [ -z "${1:-}" ]; then
  source_note="signoff run outputs (final netlists, extracted parasitics)"
  node=${CHECK_NODE:-build/signoff/hqr_node}
  top=${CHECK_TOP:-build/signoff/hqr_top}
  source_note="$source_note in $node and $top"
else
  sed -n 2p "$0"
  exit 2
fi
echo "inputs: $source_note" | tee -a "$summary"

# Each check's last line is its verdict; a missing verdict counts as a failure.
judge() {
  local label=$1
  local code=$2
  local log=$out/logs/$label.log
  local verdict
  verdict=$(grep -E '^[a-z_]+ (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$code" != 0 ] || [ "${verdict##* }" != "PASS" ]; then
    status=1
    echo "$label FAIL (exit $code, see $log)" | tee -a "$summary"
  else
    echo "$label PASS" | tee -a "$summary"
  fi
  grep -v -E '^(Warning|\[WARNING|\[INFO|read_|source )' "$log" | head -n 60 | sed 's/^/    /' >> "$summary"
}

check() {
  local label=$1
  shift
  "$@" > "$out/logs/$label.log" 2>&1
  judge "$label" $?
}

# A background check leaves its exit code beside its log; no code is a failure.
start_check() {
  local label=$1
  shift
  rm -f "$out/logs/$label.code"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  { "$@" > "$out/logs/$label.log" 2>&1; echo $? > "$out/logs/$label.code"; } &
  started+=("$label")
}

finish_checks() {
  wait
  local label
  for label in "${started[@]}"; do
    judge "$label" "$(cat "$out/logs/$label.code" 2>/dev/null || echo none)"
  done
  started=()
}

# FLAT TIMING AND CLOCK TREE
# Each session holds the whole hierarchy (about 9 GB at the top), so only
# CHECK_JOBS of them run at a time.
jobs=${CHECK_JOBS:-3}
started=()
for mode in func shift; do
  for corner in SS TT FF; do
    arguments=(--top "$top" --block "$node" --mode $mode --sdc constraints/hqr_top/$mode.sdc --corner $corner)
    start_check "flat_timing_${mode}_$corner" $checks/flat_timing.tcl "${arguments[@]}"
    start_check "clock_tree_${mode}_$corner" $checks/clock_tree.tcl "${arguments[@]}" --clock clk
  done
done
finish_checks

# SLVT SHARE
check vt_share $checks/vt_share.py --top "$top/layout/final.v" --block "$node/layout/final.v"

# SCAN SHIFT
check scan_shift_hqr_node $checks/scan_shift.py --netlist "$node/layout/final.v" \
  --chains "$flow_reports/hqr_node/base/scan_chains.json"
check scan_shift_hqr_top $checks/scan_shift.py --netlist "$top/layout/final.v" \
  --chains "$flow_reports/hqr_top/base/scan_chains.json" \
  --block "$node/layout/final.v" --block-chains "$flow_reports/hqr_node/base/scan_chains.json" \
  --model tests/models/fakeram_256x64.sv

# IR SHARE
check ir_share $checks/ir_share.py "$node/report.json" "$top/report.json"

if [ $status -ne 0 ]; then
  echo "checks FAIL" | tee -a "$summary"
else
  echo "checks PASS" | tee -a "$summary"
fi
exit $status
