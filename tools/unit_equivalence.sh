#!/usr/bin/env bash
# One unit of the 2.2 RTL against its 2.1 module with eqcheck: the 2.1 module as gatesyn's reference, the 2.2
# module synthesized by gatesyn, its clock gates read as enables. Prints one line: unit, verdict, seconds.
# Arguments: unit, clocks, resets, boxes (comma lists, - for none), 2.1 file list, 2.2 file list, work folder,
# wall seconds.
set -u
unit=$1 clocks=$2 resets=$3 boxes=$4 golden_list=$5 candidate_list=$6 work=$7 wall=$8

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libs=(--lib "$cell_lib")
quoted="'$cell_lib'"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  libs+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
  quoted+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done
box_flags=()
[ "$boxes" = - ] || for box in ${boxes//,/ }; do box_flags+=(--blackbox "$box"); done

rm -rf "$work" && mkdir -p "$work/in"
# A unit frame beside the lp files joins both lists, for a unit whose ports 2.2 changes
frame=lp/equivalence/$unit.sv
sources() {
  grep -v '^\s*#' "$1" | grep -v '^-' | sed "s|^build/|$(pwd)/build/|"
  [ -f "$frame" ] && realpath "$frame"
}
report() { printf '%-16s %-16s %6s\n' "$unit" "$1" "$2"; echo "$unit,$1,$2" > "$work/verdict.csv"; }

# 2.1 reference, 2.2 netlist
if ! gatesyn ref --top "$unit" "${libs[@]}" "${box_flags[@]}" --ignore-assertions -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" $(sources "$golden_list") > "$work/ref.log" 2>&1; then
  report refused-golden 0; exit 1
fi
if ! gatesyn --top "$unit" "${libs[@]}" "${box_flags[@]}" --threads 4 --same-polarity --registers keep \
    --ignore-assertions --stages "$work/in/stages" -o "$work/in/net.v" $(sources "$candidate_list") \
    > "$work/synth.log" 2>&1; then
  report refused-candidate 0; exit 1
fi

list() { printf '%s' "$1" | sed 's/,/, /g'; }
held() { printf '%s' "$1" | sed 's/\([^,]*\)/\1: 0/g; s/,/, /g'; }
{
  printf "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']\n"
  printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\n" "$unit" "$unit"
  printf "liberty_files: [%s]\n" "$quoted"
  printf "clock: [%s]\n" "$(list "$clocks")"
  [[ $clocks == *,* ]] && printf "control_rule: off\n"
  printf "constants: {test_mode: 0}\n"
  printf "reset: {%s}\n" "$(held "$resets")"
  printf "hints: ['in/stages']\n"
  printf "budget_wall_s: %s\n" "$wall"
  cat tools/eqcheck_units.yaml
} > "$work/job.yaml"

# The wall budget is the checker's own; the timeout behind it only catches a run that overstays it
start=$(date +%s)
(cd "$(realpath "$work")" && timeout $((wall + 60)) eqcheck --config job.yaml > run.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))
case $code in
  0) verdict=proven ;;
  1) verdict=not-equivalent ;;
  2) verdict=no-answer ;;
  124) verdict=timed-out ;;
  3) verdict=refused-candidate ;;
  4) verdict=refused-job ;;
  *) verdict=tool-error ;;
esac
report "$verdict" "$seconds"
[ "$code" -eq 0 ]
