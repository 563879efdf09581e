#!/usr/bin/env bash
# Planted faults of a revision, each on its own copy of the patched sources; run by make eco1-faults and
# make eco2-faults, which set REVISION
set -u
cd "$(dirname "$0")/../.."

REVISION=${REVISION:-eco1}
: "${SIMULATE:?the simulator command, set by make $REVISION-faults}"
: "${SIM_MODELS:?the SRAM models, set by make $REVISION-faults}"
BUILD=${BUILD:-build}

# Revision 1.1 changes the outlier logic, revision 2.1 the APB register block only
case $REVISION in
  eco1)
    faults=tests/eco_faults
    sources=eco-sources
    design=eco/design.json
    top_runs="config_change apb_map"
    all_units="apb_regs gauge_unwrap"
    ;;
  eco2)
    faults=tests/eco2_faults
    sources=eco2-sources
    design=eco2/design.json
    top_runs="apb_map stop"
    all_units="apb_regs"
    ;;
  *)
    echo "REVISION=$REVISION names no revision with planted faults"
    exit 1
    ;;
esac
source=$BUILD/$REVISION/src
work=$BUILD/$REVISION/faults
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

[ -f "$source/files.f" ] || { echo "no patched copy in $source: run make $sources"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Known misses: a fault number and its reason on each line
declare -A known_miss
while read -r number reason; do
  case $number in ''|'#'*) continue ;; esac
  known_miss[$((10#$number))]=$reason
done < "$faults/known_misses.txt"

# First message of a failed run: the bench's own FAIL line, else the first error, else the last line
first_message() {
  local line
  line=$(grep -m 1 -E '^\[[0-9]+ ns\] FAIL ' "$1")
  [ -n "$line" ] || line=$(grep -m 1 -i -E 'error|assert' "$1")
  [ -n "$line" ] || line=$(tail -n 1 "$1")
  [ -n "$line" ] || line="no output"
  echo "$line" | sed -E 's/^\[[0-9]+( ns)?\] //; s/^%Error: [^ ]+: //; s/^Assertion failed in [^ ]+: //; s/^FAIL //; s/ at [0-9]+$//'
}

# Top-level run NAME of a copy, from the repository root so that the bench finds tests/cases
top_run() {
  local dir=$1 name=$2 status
  $SIMULATE -f "$dir/bench.f" --top rivulet_das_tb +test="$name" +period_ns="$period" > "$dir/$name.log" 2>&1
  status=$?
  [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$dir/$name.log" && ! grep -q 'BENCH FAIL' "$dir/$name.log"
}

# Unit bench NAME of a copy, by its own script
unit_run() {
  local dir=$1 name=$2 status
  env BUILD_DIR="$dir/unit" SEED=1 sh "$dir/tests/unit/run_$name.sh" > "$dir/unit_$name.log" 2>&1
  status=$?
  [ "$status" -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$dir/unit_$name.log"
}

# Unit benches of the modules that a fault changes; fault 0 runs them all
units_of() {
  [ -z "$1" ] && { echo "$all_units"; return; }
  grep -E '^\+\+\+ ' "$1" | while read -r _ path _; do
    case $path in
      */apb_regs.sv) echo apb_regs ;;
      */gauge_diff.sv|*/unwrapper.sv) echo gauge_unwrap ;;
    esac
  done | sort -u | tr '\n' ' '
}

status=0
start=$SECONDS
summary=$work/summary.txt
: > "$summary"
printf '%-5s  %-27s  %-38s  %s\n' fault name failed "first message" | tee -a "$summary"

# Faults by number from the command line, else all; fault 0 always runs
patches=("")
for patch in "$faults"/[0-9][0-9]_*.patch; do
  number=$(basename "$patch")
  number=$((10#${number%%_*}))
  if [ $# -eq 0 ] || [[ " $* " == *" $number "* ]]; then
    patches+=("$patch")
  fi
done

for patch in "${patches[@]}"; do
  if [ -z "$patch" ]; then
    number=0
    name=none
  else
    name=$(basename "$patch" .patch)
    number=$((10#${name%%_*}))
    name=${name#*_}
  fi
  dir=$work/$(printf '%02d' "$number")_$name

  # Copy of the patched sources with the fault applied
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source/rtl" "$source/tb" "$source/model" "$source/tests" "$dir/"
  if [ -n "$patch" ] && ! patch -p1 -s -d "$dir" --no-backup-if-mismatch < "$patch"; then
    echo "fault $number: $patch does not apply"
    status=1
    continue
  fi
  {
    echo -DFUNCTIONAL
    while read -r file; do echo "$dir/${file#"$source/"}"; done < "$source/files.f"
    echo "$dir/tb/cells/sg13g2_cells.sv"
    printf '%s\n' $SIM_MODELS
    echo "$dir/tb/rivulet_das_tb.sv"
  } > "$dir/bench.f"

  # Runs, top level first
  failed=()
  message=
  for run in $top_runs; do
    if ! top_run "$dir" "$run"; then
      failed+=("$run")
      [ -n "$message" ] || message="$run: $(first_message "$dir/$run.log")"
    fi
  done
  for unit in $(units_of "$patch"); do
    if ! unit_run "$dir" "$unit"; then
      failed+=("unit $unit")
      [ -n "$message" ] || message="unit $unit: $(first_message "$dir/unit_$unit.log")"
    fi
  done

  # Verdict
  list=$(IFS=,; echo "${failed[*]:-none}")
  list=${list//,/, }
  if [ "$number" -eq 0 ]; then
    if [ ${#failed[@]} -ne 0 ]; then
      printf '%-5s  %-27s  %-38s  %s\n' 0 none "$list" "$message" | tee -a "$summary"
      echo "$REVISION-faults: FAIL, the patched copy without a fault must pass every run"
      exit 1
    else
      message="every run passes"
    fi
  elif [ ${#failed[@]} -eq 0 ]; then
    if [ -n "${known_miss[$number]:-}" ]; then
      message="not caught (known miss: ${known_miss[$number]})"
    else
      message="not caught"
      status=1
    fi
  elif [ -n "${known_miss[$number]:-}" ]; then
    message="$message (listed as a known miss, but caught)"
    status=1
  fi
  printf '%-5s  %-27s  %-38s  %s\n' "$number" "$name" "$list" "$message" | tee -a "$summary"
done

echo "$((SECONDS - start)) s; logs in $work"
if [ "$status" -ne 0 ]; then
  echo "$REVISION-faults: FAIL"
fi
exit $status
