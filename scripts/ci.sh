#!/bin/bash
# Checks run at every landing
#
# Each step runs to the end even when an earlier one failed, so that one
# run shows every failure. The last line counts the steps.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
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
  run "$name" signoff run signoff/jiaxing_sch.toml -D rev="$revision" -j 8 \
    --out "$build/signoff/ci-$name" "$@"
}

# Function: lock, design, testbench and coverage of both revisions
for revision in base final; do
  signoff_step "function-$revision" "$revision" --only lock,design,bench,coverage
done

# Mutants of both revisions
for revision in base final; do
  signoff_step "mutants-$revision" "$revision" --only mutants
done

# The project's own checks on their bad inputs
run check-scripts bash tests/check_scripts.sh "$build/ci/check_scripts"
run reset-x-broken make reset-x-broken REV=final BUILD="$build"

# Four-state reset run of both revisions
for revision in base final; do
  run "reset-x-$revision" make reset-x REV="$revision" BUILD="$build"
done

# Layout through placement, the floorplan targets and the early sign-off
for revision in final base; do
  run "place-$revision" make place REV="$revision" BUILD="$build"
  run "floorplan-def-$revision" make "$build/$revision/1_floorplan.def" REV="$revision" BUILD="$build"
  run "utilization-$revision" python3 scripts/check_floorplan.py "$build/$revision/1_floorplan.def" --rev "$revision" --only aspect,utilization
  run "floorplan-$revision" python3 scripts/check_floorplan.py "$build/$revision/5_place.def" --rev "$revision" --skip utilization
  run "vt-mix-$revision" python3 scripts/check_vt_mix.py "$build/$revision/5_place.def"
  signoff_step "early-$revision" "$revision" --early "$build/$revision/5_place.def"
  run "scan-shift-$revision" make scan-shift REV="$revision" BUILD="$build" SCAN_NETLIST="$build/scan/$revision/5_place.v"
done
run scan-shift-broken make scan-shift-broken REV=final BUILD="$build" SCAN_NETLIST="$build/scan/final/5_place.v"
run compare-revisions python3 scripts/compare_revisions.py "$build/base/5_place.def" "$build/final/5_place.def"

# Clock tree with its check, routing and the final views, then the routed netlist against the RTL and its scan chains
for revision in final base; do
  run "cts-$revision" make cts REV="$revision" BUILD="$build"
  run "finish-$revision" make finish REV="$revision" BUILD="$build"
  run "routed-$revision" python3 scripts/check_routed.py "$build/$revision" --rev "$revision"
  run "equiv-$revision" make equiv REV="$revision" BUILD="$build"
  run "scan-shift-routed-$revision" make scan-shift REV="$revision" BUILD="$build" SCAN_NETLIST="$build/$revision/final.v"
done
run equiv-broken make equiv-broken REV=final BUILD="$build"

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
