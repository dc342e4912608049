#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_all.sh  Every level from RTL to GDS, then sign-off
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED in $((SECONDS - start)) s"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# Cores for each sign-off run. SIGNOFF_SLICE and SIGNOFF_TOP choose each
# level's kind of run: empty for a plain run, "record" to write its figures to
# runs/signoff.csv, "release" for the release bars (nothing open, figures
# compared with runs/signoff.csv). SIGNOFF_RECORD=1 records both levels.
jobs=${SIGNOFF_JOBS:-8}
slice_kind=${SIGNOFF_SLICE:-}
top_kind=${SIGNOFF_TOP:-}
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  slice_kind=${slice_kind:-record}
  top_kind=${top_kind:-record}
fi

kind_flag() {
  case $1 in
    "") ;;
    record) echo --record ;;
    release) echo --release ;;
    *) echo "signoff_all.sh: unknown kind of run '$1'" >&2; exit 2 ;;
  esac
}
slice_flag=$(kind_flag "$slice_kind") || exit 2
top_flag=$(kind_flag "$top_kind") || exit 2

# Only SIGNOFF PASS signs a level off; OPEN and FAIL both count as a miss here
signed_off() {
  signoff run "$@"
  local out=${*: -1}
  grep -Eq '"verdict": *"PASS"' "$out/report.json"
}

# Slice, then the top built on the slice's views. The slice's sign-off only
# reads the slice's results, so it runs beside the top's layout on 6 cores;
# the top's sign-off runs alone.
step slice_layout make gds-slice views-slice check-ir-sources pow_slice-final-image
step slice_signoff signed_off signoff/pow_slice.toml $slice_flag -j 6 --out build/signoff/pow_slice \
  >"$log_dir/slice_signoff.step" 2>&1 &
slice_pid=$!
step top_layout make gds-top pow_top-extract check-bump-sources pow_top-final-image
wait "$slice_pid"
slice_status=$?
cat "$log_dir/slice_signoff.step"
if [ "$slice_status" -eq 0 ] && grep -q '^== slice_signoff: passed' "$log_dir/slice_signoff.step"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
step top_signoff signed_off signoff/pow_top.toml $top_flag -j "$jobs" --out build/signoff/pow_top

# The project's own checks
step floorplan make check-floorplan
step checks make checks
step flat_timing make flat-timing
step ir_maps make ir-maps

echo
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
