#!/usr/bin/env bash
# Unknown outputs after reset
set -uo pipefail

rev=${1:?usage: reset_x.sh REV FILE_LIST FOLDER [THREADS]}
files=${2:?usage: reset_x.sh REV FILE_LIST FOLDER [THREADS]}
folder=${3:?usage: reset_x.sh REV FILE_LIST FOLDER [THREADS]}
threads=${4:-4}
start=$SECONDS
mkdir -p "$folder"
rm -f "$folder/sim.log"

if [ ! -s "$files" ]; then
  echo "reset_x: FAIL: $files is missing or empty"
  exit 1
fi
case $rev in
  base) defines=() ;;
  final) defines=(-D JIAXING_FINAL) ;;
  *) echo "reset_x: FAIL: unknown revision $rev"; exit 1 ;;
esac
sources=$(sed -e 's/#.*//' "$files")
echo "reset_x: $rev revision from $files"

# Simulate from X
poppy sim --top reset_x_tb --seed 1 --threads "$threads" --build-threads "$threads" "${defines[@]}" \
  tests/reset_x_tb.v models/ICGx1_ASAP7_75t_L.v models/fakeregfile_32x46.v $sources \
  > "$folder/sim.log" 2>&1
simulation=$?
grep '^reset_x:' "$folder/sim.log"

if [ $simulation -ne 0 ] || ! grep -q '^reset_x: PASS' "$folder/sim.log"; then
  grep -q '^reset_x: FAIL' "$folder/sim.log" || tail -20 "$folder/sim.log"
  echo "reset_x: FAIL: simulation exited $simulation after $((SECONDS - start)) s, see $folder/sim.log"
  exit 1
fi
echo "reset_x: PASS in $((SECONDS - start)) s"
