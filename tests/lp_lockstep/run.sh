#!/usr/bin/env bash
# Lockstep of the 2.1 and 2.2 RTL on every bench run of lp/design.json; run by make lp-lockstep,
# make lp-lockstep-fault, make lp-lockstep-invariant-fault and make lp-bench. Arguments: the 2.2 copy, the
# output folder, and "mismatch" where a planted fault must make the lockstep fail, "invariant:NAME" where it
# must break that invariant, or "bench" for the bench alone on the copy.
set -u
cd "$(dirname "$0")/../.."

: "${SIMULATE:?the simulator command, set by make lp-lockstep}"
: "${SIM_MODELS:?the SRAM models, set by make lp-lockstep}"
: "${REFERENCE:?the 2.1 copy, set by make lp-lockstep}"
design=$1
work=$2
expect=${3:-pass}

[ -f "$design/files.f" ] && [ -f "$REFERENCE/files.f" ] || { echo "lockstep: no copy in $design or $REFERENCE"; exit 1; }
mkdir -p "$work"
if [ "$expect" != bench ]; then
  python3 tests/lp_lockstep/lockstep.py --reference "$REFERENCE/files.f" --design "$design/files.f" \
    --models "$design/tb/cells/sg13g2_cells.sv" $SIM_MODELS --out "$work" || exit 1
else
  : > "$work/reference.f"
fi
{
  echo -DFUNCTIONAL
  cat "$design/files.f"
  cat "$work/reference.f"
  echo "$design/tb/cells/sg13g2_cells.sv"
  printf '%s\n' $SIM_MODELS
  echo "$design/tb/rivulet_das_tb.sv"
  [ "$expect" = bench ] || echo "$work/lp_lockstep.sv"
  [ "$expect" = bench ] || echo tests/lp_lockstep/invariants.sv
} > "$work/bench.f"

period=$(python3 -c 'import json; print(json.load(open("lp/design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("lp/design.json"))["bench"]["plusargs"]))')

status=0
caught=0
printf '%-24s  %-6s  %-6s  %s\n' run bench lockstep result
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$name.log
  # shellcheck disable=SC2086
  $SIMULATE -f "$work/bench.f" --top rivulet_das_tb $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  bench=FAIL
  [ "$(grep -v '^LOCKSTEP\|LOCKSTEP mismatch\|LOCKSTEP FAIL\|Scope: rivulet_das_tb\.u_lp_' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q 'BENCH FAIL' "$log" && bench=PASS
  lockstep=FAIL
  grep -qx 'LOCKSTEP PASS' "$log" && [ "$code" -eq 0 ] && lockstep=PASS
  if [ "$expect" = bench ]; then
    lockstep=-
    [ "$code" -eq 0 ] || bench=FAIL
  fi
  summary=$(grep -m 1 '^LOCKSTEP [0-9]' "$log")
  first=$(grep -m 1 'LOCKSTEP mismatch' "$log" | sed 's/.*LOCKSTEP mismatch //')
  printf '%-24s  %-6s  %-6s  %s\n' "$name" "$bench" "$lockstep" "${summary#LOCKSTEP }${first:+; first: $first}"
  case $expect in
    mismatch) [ "$lockstep" = FAIL ] && caught=1 ;;
    invariant:*) grep -q "LOCKSTEP mismatch invariant ${expect#invariant:} " "$log" && caught=1 ;;
  esac
  if { [ "$expect" = pass ] || [ "$expect" = bench ]; } && { [ "$bench" = FAIL ] || [ "$lockstep" = FAIL ]; }; then
    status=1
  fi
done

if [ "$expect" != pass ] && [ "$expect" != bench ]; then
  if [ "$caught" -eq 1 ]; then
    if [ "$expect" = mismatch ]; then
      echo "lockstep: the planted fault is caught"
    else
      echo "lockstep: the planted fault is caught by invariant ${expect#invariant:}"
    fi
  else
    echo "lockstep: FAIL, the planted fault passes every run"
    status=1
  fi
elif [ "$status" -ne 0 ]; then
  echo "$expect: FAIL"
else
  echo "$( [ "$expect" = bench ] && echo bench || echo lockstep ): every run passes"
fi
exit $status
