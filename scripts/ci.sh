#!/bin/bash
# Checks run at every landing
#
# Each step runs to the end even when an earlier one failed, so that one
# run shows every failure. The last line counts the steps.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
LAYOUT_THREADS=${LAYOUT_THREADS:-7}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()
mkdir -p "$build/ci"

# run NAME COMMAND...: one step, its log in build/ci
run() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$log"
    echo "ci: $name FAILED in $((SECONDS - start)) s, log in $log"
  fi
}

# signoff_step NAME REV ARGS...: a sign-off run that must end in PASS, OPEN or PARTIAL
signoff_step() {
  local name=$1
  local revision=$2
  shift 2
  run "$name" signoff run signoff/jiaxing_sch.toml -D rev="$revision" -j "$SIGNOFF_JOBS" \
    --out "$build/signoff/ci-$name" "$@"
}

# Function, mutants and the simulation checks, beside the two layouts
checks_lane() {
  for revision in base final; do
    signoff_step "function-$revision" "$revision" --only lock,design,bench,coverage
  done
  for revision in base final; do
    signoff_step "mutants-$revision" "$revision" --only mutants
  done
  run check-scripts bash tests/check_scripts.sh "$build/ci/check_scripts"
  run reset-x-broken make reset-x-broken REV=final BUILD="$build"
  for revision in base final; do
    run "reset-x-$revision" make reset-x REV="$revision" BUILD="$build"
  done
}

# Layout of one revision through routing, with its checks, the early sign-off,
# the routed netlist against the RTL and the scan chains
layout_lane() {
  local revision=$1
  run "place-$revision" make place REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "floorplan-def-$revision" make "$build/$revision/1_floorplan.def" REV="$revision" BUILD="$build"
  run "utilization-$revision" python3 scripts/check_floorplan.py "$build/$revision/1_floorplan.def" --rev "$revision" --only aspect,utilization
  run "floorplan-$revision" python3 scripts/check_floorplan.py "$build/$revision/5_place.def" --rev "$revision" --skip utilization
  run "vt-mix-$revision" python3 scripts/check_vt_mix.py "$build/$revision/5_place.def"
  signoff_step "early-$revision" "$revision" --early "$build/$revision/5_place.def"
  run "scan-shift-$revision" make scan-shift REV="$revision" BUILD="$build" SCAN_NETLIST="$build/scan/$revision/5_place.v"
  run "cts-$revision" make cts REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "finish-$revision" make finish REV="$revision" BUILD="$build" THREADS="$LAYOUT_THREADS"
  run "routed-$revision" python3 scripts/check_routed.py "$build/$revision" --rev "$revision"
  run "floorplan-routed-$revision" python3 scripts/check_floorplan.py "$build/$revision/final.def" --rev "$revision" --skip utilization --routed
  run "hold-buffers-$revision" python3 scripts/check_hold_buffers.py "$build/$revision/final.def" --rev "$revision"
  run "equiv-$revision" make equiv REV="$revision" BUILD="$build"
  run "scan-shift-routed-$revision" make scan-shift REV="$revision" BUILD="$build" SCAN_NETLIST="$build/$revision/final.v"
}

# Synthesize the final revision and set the outline first, since the base revision's
# floorplan takes the die from it
run outline make outline REV=final BUILD="$build" THREADS=8

# Run the three lanes side by side, each with its own status file
start=$SECONDS
checks_lane > "$build/ci/lane-checks.out" 2>&1 &
checks_pid=$!
layout_lane final > "$build/ci/lane-final.out" 2>&1 &
final_pid=$!
layout_lane base > "$build/ci/lane-base.out" 2>&1 &
base_pid=$!
wait $checks_pid $final_pid $base_pid
for lane in checks final base; do
  cat "$build/ci/lane-$lane.out"
done
echo "ci: lanes done in $((SECONDS - start)) s"

# Count each lane's steps from its output, since the lanes ran in subshells
for lane in checks final base; do
  passed=$((passed + $(grep -c ' passed in ' "$build/ci/lane-$lane.out")))
  failed=$((failed + $(grep -c ' FAILED in ' "$build/ci/lane-$lane.out")))
  failures+=($(sed -n 's/^ci: \(.*\) FAILED in .*/\1/p' "$build/ci/lane-$lane.out"))
done

# Checks across the revisions and on bad inputs
run scan-shift-broken make scan-shift-broken REV=final BUILD="$build" SCAN_NETLIST="$build/scan/final/5_place.v"
run compare-revisions python3 scripts/compare_revisions.py "$build/base/final.def" "$build/final/final.def"
run equiv-broken make equiv-broken REV=final BUILD="$build"

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ $failed -eq 0 ]
