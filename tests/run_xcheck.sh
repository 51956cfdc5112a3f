#!/bin/bash
# Usage: tests/run_xcheck.sh [PLUSARGS...]   (for example +cycles=3000)
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=${XCHECK_BUILD:-build/xcheck}
seed=${XCHECK_SEED:-1}
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
if [ ! -d "$sram_models" ] || [ ! -x tools/simulate ]; then
  echo "XCHECK FAIL, the SRAM models or tools/simulate are missing"
  exit 1
fi

# SOURCES
# XCHECK_EXTRA names files that replace the rtl/ file of the same name, for a local run.
mapfile -t rtl < <(python3 -c "import json
print('\n'.join(json.load(open('design.json'))['files']))")
for file in ${XCHECK_EXTRA:-}; do
  mapfile -t rtl < <(printf '%s\n' "${rtl[@]}" | sed "s|^rtl/$(basename "$file")$|$file|")
done

{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${rtl[@]}" | sed "s|^\([^/]\)|$root/\1|"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$root/tb/models/sg13g2_slgcp_1.sv"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$build/files.f"

# RUN
# The simulator runs in four states, so every flop and memory starts unknown.
status=0
timeout 3600 tools/simulate xcheck_tb "$seed" "$build/files.f" "+dir=$root/tests/cases/workload" "$@" \
  > "$build/run.log" 2>&1 || status=$?

grep -E "^cycle|cycles after release" "$build/run.log" || true
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$build/run.log"; then
  echo "XCHECK PASS"
  exit 0
fi
grep -m 5 -iE "error" "$build/run.log" || true
echo "XCHECK FAIL, see $build/run.log"
exit 1
