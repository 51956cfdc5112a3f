#!/bin/bash
# Usage: tests/run_bench_random.sh [START...]   (START is a seed number or "ones", default 1 to 12 and ones)
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench_random}
period_ns=${PERIOD_NS:-6.25}
starts=("$@")
if [ ${#starts[@]} -eq 0 ]; then
  starts=(1 2 3 4 5 6 7 8 9 10 11 12 ones)
fi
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

models=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
)

# BUILD
# The main bench's build, with the assertions compiled in. Every variable without an
# initial value starts from the state that the run's plusargs choose. The bench holds
# rst_n low from time zero without an edge, so the reset reaches the flops at the first
# rising edge only, and assertion_hold keeps the assertions quiet until then.
verilator --binary --timing --timescale 1ns/1ps -j 4 --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-assign unique --x-initial unique \
  -CFLAGS -O1 --top-module belper_fpe_tb --Mdir "$build/obj" -o bench \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" tests/bench/assertion_hold.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# RUNS
# Start "ones" sets every bit to 1, a number gives a random start from that seed.
failed=0
for start in "${starts[@]}"; do
  if [ "$start" = ones ]; then
    initial=(+verilator+rand+reset+1)
  else
    initial=(+verilator+rand+reset+2 "+verilator+seed+$start")
  fi
  for plusargs in "${runs[@]}"; do
    name=start=$start,$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$build/$name.log"
    # shellcheck disable=SC2086
    timeout 900 "$build/obj/bench" "${initial[@]}" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
    verdict=$(grep -m 1 -e "^BENCH FAIL" -e "%Error" "$log" || grep -E "^BENCH PASS" "$log" | tail -1 || true)
    printf '%-40s %s\n' "$name" "${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || failed=1
  done
done

if [ $failed -eq 0 ]; then
  echo "RANDOM START PASS (${starts[*]})"
else
  echo "RANDOM START FAIL"
fi
exit $failed
