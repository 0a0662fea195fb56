#!/usr/bin/env bash
set -uo pipefail

name=wns_correlation
fail() {
  echo "FAIL $name: $*"
  exit 1
}

global_route=${1:-}
routed=${2:-}
work=${3:-}
threads=${THREADS:-3}
repo=$(cd "$(dirname "$0")/.." && pwd)
sdc=${SDC:-$repo/constraints/lombok_trs.func.sdc}
[ -n "$global_route" ] && [ -n "$routed" ] && [ -n "$work" ] \
  || fail "usage: wns_correlation.sh GLOBAL_ROUTE_DATABASE ROUTED_DATABASE WORK_DIR"
for file in "$global_route" "$routed" "$sdc"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
[ -z "${SPEF:-}" ] || [ -f "$SPEF" ] || fail "no SPEF $SPEF"
rm -rf "$work"
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# WORST SETUP SLACK OF EACH CLOCK
# The same session serves both databases, at the slow corner with the fitted
# layer RC: extracted parasitics on the routed one, the global-route estimate
# on the other.
cat > "$work/wns.tcl" <<'EOF'
source $::env(PLATFORM_TCL)
read_db $::env(DATABASE)
foreach file $::lib_files(slow) {
  read_liberty $file
}
source $::layer_rc_script
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Setup is judged with the test pins held at 0, as every stage's setup report
# is (shift runs at a tenth of the clock rate).
set test_pins [get_ports -quiet {scan_en scan_mode}]
if { [llength $test_pins] } {
  set_case_analysis 0 $test_pins
}
if { $::env(PARASITICS) eq "global_route" } {
  estimate_parasitics -global_routing
} elseif { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  # extract_parasitics fills the database only: the timer reads the result
  # through SPEF.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(WORK)/routed.spef
  read_spef $::env(WORK)/routed.spef
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set found [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1]
  if { [llength $found] } {
    puts "WNS $clock_name [get_property [lindex $found 0] slack]"
  } else {
    puts "WNS $clock_name none"
  }
}
EOF

env DATABASE="$routed" PARASITICS=extracted SDC="$sdc" SPEF="${SPEF:-}" WORK="$work" \
  RCX_RULES="$FLOW_HOME/platforms/asap7/rcx_patterns.rules" \
  timeout 5400 openroad -no_init -exit -threads "$threads" "$work/wns.tcl" > "$work/extracted.log" 2>&1 \
  || fail "openroad stopped on the routed database, see $work/extracted.log"
env DATABASE="$global_route" PARASITICS=global_route SDC="$sdc" SPEF="" WORK="$work" \
  timeout 5400 openroad -no_init -exit -threads "$threads" "$work/wns.tcl" > "$work/global_route.log" 2>&1 \
  || fail "openroad stopped on the global-route database, see $work/global_route.log"

# VERDICT
# Each clock's extracted WNS must lie within 25 ps of the global-route one.
figure=""
problems=""
clocks=0
while read -r _ clock extracted; do
  predicted=$(awk -v c="$clock" '$1 == "WNS" && $2 == c { print $3 }' "$work/global_route.log")
  [[ "$extracted" =~ ^-?[0-9.]+$ ]] || fail "no extracted slack for $clock, see $work/extracted.log"
  [[ "$predicted" =~ ^-?[0-9.]+$ ]] || fail "no global-route slack for $clock, see $work/global_route.log"
  clocks=$((clocks + 1))
  difference=$(awk -v e="$extracted" -v p="$predicted" 'BEGIN { printf "%.1f", e - p }')
  figure="$figure, $clock extracted $(printf %.1f "$extracted") ps against $(printf %.1f "$predicted") ps at global route ($difference)"
  awk -v d="$difference" 'BEGIN { exit !(d <= 25 && d >= -25) }' || problems="$problems, $clock off by $difference ps"
done < <(grep '^WNS ' "$work/extracted.log")
[ "$clocks" -gt 0 ] || fail "no clock timed, see $work/extracted.log"
[ -z "$problems" ] || fail "${figure#, }; ${problems#, }, 25 ps allowed"
echo "PASS $name: ${figure#, }"
