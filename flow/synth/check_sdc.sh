#!/usr/bin/env bash
set -euo pipefail

# Each mode is read in its own session. Any warning after the libraries, such
# as a name that matches nothing or an unconstrained endpoint, fails the check.
status=0
for mode in func shift; do
  log=$REPORT_DIR/sdc_$mode.log
  mkdir -p "$REPORT_DIR"
  SDC=constraints/lombok_trs.$mode.sdc sta -no_init -exit flow/synth/check_sdc.tcl > "$log" 2>&1 || status=1
  findings=$(sed -n '/^CHECK reading/,$p' "$log" | grep -E -i '^(warning|error)|unconstrained|not found' || true)
  if [ -n "$findings" ] || ! grep -q '^CHECK read$' "$log"; then
    echo "sdc $mode: FAIL, see $log"
    echo "$findings" | head -20
    status=1
  else
    echo "sdc $mode: clean ($(grep -m1 -E '^wns' "$log" || true))"
  fi
done
exit $status
