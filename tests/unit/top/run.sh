#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=${TOP_BUILD:-build/top}
mode=${1:-front}
seed=${2:-1}
shift $(( $# < 2 ? $# : 2 ))
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# CASE
python3 tests/unit/top/smoke_stream.py "$build/case" "$seed" > "$build/case.log"

# BUILD
# For a local run, TOP_EXTRA names files that replace units of the same name, and
# TOP_SKIP names further rtl/ files to leave out (the replaced unit's own parts).
mapfile -t rtl < <(ls rtl/*.sv | grep -v -e fpe_pkg.sv -e fpe_sched_table.sv)
extra=(${TOP_EXTRA:-})
skip=(${TOP_SKIP:-})
for file in "${extra[@]}" "${skip[@]}"; do
  module=$(basename "$file" .sv)
  mapfile -t rtl < <(printf '%s\n' "${rtl[@]}" | grep -v "/$module.sv$")
done

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-assign unique --x-initial unique \
  -CFLAGS -O1 --top-module top_smoke_tb --Mdir "$build/obj" -o smoke \
  rtl/fpe_pkg.sv rtl/fpe_sched_table.sv "${extra[@]}" "${rtl[@]}" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  tests/unit/top/top_smoke_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# RUN
plusargs=("+dir=$build/case" "+seed=$seed" "+verilator+seed+$seed" "+verilator+rand+reset+2" "+verilator+error+limit+100")
if [ "$mode" = full ]; then
  plusargs+=(+full)
fi
plusargs+=("$@")
"$build/obj/smoke" "${plusargs[@]}" > "$build/$mode.log" 2>&1 || true
grep -E '^CHECK|^TRACE|%Error' "$build/$mode.log" | head -40
# An assertion of any unit fails the run too.
if grep -q '^SMOKE PASS' "$build/$mode.log" && ! grep -q '%Error' "$build/$mode.log"; then
  echo "SMOKE PASS ($mode)"
  exit 0
fi
echo "SMOKE FAIL ($mode), see $build/$mode.log"
exit 1
