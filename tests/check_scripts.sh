#!/usr/bin/env bash
# Layout check scripts against their cases

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
scripts=$root/scripts
logs=${1:-$root/build/checks/tests}
mkdir -p "$logs"
failed=0
count=0

# Run one case and compare its exit status and its failing checks with the expected ones.
# Status 0 is a pass, 1 a failed check and 2 an input that could not be read.
run_case() {
  local name=$1 status=$2 expected=$3
  shift 3
  count=$((count + 1))
  "$@" > "$logs/$name.log" 2>&1
  local got=$?
  local failing
  failing=$(sed -n 's/^FAIL \([a-z-]*\):.*/\1/p' "$logs/$name.log" | sort | tr '\n' ' ' | sed 's/ $//')
  local want
  want=$(echo "$expected" | tr ' ' '\n' | sed '/^$/d' | sort | tr '\n' ' ' | sed 's/ $//')
  if [[ $got == "$status" && $failing == "$want" ]]; then
    echo "check_scripts: $name: ok, status $got${failing:+, fails $failing}"
  else
    echo "check_scripts: $name: WRONG, status $got (expected $status), fails '${failing}' (expected '${want}')"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# The floorplan cases hold no spare cells, so the spare checks run on cases of their own
spare_checks=spare-clusters,spare-mix,spare-distance,spare-inputs,spare-outputs,spare-blocked,spare-fixed
floorplan() {
  python3 "$scripts/check_floorplan.py" "$cases/$1" --rev "$2" --macros 14 --chains 2 --routed --skip "$spare_checks" "${@:3}"
}
spares() {
  python3 "$scripts/check_floorplan.py" "$1" --rev base --macros 14 --chains 2 --routed --spare-clusters 3 "${@:2}"
}

# Hold buffers of a routed layout, from generated DEFs
python3 "$cases/many_hold_buffers.py" 3 "$logs/hold_buffers_few.def"
python3 "$cases/many_hold_buffers.py" 3000 "$logs/hold_buffers_many.def"
run_case hold_buffers_few 0 "" python3 "$scripts/check_hold_buffers.py" "$logs/hold_buffers_few.def" --rev base
run_case hold_buffers_many 1 "hold-buffers" python3 "$scripts/check_hold_buffers.py" "$logs/hold_buffers_many.def" --rev base
run_case hold_buffers_many_final 0 "" python3 "$scripts/check_hold_buffers.py" "$logs/hold_buffers_many.def" --rev final
python3 "$cases/many_hold_buffers.py" 3 "$logs/clock_buffers_many.def" 1426
run_case clock_buffers_many 1 "clock-buffers" python3 "$scripts/check_hold_buffers.py" "$logs/clock_buffers_many.def" --rev base
run_case clock_buffers_many_final 1 "clock-buffers" python3 "$scripts/check_hold_buffers.py" "$logs/clock_buffers_many.def" --rev final
run_case hold_buffers_empty 2 "read" python3 "$scripts/check_hold_buffers.py" "$cases/missing.def" --rev base

# Floorplan, placement and scan
run_case floorplan_good 0 "" floorplan floorplan_good.def base
run_case floorplan_good_as_final 1 "utilization" floorplan floorplan_good.def final
run_case floorplan_sparse 1 "utilization macro-count" floorplan floorplan_sparse.def base
run_case floorplan_macro_count 1 "macro-count" floorplan floorplan_good.def base --macros 32
run_case floorplan_aspect 1 "aspect" floorplan floorplan_aspect.def base --only aspect
run_case floorplan_keepout_blockage 1 "keepout-blockage keepout-routing-blockage" floorplan floorplan_keepout_blockage.def base
run_case floorplan_keepout_cell 1 "keepout-cells" floorplan floorplan_keepout_cell.def base
run_case floorplan_keepout_rows 1 "keepout-rows" floorplan floorplan_keepout_rows.def base
run_case floorplan_keepout_wire 1 "keepout-wires" floorplan floorplan_keepout_wire.def base
run_case floorplan_keepout_supply 1 "keepout-wires" floorplan floorplan_keepout_supply.def base
run_case floorplan_access_wire 1 "access-wires" floorplan floorplan_access_wire.def base
run_case floorplan_access_blockage 1 "access-blockage" floorplan floorplan_access_blockage.def base
run_case floorplan_pin_edge 1 "pin-edges" floorplan floorplan_pin_edge.def base
run_case floorplan_pin_order 1 "pin-order" floorplan floorplan_pin_order.def base
run_case floorplan_macro_mirrored 1 "macro-channel" floorplan floorplan_macro_mirrored.def base
run_case floorplan_macro_rotated 1 "macro-orientation macro-channel" floorplan floorplan_macro_rotated.def base
run_case floorplan_macro_grid 1 "macro-grid" floorplan floorplan_macro_grid.def base
run_case floorplan_macro_keepout 1 "macro-keepout keepout-cells" floorplan floorplan_macro_keepout.def base
run_case floorplan_layers 1 "layers-signal layers-supply" floorplan floorplan_layers.def base
run_case floorplan_scan_swapped 1 "scan-chains scan-balance scan-coverage" floorplan floorplan_scan_swapped.def base
run_case floorplan_scan_missing 1 "scan-coverage" floorplan floorplan_scan_missing.def base
run_case floorplan_scan_unbalanced 1 "scan-balance" floorplan floorplan_scan_unbalanced.def base
run_case floorplan_scan_enable 1 "scan-enable" floorplan floorplan_scan_enable.def base
run_case floorplan_truncated 2 "read" floorplan floorplan_truncated.def base
run_case floorplan_missing 2 "read" floorplan no_such_file.def base

# Spare clusters, added to the good floorplan with one fault each
for fault in none no-cluster no-nand2 swapped-or2 far-cell floating-input cross-tie output-on-net in-halo \
    in-access placed; do
  python3 "$cases/add_spares.py" "$cases/floorplan_good.def" "$logs/spares_$fault.def" "$fault"
done
run_case spares_good 0 "" spares "$logs/spares_none.def"
run_case spares_absent 1 "${spare_checks//,/ }" spares "$cases/floorplan_good.def" --only "$spare_checks"
run_case spares_count 1 "spare-clusters" spares "$logs/spares_none.def" --spare-clusters 4
run_case spares_count_unset 1 "spare-clusters" spares "$logs/spares_none.def" --spare-clusters 0
run_case spares_no_cluster 1 "spare-clusters" spares "$logs/spares_no-cluster.def"
run_case spares_no_nand2 1 "spare-mix" spares "$logs/spares_no-nand2.def"
run_case spares_swapped_or2 1 "spare-mix" spares "$logs/spares_swapped-or2.def"
run_case spares_far_cell 1 "spare-distance" spares "$logs/spares_far-cell.def"
run_case spares_floating_input 1 "spare-inputs" spares "$logs/spares_floating-input.def"
run_case spares_cross_tie 1 "spare-inputs spare-outputs" spares "$logs/spares_cross-tie.def"
run_case spares_output_on_net 1 "spare-outputs" spares "$logs/spares_output-on-net.def"
run_case spares_in_halo 1 "spare-blocked" spares "$logs/spares_in-halo.def"
run_case spares_in_access 1 "keepout-cells spare-blocked" spares "$logs/spares_in-access.def"
run_case spares_placed 1 "spare-fixed" spares "$logs/spares_placed.def"

# SLVT share
run_case vt_good_netlist 0 "" python3 "$scripts/check_vt_mix.py" "$cases/vt_good.v"
run_case vt_good_def 0 "" python3 "$scripts/check_vt_mix.py" "$cases/floorplan_good.def"
run_case vt_slvt_high_netlist 1 "slvt-share" python3 "$scripts/check_vt_mix.py" "$cases/vt_slvt_high.v"
run_case vt_slvt_high_def 1 "slvt-share" python3 "$scripts/check_vt_mix.py" "$cases/vt_slvt_high.def"
run_case vt_behavioural 2 "read" python3 "$scripts/check_vt_mix.py" "$cases/vt_behavioural.v"

# Base against final
run_case compare_same 0 "" python3 "$scripts/compare_revisions.py" "$cases/floorplan_good.def" "$cases/compare_final_same.def"
run_case compare_moved 1 "die-area pins blockages macros" \
  python3 "$scripts/compare_revisions.py" "$cases/floorplan_good.def" "$cases/compare_final_moved.def"
sed 's/^DIEAREA ( 0 0 ) ( 48000 60000 ) ;$/DIEAREA ( 0 0 ) ( 48000 60270 ) ;/' "$cases/floorplan_good.def" > "$logs/compare_die_only.def"
run_case compare_die_only 1 "die-area" \
  python3 "$scripts/compare_revisions.py" "$cases/floorplan_good.def" "$logs/compare_die_only.def" --names 1.0 1.1
run_case compare_truncated 2 "read" \
  python3 "$scripts/compare_revisions.py" "$cases/floorplan_good.def" "$cases/floorplan_truncated.def"

# Clock tree, timed by openroad
clock_tree() {
  env CHECK_DEF="$cases/$1" SDC_FILE="$cases/clock_tree.sdc" BUILD_DIR="$logs/clock_tree" "${@:2}" \
    openroad -no_splash -threads 4 -exit "$scripts/check_clock_tree.tcl"
}
run_case clock_tree_good 0 "" clock_tree clock_tree_good.def
run_case clock_tree_skewed 1 "port-skew" clock_tree clock_tree_skewed.def
run_case clock_tree_untreed 1 "tree" clock_tree clock_tree_untreed.def
run_case clock_tree_skew_limit 1 "skew" clock_tree clock_tree_good.def SKEW_LIMIT_PS=0.05
run_case clock_tree_skewed_relaxed 0 "" clock_tree clock_tree_skewed.def PORT_SKEW_PS=90
run_case clock_tree_missing 2 "read" clock_tree no_such_file.def

# Routing violations and slack of a routed layout, with and without pending rows
routed() {
  python3 "$scripts/check_routed.py" "$cases/$1" --rev "$2" --pending "$cases/${3:-no_pending.txt}"
}
run_case routed_good 0 "" routed routed_good base
run_case routed_violations 1 "routing slack" routed routed_violations base
run_case routed_violations_pending 0 "" routed routed_violations base routed_pending.txt
run_case routed_missing_figure 2 "read" routed routed_missing base
run_case routed_other_revision 2 "read" routed routed_good final

echo "check_scripts: $((count - failed)) of $count cases as expected, logs in $logs"
[[ $failed == 0 ]]
