#!/usr/bin/env bash
# steps of the continuous-integration run; every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# signoff run exits 0 on PARTIAL and OPEN as well, so the verdict line is read
verdict() {
  local log="$1"
  shift
  "$@" | tee "$log"
  grep -q "^SIGNOFF PARTIAL\|^SIGNOFF OPEN\|^SIGNOFF PASS" "$log"
}

step model-test python3 -m unittest discover -s model
step slice-function verdict "$out/slice-function.txt" \
  signoff run signoff/rcn_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/slice-function
step top-function verdict "$out/top-function.txt" \
  signoff run signoff/rcn_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/top-function
step slice-place make slice-place
step slice-check make slice-check
step slice-check-bad make slice-check-bad
step slice-early verdict "$out/slice-early.txt" \
  signoff run signoff/rcn_slice.toml --early build/flow/rcn_slice/results/asap7/rcn_slice/base/3_place.odb \
  --out build/ci/signoff/slice-early
step top-synth make top-slice-views top-synth
step top-early verdict "$out/top-early.txt" \
  signoff run signoff/rcn_top.toml --early build/flow/rcn_top/results/asap7/rcn_top/base/1_2_yosys.v \
  --out build/ci/signoff/top-early
step reset-x make reset-x
step ir-split-selftest make ir-split-selftest
step cell-stats-selftest make cell-stats-selftest
step reset-x-selftest make reset-x-selftest

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
