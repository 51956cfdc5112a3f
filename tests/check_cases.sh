#!/usr/bin/env bash
# Usage: tests/check_cases.sh [--model FOLDER]   (FOLDER holds a model/ package; default: this checkout)
set -euo pipefail
cd "$(dirname "$0")/.."

model_root=$PWD
if [ "${1:-}" = "--model" ]; then
  model_root=$(cd "$2" && pwd)
fi
out=$PWD/build/cases
rm -rf "$out"
mkdir -p "$out/saturation"

# WRITE
# The case folders are written from the model alone: the saturation products first, since
# the saturation case is built from them.
(cd "$model_root" && python3 -m model.saturation --out "$out/saturation/products.hex" > "$out/saturation.log")
(cd "$model_root" && python3 -m model.cases --out "$out" --products "$out" > "$out/cases.log")
rm "$out/saturation.log" "$out/cases.log"

# COMPARE
# Every file of tests/cases must be written again byte for byte, and nothing else.
if diff -r tests/cases "$out" > build/cases.diff; then
  echo "CASES PASS: $(find tests/cases -type f | wc -l) files written again byte for byte"
else
  echo "CASES FAIL: the model does not write tests/cases again"
  grep -E "^(Only in|diff )" build/cases.diff | head -20
  exit 1
fi
