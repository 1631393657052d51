#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 7 ]; then
  echo "usage: equiv.sh REV FILE_LIST NETLIST FOLDER JOB THREADS BUDGET_S [GROUPS]" >&2
  exit 5
fi
revision=$1
file_list=$2
netlist=$3
job=$5
threads=$6
budget=$7
groups=${8:-}
scan_outputs=(scan_out)

# eqcheck refuses paths through links, so work in the real folder
mkdir -p "$4/in"
folder=$(realpath "$4")
for file in "$file_list" "$netlist" "$folder/in/stages/hints.lec"; do
  if [ ! -s "$file" ]; then
    echo "equiv: FAIL: $file is missing or empty"
    exit 5
  fi
done

# Read the same libraries as synthesis, the SRAM last
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  libraries+=(
    "$platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  )
done
libraries+=("$platform/fakeregfile_32x46.lib")

# Write the reference from the RTL, without the scan outputs that the layout drives
echo "equiv: $revision: reference from $file_list"
options=(--top jiaxing_sch --threads "$threads")
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for port in "${scan_outputs[@]}"; do
  options+=(--remove-port "$port")
done
if [ "$revision" = final ]; then
  options+=(-D JIAXING_FINAL=1)
fi
if [ -n "$groups" ]; then
  options+=(-G "G=$groups")
fi
mapfile -t sources < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$file_list")
gatesyn ref "${options[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${sources[@]}" \
  > "$folder/in/ref.log" 2>&1 || { tail -20 "$folder/in/ref.log"; echo "equiv: FAIL: no reference"; exit 4; }
echo "equiv: findings of the reference: $(cut -d' ' -f1 "$folder/in/ref.findings" | sort | uniq -c | xargs)"

# Copy the netlist with the scan outputs turned into inner wires
echo "equiv: $revision: netlist $netlist"
if ! python3 - "$netlist" "$folder/in/$job.v" "${scan_outputs[@]}" <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit("equiv: FAIL: the netlist has no port " + port)
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: FAIL: no output declaration of " + port)
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
open(target, "w").write(text)
print("equiv: took %s off the netlist's ports" % ", ".join(ports))
EOF
then
  exit 5
fi

# Write the job: scan held off, the one clock, macros compared at their pins
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/$job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$job.v', 'in/ref.v.boxes']
verilog_design1_top: 'jiaxing_sch'
verilog_design2_top: 'jiaxing_sch'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
budget_rss_gb: 8
report_json: '$job/report.json'
log_file: '$job/eqcheck.log'
EOF

# Prove, in the real folder
echo "equiv: $revision: eqcheck --config $folder/$job.yaml, $threads threads, at most $budget s"
rm -rf "${folder:?}/$job"
mkdir -p "$folder/$job"
status=0
start=$SECONDS
(cd "$folder" && eqcheck --config "$job.yaml" > "$job/run.log" 2>&1) || status=$?
grep -v 'the search is at work' "$folder/$job/run.log" | sed -n 's/.*\[eqcheck\] //p' | grep -E '^(Verdict|Found difference|diagnosis)' || true

# Read the verdict and the peak memory from the report
read -r verdict memory < <(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["verdict"], report["resources"]["peak_rss_mb"])' "$folder/$job/report.json" 2>/dev/null) || true
echo "equiv: $revision: $job took $((SECONDS - start)) s, at most ${memory:-unknown} MB, verdict ${verdict:-missing}"

# Pass on exit 0 alone, with the report in agreement
if [ $status -eq 0 ]; then
  if [ "${verdict:-}" = EQUIVALENT ]; then
    echo "equiv: PASS: $netlist equals the RTL of $revision"
    exit 0
  fi
  echo "equiv: FAIL: exit 0, but the report's verdict is ${verdict:-missing}"
  exit 5
fi
case $status in
  1) echo "equiv: FAIL: not equivalent (exit 1), see $folder/$job/eqcheck.log" ;;
  2) echo "equiv: FAIL: no answer (exit 2), see $folder/$job/eqcheck.log" ;;
  *) echo "equiv: FAIL: exit $status, see $folder/$job/run.log"; tail -20 "$folder/$job/run.log" ;;
esac
exit $status
