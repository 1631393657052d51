#!/bin/bash
# Testbench runs
# usage: tests/run_bench.sh [base|final] [plusargs for every run]
set -uo pipefail
cd "$(dirname "$0")/.."

rev="${1:-base}"
shift || true
extra=("$@")
design="designs/$rev.json"
build="${BUILD:-build/tb/$rev}"
period_ns=0.851

if [ ! -f "$design" ]; then
  echo "run_bench: no $design"
  exit 2
fi
command -v verilator >/dev/null || { echo "run_bench: verilator is not on PATH"; exit 2; }

# read files, defines and runs from the design description
mapfile -t rtl < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t tb < <(python3 -c 'import json,sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
mapfile -t defines < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])).get("defines") or {}; [print("-D%s=%s" % (k, v)) for k, v in d.items()]' "$design")
# RUNS, plusargs strings separated by ';', replaces the list
if [ -n "${RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$RUNS"
else
  mapfile -t runs < <(python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
fi

# build
mkdir -p "$build"
echo "run_bench: building the $rev revision in $build"
start=$(date +%s.%N)
# Compile the C++ at -O0, since -Os takes about half an hour on the bench's largest file
# and a minute at -O0, and every run still ends well inside its time budget.
if ! verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0" --top-module jiaxing_sch_tb -Mdir "$build/obj" -o sim "${defines[@]}" \
    models/*.v "${rtl[@]}" "${tb[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_bench: built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# run, each from a random start state
passed=0
failed=0
total=0
seed=1
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr ',=' '_-').log"
  read -r -a words <<< "$args"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/sim" "${words[@]}" "${extra[@]}" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    "+period_ns=$period_ns" > "$log" 2>&1
  rc=$?
  took=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $took" | bc)
  seed=$((seed + 1))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep -h '^FIGURE cycles_per_decision' "$log" | head -n 1 | sed 's/^FIGURE //')
  printf '%-28s %-4s %6.1f s  %s\n' "$name" "$result" "$took" "$figure"
done
printf 'run_bench: %d runs took %.1f s together\n' "${#runs[@]}" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
