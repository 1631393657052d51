#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST STITCH_RECORD FOLDER [THREADS]}
record=${2:?usage: scan_shift.sh NETLIST STITCH_RECORD FOLDER [THREADS]}
folder=${3:?usage: scan_shift.sh NETLIST STITCH_RECORD FOLDER [THREADS]}
threads=${4:-4}
start=$SECONDS
mkdir -p "$folder"
rm -f "$folder/chains.hex" "$folder/sim.log"

for file in "$netlist" "$record"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL: $file is missing or empty"
    exit 1
  fi
done
echo "scan_shift: netlist $netlist"

# Convert the cell models
tests/cells/liberty_models.sh "$folder/cells.v" || exit 1

# Read the expected length and polarity of each chain
python3 tests/scan_chains.py "$netlist" "$record" "$folder/chains.hex" > "$folder/chains.log" 2>&1
trace=$?
grep -v ': chain [0-9]*: [0-9]* flops' "$folder/chains.log"
if [ ! -s "$folder/chains.hex" ]; then
  echo "scan_shift: FAIL: no chain lengths, see $folder/chains.log"
  exit 1
fi

# Shift through every chain
echo "scan_shift: simulating with poppy, $threads threads"
poppy sim --top scan_shift_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  tests/scan_shift_tb.v "$netlist" "$folder/cells.v" tests/cells/asap7_physical.v \
  models/ICGx1_ASAP7_75t_L.v models/fakeregfile_32x46.v \
  +chains="$folder/chains.hex" > "$folder/sim.log" 2>&1
simulation=$?
grep '^scan_shift:' "$folder/sim.log"

if [ $simulation -ne 0 ] || ! grep -q '^scan_shift: PASS' "$folder/sim.log"; then
  grep -q '^scan_shift: FAIL' "$folder/sim.log" || tail -20 "$folder/sim.log"
  echo "scan_shift: FAIL: simulation exited $simulation after $((SECONDS - start)) s, see $folder/sim.log"
  exit 1
fi
if [ $trace -ne 0 ]; then
  echo "scan_shift: FAIL: the chains shift, but the netlist's links differ from $record"
  exit 1
fi
echo "scan_shift: PASS in $((SECONDS - start)) s"
