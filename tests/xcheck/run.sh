#!/usr/bin/env bash
# Four-state reset check of both levels in Icarus; fails on any unknown control output or a tool error.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"
status=0

for level in hqr_node hqr_top; do
  files=$(python3 -c "import json,sys; print(' '.join(json.load(open('designs/$level.json'))['files']))")
  iverilog -g2012 -o "$out/$level.vvp" -s "${level}_xcheck" tests/models/*.sv $files "tests/xcheck/${level}_xcheck.sv" \
    2> "$out/$level.compile.log" || { cat "$out/$level.compile.log"; exit 1; }
  timeout 300 vvp -n "$out/$level.vvp" > "$out/$level.log" || status=1
  cat "$out/$level.log"
  grep -q "^XCHECK PASS $level" "$out/$level.log" || status=1
done

exit $status
