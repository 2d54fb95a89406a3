#!/usr/bin/env bash
# Builds and runs unit harnesses in Verilator; fails on a build error, a time-out or a harness without its PASS line.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
status=0

# RTL OF EACH HARNESS
regport="rtl/hqr_pkg.sv rtl/hqr_sync.sv rtl/hqr_reset_pipe.sv rtl/hqr_regport.sv"
declare -A rtl=(
  [top_counter_wrap_tb]="$regport"
  [top_regport_tb]="$regport"
)

# Without arguments, the harnesses that CI runs
harnesses=("$@")
if [ ${#harnesses[@]} -eq 0 ]; then
  harnesses=(top_counter_wrap_tb top_regport_tb)
fi

for harness in "${harnesses[@]}"; do
  if [ -z "${rtl[$harness]:-}" ]; then
    echo "FAIL $harness: no RTL list in tests/unit/run.sh"
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$harness" \
      ${rtl[$harness]} "tests/unit/$harness.sv" -Mdir "$out/$harness" > "$out/$harness.build.log" 2>&1; then
    tail -20 "$out/$harness.build.log"
    echo "FAIL $harness: build"
    status=1
    continue
  fi
  timeout 120 "$out/$harness/V$harness" > "$out/$harness.log" 2>&1 || true
  if grep -q '^PASS$' "$out/$harness.log"; then
    echo "PASS $harness"
  else
    grep -v '^- ' "$out/$harness.log" | tail -20
    echo "FAIL $harness"
    status=1
  fi
done

exit $status
