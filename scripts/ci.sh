#!/usr/bin/env bash
# steps of the continuous-integration run; every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status
started=$SECONDS

# Steps run side by side, so each one writes its verdict to a file of its own and prints its
# whole report in a single write to keep the lines of two steps apart.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local verdict report
  if "$@" >"$out/$name.log" 2>&1; then
    verdict=pass
    report="== $name: pass ($((SECONDS - start)) s)"
  else
    verdict=fail
    report="== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    report+=$'\n'"$(tail -15 "$out/$name.log" | sed 's/^/   | /')"
  fi
  echo "$verdict $((SECONDS - start))" >"$out/$name.status"
  printf '%s\n' "$report"
}

# signoff run exits 0 on PARTIAL and OPEN as well, so the verdict line is read
verdict() {
  local log="$1"
  shift
  "$@" | tee "$log"
  grep -q "^SIGNOFF PARTIAL\|^SIGNOFF OPEN\|^SIGNOFF PASS" "$log"
}

# cores: 8 for the slice's placement and 7 for the function checks, 15 in all
step model-test python3 -m unittest discover -s model &
step slice-check-bad make slice-check-bad &
step ir-split-selftest make ir-split-selftest &
step slice-function verdict "$out/slice-function.txt" \
  signoff run signoff/rcn_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff/slice-function &
step top-function verdict "$out/top-function.txt" \
  signoff run signoff/rcn_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/top-function &

# the slice through placement, then what reads it
# The top's abstract is cut from the placed slice, so top-synth waits for slice-place, and the
# reset simulation reads both synthesized netlists.
{
  step slice-place make slice-place RCN_CORES=8

  step slice-check make slice-check &
  step slice-early verdict "$out/slice-early.txt" \
    signoff run signoff/rcn_slice.toml --early build/flow/rcn_slice/results/asap7/rcn_slice/base/3_place.odb \
    --out build/ci/signoff/slice-early &
  step cell-stats-selftest make cell-stats-selftest &
  step top-synth make top-slice-views top-synth TOP_CORES=4

  step top-early verdict "$out/top-early.txt" \
    signoff run signoff/rcn_top.toml --early build/flow/rcn_top/results/asap7/rcn_top/base/1_2_yosys.v \
    --out build/ci/signoff/top-early &
  step reset-x make reset-x &
  step reset-x-selftest make reset-x-selftest &
  wait
} &

wait

# summary in the order of the steps; a step without a verdict file failed
passed=0
failed=0
failures=()
for name in model-test slice-function top-function slice-place slice-check slice-check-bad slice-early \
  top-synth top-early reset-x ir-split-selftest cell-stats-selftest reset-x-selftest; do
  if [ "$(cut -d' ' -f1 "$out/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "ci: $((SECONDS - started)) s in all"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
