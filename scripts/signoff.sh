#!/bin/bash
# Whole sign-off of both revisions
#
# Builds each revision to GDS and its hand-off views, runs the project's own checks
# on the layouts, then one whole sign-off run a revision, one after the other.
# With RELEASE=1 the whole runs apply the release bars (--release), under which
# an item on the pending list fails.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
jobs=${SIGNOFF_JOBS:-8}
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
LAYOUT_THREADS=${LAYOUT_THREADS:-7}
passed=0
failed=0
failures=()
mkdir -p "$build/signoff-logs"

# run NAME COMMAND...: one step, its log in build/signoff-logs
run() {
  local name=$1
  shift
  local log="$build/signoff-logs/$name.log"
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$log"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, log in $log"
  fi
}

# Layout of one revision to GDS and its views, with the project's own checks
revision_lane() {
  local revision=$1
  run "finish-$revision" make finish REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "views-$revision" make views REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "views-check-$revision" make views-check REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "monitor-access-$revision" make monitor-access REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "sram-margin-$revision" make sram-margin REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "cts-check-$revision" make cts REV="$revision" BUILD="$build"
  run "floorplan-def-$revision" make "$build/$revision/1_floorplan.def" REV="$revision" BUILD="$build"
  run "utilization-$revision" python3 scripts/check_floorplan.py "$build/$revision/1_floorplan.def" --rev "$revision" --only aspect,utilization
  run "floorplan-$revision" python3 scripts/check_floorplan.py "$build/$revision/final.def" --rev "$revision" --skip utilization --routed
  run "vt-mix-$revision" python3 scripts/check_vt_mix.py "$build/$revision/final.def"
  run "routed-$revision" python3 scripts/check_routed.py "$build/$revision" --rev "$revision"
  run "equiv-$revision" make equiv REV="$revision" BUILD="$build"
  run "scan-shift-$revision" make scan-shift REV="$revision" BUILD="$build" SCAN_NETLIST="$build/$revision/final.v"
  run "reset-x-$revision" make reset-x REV="$revision" BUILD="$build"
  run "hold-buffers-$revision" python3 scripts/check_hold_buffers.py "$build/$revision/final.def" --rev "$revision"
  run "compare-1.1-$revision" make compare-1.1 REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
}

# Set the outline from the final revision, then lay out both revisions side by side
run outline make outline REV=final BUILD="$build" THREADS=8
run release-1.1-source make "$build/release-1.1/src/Makefile" BUILD="$build"
start=$SECONDS
revision_lane final > "$build/signoff-logs/lane-final.out" 2>&1 &
final_pid=$!
revision_lane base > "$build/signoff-logs/lane-base.out" 2>&1 &
base_pid=$!
wait $final_pid $base_pid
for revision in final base; do
  cat "$build/signoff-logs/lane-$revision.out"
  passed=$((passed + $(grep -c ' passed in ' "$build/signoff-logs/lane-$revision.out")))
  failed=$((failed + $(grep -c ' FAILED in ' "$build/signoff-logs/lane-$revision.out")))
  failures+=($(sed -n 's/^signoff: \(.*\) FAILED in .*/\1/p' "$build/signoff-logs/lane-$revision.out"))
done
echo "signoff: layouts and checks done in $((SECONDS - start)) s"

# Checks across the revisions and on bad inputs
run compare-revisions python3 scripts/compare_revisions.py "$build/base/final.def" "$build/final/final.def"
run monitor-access-broken make monitor-access-broken REV=final BUILD="$build"
run views-check-broken make views-check-broken REV=final BUILD="$build"

# The sign-off command, one whole run at a time
for revision in final base; do
  run "signoff-$revision" signoff run signoff/jiaxing_sch.toml -D rev="$revision" -j "$jobs" "${release[@]}"
  grep -E '^SIGNOFF ' "$build/signoff-logs/signoff-$revision.log"
done

if [ $failed -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed in $SECONDS s"
[ $failed -eq 0 ]
