#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
run() {
  local name=$1
  shift
  local log=build/unit_logs/$name.log
  mkdir -p build/unit_logs
  if "$@" > "$log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# MODEL
run schedule python3 -m model.schedule --check-only
run model_check python3 -m model.check
run cases bash tests/check_cases.sh

# UNITS
run lane bash tests/unit/lane/run.sh
run solver bash tests/unit/solver/run.sh
run cov bash tests/unit/cov/run.sh --depth 2 --depth 19
run cov_mutants bash tests/unit/cov/run.sh --mutants
run root bash tests/unit/root/run.sh
run cmac bash tests/unit/cmac/run.sh
run ingest bash tests/unit/ingest/run.sh
run out bash tests/unit/out/run.sh
run out_mutants bash tests/unit/out/run.sh --mutants

# TOP LEVEL
run bench bash tests/run_bench.sh
run bound bash tests/unit/bound/run.sh
run xcheck bash tests/run_xcheck.sh
run xcheck_mutants bash tests/run_xcheck.sh --mutants

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
