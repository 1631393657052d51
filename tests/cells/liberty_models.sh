#!/usr/bin/env bash
# Cell models from the ASAP7 Liberty
set -euo pipefail

output=${1:?usage: liberty_models.sh OUTPUT.v}
libraries=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

# List the libraries of both thresholds
commands=""
for vt in LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib; do
    path=$libraries/asap7sc7p5t_$file
    if [ ! -f "$path" ]; then
      echo "liberty_models: FAIL: $path is missing"
      exit 1
    fi
    commands+="read_liberty -ignore_miss_func $path; "
  done
done

# Convert the cells that have a function.
# The clock gate has none in the Liberty, so its model comes from models/.
mkdir -p "$(dirname "$output")"
TMPDIR=/tmp yosys -q -p "$commands write_verilog -noattr $output.new"
mv "$output.new" "$output"
echo "liberty_models: $(grep -c '^module' "$output") cells in $output"
