#!/usr/bin/env bash
# Every check that continuous integration runs, one after the other; a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/test_logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-28s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Reference model
step model python3 -m pytest -q model

# Generated test cases still equal their generator's output
step cases python3 tests/cases/make_cases.py --check

# Unit benches
for script in tests/unit/run_*.sh; do
  unit=$(basename "$script" .sh)
  unit=${unit#run_}
  step "unit_$unit" env BUILD_DIR="$BUILD/unit/$unit" bash "$script"
done

# Revision 1.1: the patched copy, its model, outlier case and the unit benches that the patch changes
step eco_sources make eco-sources BUILD="$BUILD"
step eco_model python3 -m pytest -q "$BUILD/eco1/src/model"
step eco_cases python3 tests/cases/make_outlier_case.py --check
for unit in apb_regs gauge_unwrap; do
  step "eco_unit_$unit" env BUILD_DIR="$BUILD/eco1/unit/$unit" bash "$BUILD/eco1/src/tests/unit/run_$unit.sh"
done

# Revision 2.1: its copy on revision 1.1's, the model and the APB unit bench that its patch changes
step eco2_sources make eco2-sources BUILD="$BUILD"
step eco2_model python3 -m pytest -q "$BUILD/eco2/src/model"
step eco2_unit_apb_regs env BUILD_DIR="$BUILD/eco2/unit/apb_regs" bash "$BUILD/eco2/src/tests/unit/run_apb_regs.sh"

# Release 2.2: its sources, the lockstep of its clock gates against 2.1, which a late gate enable fails, and
# the counter wrap case of a mutant survivor with its planted fault
step lp_sources make lp-sources BUILD="$BUILD"
step lp_lockstep_fault make lp-lockstep-fault BUILD="$BUILD"
step lp_lockstep_invariant_fault make lp-lockstep-invariant-fault BUILD="$BUILD"
step lp_equivalence_units_fault make lp-equivalence-units-fault BUILD="$BUILD"
step lp_survivors make lp-survivors BUILD="$BUILD"
step lp_survivors_fault make lp-survivors-fault BUILD="$BUILD"

# Release 3.0: its sources, which must equal release 2.2's RTL, the comparison's planted change, and the clock
# figures at 7.142 ns with their planted faults
step fast_sources make fast-sources BUILD="$BUILD"
step fast_same_rtl make fast-same-rtl BUILD="$BUILD"
step fast_same_rtl_test make fast-same-rtl-test BUILD="$BUILD"
step fast_bench_figures make fast-bench-figures BUILD="$BUILD"
step fast_bench_figures_fault make fast-bench-figures-fault BUILD="$BUILD"

# Release 3.1: its sources, the repair runs of its bench on 3.1 and on release 3.0's RTL, where each must fail
# for its own reason, and the gate-level reset race of the capture unit and output stage on both
step fast31_sources make fast31-sources BUILD="$BUILD"
step fast31_repair_cases make fast31-repair-cases-check BUILD="$BUILD"
step fast31_repair_cases_test make fast31-repair-cases-check-test BUILD="$BUILD"
step fast31_repair_tests make fast31-repair-tests BUILD="$BUILD"
step fast31_repair_tests_old make fast31-repair-tests-old BUILD="$BUILD"
step fast31_reset_race make fast31-reset-race BUILD="$BUILD"
step fast31_reset_race_old make fast31-reset-race-old BUILD="$BUILD"

# Release 3.2: its sources, the port and repair runs of its bench on 3.2 and the port run on release 3.1's
# RTL, where it must fail for its own reasons, and the reset race with the port checks on 3.2 and on 3.1
step fast32_sources make fast32-sources BUILD="$BUILD"
step fast32_port_tests make fast32-port-tests BUILD="$BUILD"
step fast32_port_tests_old make fast32-port-tests-old BUILD="$BUILD"
step fast32_reset_race make fast32-reset-race BUILD="$BUILD"
step fast32_reset_race_old make fast32-reset-race-old BUILD="$BUILD"

# Sign-off: lock, design description and the top-level bench on the seven copies. Mutants and coverage run on
# release 3.2 only, the level to integrate, to keep CI near 20 minutes; the draws of 3.1 and earlier stand in
# their recorded sign-offs.
step signoff_bench signoff run signoff/rivulet_das.toml --only lock,design,bench --out "$BUILD/signoff_bench"
step signoff_eco_bench signoff run signoff/rivulet_das-eco1.toml --only lock,design,bench --out "$BUILD/signoff_eco_bench"
step signoff_eco2_bench signoff run signoff/rivulet_das-compact-eco2.toml --only lock,design,bench \
  --out "$BUILD/signoff_eco2_bench"
step signoff_lp_bench signoff run signoff/rivulet_das-compact-lp.toml --only lock,design,bench \
  --out "$BUILD/signoff_lp_bench"
step signoff_fast_bench signoff run signoff/rivulet_das-fast.toml --only lock,design,bench \
  --out "$BUILD/signoff_fast_bench"
step signoff_fast31_bench signoff run signoff/rivulet_das-fast31.toml --only lock,design,bench \
  --out "$BUILD/signoff_fast31_bench"
step signoff_fast32_bench signoff run signoff/rivulet_das-fast32.toml --only lock,design,bench \
  --out "$BUILD/signoff_fast32_bench"
step signoff_fast32_mutants signoff run signoff/rivulet_das-fast32.toml --only mutants \
  --out "$BUILD/signoff_fast32_mutants"
step signoff_fast32_coverage signoff run signoff/rivulet_das-fast32.toml --only coverage \
  --out "$BUILD/signoff_fast32_coverage"

# Layout through placement, floorplan and scan targets, equivalence of the placed netlist
step flow make ci-flow BUILD="$BUILD"
step early signoff run signoff/rivulet_das.toml --early "$BUILD/pnr/placed.def" --out "$BUILD/signoff_early"

# Compact derivative: its pin plan against the RTL, placement with the floorplan, pin plan and spare checks,
# the placed netlist's proof and the shift through its chains; each own check fails on its planted fault
step compact_pin_plan python3 scripts/pin_plan.py --check
step compact_flow make compact-ci-flow BUILD="$BUILD"
step compact_pins_test make compact-pins-test BUILD="$BUILD"
step compact_spares_test make compact-spares-test BUILD="$BUILD"
step compact_early signoff run signoff/rivulet_das-compact.toml --early "$BUILD/compact/pnr/placed.def" \
  --out "$BUILD/signoff_compact_early"

# Strict antenna check on planted plates
step antenna_strict make antenna-strict-test BUILD="$BUILD"

# Scan shift through the placed chains, and the four-state power-on reset of the RTL of each revision
step scan_sim make scan-sim BUILD="$BUILD"
step reset_sim make reset-sim BUILD="$BUILD"
step eco_reset_sim make eco1-reset-sim BUILD="$BUILD"
step eco2_reset_sim make eco2-reset-sim BUILD="$BUILD"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
