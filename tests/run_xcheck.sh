#!/bin/bash
# Usage: tests/run_xcheck.sh [--mutant NAME | --mutants] [PLUSARGS...]   (for example +cycles=3000)
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=${XCHECK_BUILD:-build/xcheck}
seed=${XCHECK_SEED:-1}
mutants="request_valid_set res_valid_unreset"
mutant=
case "${1:-}" in
  --mutant)
    mutant=$2
    build=$build/mutant_$2
    shift 2 ;;
  --mutants)
    # Every broken copy must end with unknown samples. A copy that cannot be built or run
    # counts as a survivor, not as caught.
    shift
    survivors=0
    for name in $mutants; do
      log=$build/mutant_$name.log
      mkdir -p "$build"
      "$0" --mutant "$name" "$@" > "$log" 2>&1 || true
      if grep -qE "^XCHECK FAIL [0-9]+ unknown samples" "$build/mutant_$name/run.log" 2>/dev/null; then
        echo "mutant $name caught: $(grep -m 1 -E "^cycle" "$build/mutant_$name/run.log")"
      else
        echo "mutant $name not caught, see $log"
        survivors=$((survivors + 1))
      fi
    done
    exit $((survivors != 0)) ;;
esac
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
if [ ! -d "$sram_models" ] || [ ! -x tools/simulate ]; then
  echo "XCHECK FAIL, the SRAM models or tools/simulate are missing"
  exit 1
fi

# BROKEN COPY
# Each name plants one reset fault in a copy of the RTL under build/, and rtl/ is left as
# it is: request_valid_set resets the readout request to valid (mutant 1 of the 2.0
# sign-off draw), res_valid_unreset leaves res_valid out of the reset.
if [ -n "$mutant" ]; then
  case "$mutant" in
    request_valid_set)
      file=fpe_out.sv
      pattern=$'next_index <= 9\'d0;\n      request_valid <= 1\'b0;'
      replacement=$'next_index <= 9\'d0;\n      request_valid <= 1\'b1;' ;;
    res_valid_unreset)
      file=fpe_out.sv
      pattern=$'      res_valid <= 1\'b0;\n      spare_valid <= 1\'b0;'
      replacement=$'      spare_valid <= 1\'b0;' ;;
    *) echo "XCHECK FAIL, unknown mutant $mutant"; exit 2 ;;
  esac
  mkdir -p "$build"
  PATTERN=$pattern REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["PATTERN"]) != 1:
    sys.exit("mutant pattern not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"]))
' "rtl/$file" "$build/$file"
  echo "mutant $mutant: $(diff "rtl/$file" "$build/$file" | grep '^[<>]' | tr -s ' ' | tr '\n' ' ')"
  XCHECK_EXTRA="${XCHECK_EXTRA:-} $build/$file"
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
