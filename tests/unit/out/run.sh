#!/usr/bin/env bash
# Usage: tests/unit/out/run.sh [--verilator] [--mutant NAME | --mutants] [REPORTS] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${OUT_BUILD:-$root/build/unit_out}
cd "$root"

simulator=four-state
flags=()
mutant=
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) simulator=verilator; flags=(--verilator); shift ;;
    --mutant) mutant=$2; build=$build/mutant_$2; shift 2 ;;
    --mutants)
      # Every broken copy must fail. A copy that cannot be built or run counts as a
      # survivor, not as caught.
      shift
      mkdir -p "$build"
      survivors=0
      for name in no_rewind no_compare window7 no_spare_wait spare_full_wait no_skip early_done \
                  filled_ready request_valid_set; do
        log=$build/mutant_$name.log
        OUT_BUILD=$build "$0" "${flags[@]}" --mutant "$name" "$@" > "$log" 2>&1 || true
        if grep -qE "ERROR cycle|FAILED" "$log"; then
          echo "mutant $name caught: $(grep -m 1 -E "ERROR cycle|FAILED" "$log")"
        else
          echo "mutant $name not caught, see $log"
          survivors=$((survivors + 1))
        fi
      done
      exit $((survivors != 0)) ;;
    *) break ;;
  esac
done
reports=${1:-200}
seed=${2:-1}
mkdir -p "$build"

# BROKEN COPY
# Each name plants one fault in a copy of the RTL under build/, and rtl/ is left as it is:
# no_rewind refuses a word without a rewind (a word is lost), no_compare takes any
# arriving word (duplicates), window7 reads one word less ahead (readout below one word a
# cycle), no_spare_wait keeps reading while the spare word waits, spare_full_wait waits
# whenever the spare word is full (a one-cycle stall then costs a replay), early_done
# reports done when the last word enters the output stage, no_skip leaves out no cycle when
# the spare word fills (later one-cycle stalls then cost replays). filled_ready and
# request_valid_set are mutants 95 and 1 of the 2.0 sign-off draw: the first never marks
# the spare word as filled, the second resets the read request to valid.
out=$root/rtl/fpe_out.sv
if [ -n "$mutant" ]; then
  case "$mutant" in
    no_rewind)
      pattern="res_rewind <= arrival_refused;"
      replacement="res_rewind <= 1'b0;" ;;
    no_compare)
      pattern="(readout_hop_index == res_expected_index)"
      replacement="1'b1" ;;
    window7)
      pattern="WINDOW = 9'd8;"
      replacement="WINDOW = 9'd7;" ;;
    no_spare_wait)
      pattern=" && !back_spare_held && "
      replacement=" && " ;;
    spare_full_wait)
      pattern="back_spare_held <= spare_held;"
      replacement="back_spare_held <= spare_valid;" ;;
    no_skip)
      pattern="back_spare_filled <= spare_filled;"
      replacement="back_spare_filled <= 1'b0;" ;;
    early_done)
      pattern="report_done <= res_valid && res_ready && res_last;"
      replacement="report_done <= arrival_take && readout_hop_last;" ;;
    filled_ready)
      pattern="spare_filled <= !spare_valid && res_valid && !res_ready && arrival_take;"
      replacement="spare_filled <= !spare_valid && res_valid && 1'b0 && arrival_take;" ;;
    request_valid_set)
      pattern=$'next_index <= 9\'d0;\n      request_valid <= 1\'b0;'
      replacement=$'next_index <= 9\'d0;\n      request_valid <= 1\'b1;' ;;
    *) echo "unknown mutant $mutant"; exit 2 ;;
  esac
  out=$build/fpe_out.sv
  PATTERN=$pattern REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["PATTERN"]) != 1:
    sys.exit("mutant pattern not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"]))
' "$root/rtl/fpe_out.sv" "$out"
  echo "mutant $mutant: $(diff "$root/rtl/fpe_out.sv" "$out" | grep '^>' | sed 's/^> *//')"
fi

sources=(
  "$root/tests/unit/out/out_tb.sv"
  "$root/rtl/fpe_pkg.sv"
  "$out"
)

# SIMULATION
status=0
if [ "$simulator" = verilator ]; then
  echo "simulator: verilator"
  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module out_tb --Mdir "$build/obj" -o out_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
  timeout 900 "$build/obj/out_tb" +verilator+seed+"$seed" +reports="$reports" > "$build/run.log" 2>&1 || status=$?
else
  echo "simulator: tools/simulate"
  printf '%s\n' "${sources[@]}" > "$build/files.f"
  timeout 900 tools/simulate out_tb "$seed" "$build/files.f" +reports="$reports" > "$build/run.log" 2>&1 || status=$?
fi

grep -E "ERROR|reports,|PASSED|FAILED|rror|ssert" "$build/run.log" | head -30 || true
exit $status
