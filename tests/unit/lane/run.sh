#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_lane
cd "$root"

breaking=()
if [ "${1:-}" = "--break" ]; then
  breaking=(--break "$2")
  build=$build/break_$2
fi

sources=(
  rtl/fpe_pkg.sv
  rtl/fpe_clock_gate.sv
  tb/models/sg13g2_slgcp_1.sv
  rtl/fpe_cordic.sv
  rtl/fpe_lane.sv
  tests/unit/lane/lane_tb.sv
)

status=0
for banks in 2 4; do
  work=$build/banks$banks
  mkdir -p "$work"
  python3 tests/unit/lane/vectors.py "$work/vectors" --banks "$banks" --seed "$banks" "${breaking[@]}"

  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-TICKCOUNT \
    --top-module lane_tb -GBANKS="$banks" \
    --Mdir "$work/obj" -o lane_tb "${sources[@]}" > "$work/build.log" 2>&1 \
    || { cat "$work/build.log"; exit 1; }

  if timeout 600 "$work/obj/lane_tb" +vectors="$work/vectors" > "$work/run.log" 2>&1; then
    grep -E "RESULT|PASSED" "$work/run.log"
  else
    grep -E "RESULT|MISMATCH|Assertion|FAILED|Error" "$work/run.log" | head -20
    echo "banks $banks: FAILED"
    status=1
  fi
done

exit $status
