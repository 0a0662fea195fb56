#!/usr/bin/env bash
set -euo pipefail

# ECO DETAILED ROUTE, A TRY A PROCESS
# Usage: eco_route.sh ROUTE_SCRIPT, with the stage's IN, OUT and REPORT_DIR.
# A try that stops on a pin without an access point is followed by a clearing
# process that reads the try's input afresh, takes the wires off the nets at
# that pin and writes the next try's input. Four tries at most.
route_script=$1
scripts=$(dirname "$route_script")
threads=${ROUTE_THREADS:?}
tries=4
mkdir -p "$REPORT_DIR"
cleared_pins=$REPORT_DIR/eco_cleared_pins.txt
rm -f "$cleared_pins" "$REPORT_DIR"/eco_try*.log "$REPORT_DIR"/eco_clear*.odb

input=$IN
for try in $(seq 1 $tries); do
  log=$REPORT_DIR/eco_try$try.log
  echo "ECO route try $try on $input"
  if env IN="$input" openroad -no_init -exit -threads "$threads" "$route_script" > "$log" 2>&1; then
    grep -E '^ECO |DRT-0199|peak' "$log" || true
    echo "ECO route try $try finished"
    exit 0
  fi
  grep -E '^ECO |DRT-1231|ERROR' "$log" || true
  echo "ECO route try $try stopped, see $log"
  if [ "$try" -eq "$tries" ]; then
    break
  fi
  next=$REPORT_DIR/eco_clear$try.odb
  env IN="$input" OUT="$next" TRY_LOG="$log" CLEARED_PINS="$cleared_pins" \
    openroad -no_init -exit -threads "$threads" "$scripts/eco_clear.tcl"
  input=$next
done
echo "ECO route stopped in every one of $tries tries" >&2
exit 1
