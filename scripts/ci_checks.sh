#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_checks.sh  Landing checks, run by make ci
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir/status"
mkdir -p "$log_dir/status"

# One step: its log, and a status file that the summary reads
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$log_dir/status/$name"
  else
    echo "FAILED $((SECONDS - start))" > "$log_dir/status/$name"
  fi
}

# signoff prints its verdict last. PARTIAL is the best one with --only;
# OPEN means that every failure stands in signoff/pending with its figure.
verdict() {
  signoff run "$@"
  local status=$?
  local out=${*: -1}
  [ "$status" -eq 0 ] && grep -Eq '"verdict": *"(PARTIAL|OPEN)"' "$out/report.json"
}

# Function of each level, beside the layout steps
function_slice() {
  step slice_function verdict signoff/pow_slice.toml \
    --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/slice_function
}

function_top() {
  step top_function verdict signoff/pow_top.toml \
    --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/top_function
}

layout() {
  step slice_place make place-slice
  step slice_floorplan_check make check-floorplan
  step slice_equivalence make equiv-slice-placed
  step slice_scan_shift make check-scan-slice check-scan-case
  step reset_x make check-xprop-slice check-xprop-top check-xprop-case
  step top_synthesis make build/pow_top/synth/pow_top.v
  step slvt_share make check-slvt
  step eco_list_case make check-eco-case
  step slice_early verdict signoff/pow_slice.toml \
    --early build/pow_slice/place/pow_slice_placed.def --out build/ci/slice_early
  step top_early verdict signoff/pow_top.toml \
    --early build/pow_top/synth/pow_top.v --out build/ci/top_early
}

function_slice &
function_top &
layout &
wait

# Summary
passed=0
failed=0
for status in "$log_dir"/status/*; do
  name=$(basename "$status")
  read -r result seconds < "$status"
  echo "== $name: $result in $seconds s"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
done

echo
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
