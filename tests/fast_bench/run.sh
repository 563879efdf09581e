#!/usr/bin/env bash
# Clock figures of the speed grade on a copy of the 3.0 sources; run by make fast-bench-figures and
# make fast-bench-figures-fault. Arguments: the copy, the output folder, and "pass" or the planted fault
# (monitor_window, long_drain) that its part must fail on.
set -u
cd "$(dirname "$0")/../.."

: "${SIMULATE:?the simulator command, set by make fast-bench-figures}"
: "${SIM_MODELS:?the SRAM models, set by make fast-bench-figures}"
: "${PERIOD:?the clk_core period of the grade, set by make fast-bench-figures}"
design=$1
work=$2
expect=${3:-pass}

# Part and failure line that each planted fault must give
case $expect in
  pass) parts="monitor stop" ;;
  monitor_window)
    parts=monitor
    reason='FAIL clk_adc gap of [0-9.]* ns at phase [0-9.]*: the monitor reset the ADC domain .* beyond 12 cycles' ;;
  long_drain)
    parts=stop
    reason='FAIL the ring overran in a stop of [0-9]* ns' ;;
  *) echo "figures: unknown expectation $expect"; exit 1 ;;
esac

[ -f "$design/files.f" ] || { echo "figures: no copy in $design"; exit 1; }
mkdir -p "$work"
{
  echo -DFUNCTIONAL
  cat "$design/files.f"
  echo "$design/tb/cells/sg13g2_cells.sv"
  printf '%s\n' $SIM_MODELS
  echo tests/fast_bench/figures_tb.sv
} > "$work/bench.f"

status=0
for part in $parts; do
  log=$work/$part.log
  # shellcheck disable=SC2086
  $SIMULATE -f "$work/bench.f" --top fast_figures_tb +part="$part" +seed="${SEED:-1}" +period_ns="$PERIOD" \
    > "$log" 2>&1
  code=$?
  result=FAIL
  [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "FIGURES PASS" ] && result=PASS
  printf '%-8s %s\n' "$part" "$result"
  grep '^FIGURE \|gaps of\|^overrun\|packets;' "$log" | sed 's/^/  /'

  if [ "$expect" = pass ]; then
    if [ "$result" != PASS ]; then
      grep ' FAIL ' "$log" | head -n 10 | sed 's/^/  /'
      tail -n 5 "$log" | sed 's/^/  /'
      status=1
    fi
  elif [ "$result" = PASS ]; then
    echo "figures: FAIL, the $expect fault passes the $part part"
    status=1
  elif [ "$(tail -n 1 "$log")" = "FIGURES FAIL" ] && ! grep -q 'FAIL watchdog' "$log" && grep -q "$reason" "$log"; then
    echo "figures: the $expect fault fails the $part part ($(grep -c "$reason" "$log") such failures), first:"
    grep -m 1 "$reason" "$log" | sed 's/^/  /'
  else
    echo "figures: FAIL, the $expect fault fails the $part part for another reason"
    grep ' FAIL ' "$log" | head -n 10 | sed 's/^/  /'
    tail -n 5 "$log" | sed 's/^/  /'
    status=1
  fi
done
[ "$expect" = pass ] && [ "$status" -eq 0 ] && echo "figures: both parts pass"
exit $status
