#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-6.25}
filter=${1:-}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# SOURCES
design_list() {
  python3 -c "import json, sys
entry = json.load(open('design.json'))
for key in sys.argv[1:]:
    entry = entry[key]
print('\n'.join(entry))" "$@"
}
mapfile -t rtl < <(design_list files)
mapfile -t bench < <(design_list bench files)
mapfile -t runs < <(design_list bench plusargs)

# The SRAM macros run on the PDK's behavioural models. The clock-gate cell has a small
# model of its own here, with the latch that the cell's Liberty describes.
models=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
)

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-assign unique --x-initial unique \
  -CFLAGS -O1 --top-module belper_fpe_tb --Mdir "$build/obj" -o bench \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# RUNS
failed=0
for plusargs in "${runs[@]}"; do
  case "$plusargs" in *"$filter"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -m 1 "^BENCH FAIL" "$log" || grep -E "^BENCH PASS" "$log" | tail -1 || true)
  printf '%-28s %6d ms  %s\n' "$name" "$milliseconds" "${verdict:-no verdict}"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
