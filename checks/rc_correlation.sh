#!/usr/bin/env bash
set -uo pipefail

name=rc_correlation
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
paths=${PATHS:-1000}
[ -n "$global_route" ] && [ -n "$routed" ] && [ -n "$work" ] \
  || fail "usage: rc_correlation.sh GLOBAL_ROUTE_DATABASE ROUTED_DATABASE WORK_DIR"
for file in "$global_route" "$routed" "$sdc"; do
  [ -f "$file" ] || fail "no file $file"
done
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
[ -z "${SPEF:-}" ] || [ -f "$SPEF" ] || fail "no SPEF $SPEF"
layer_rc=$(tclsh <<EOF
source $PLATFORM_TCL
puts \$::layer_rc_script
EOF
)
grep -q '^# FITTED LAYER RC' "$layer_rc" 2> /dev/null || fail "the layer RC in '$layer_rc' is not fitted to this block yet"
rm -rf "$work"
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules

# LAUNCH
# A path's delay is its data-path delay: the arrival at the endpoint less the
# launch clock's arrival at the startpoint's clock pin (for a port, less its
# input delay), so clock-to-output is in and the launch clock tree, which both
# databases share, is out.
cat > "$work/launch.tcl" <<'EOF'
# The path's own facts are read first: asking for a pin's arrival can update
# the timing and free the path objects of an earlier search.
proc path_facts { path } {
  set points [get_property $path points]
  set first [lindex $points 0]
  set name [get_full_name [get_property $first pin]]
  set port [llength [get_ports -quiet $name]]
  return [list $name $port [get_property $first arrival] [get_property [lindex $points end] arrival]]
}

proc data_path_delay { facts } {
  lassign $facts name port first_arrival end_arrival
  set launch ""
  if { $port } {
    set launch $first_arrival
  } else {
    foreach input [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == input"] {
      if { [sta::is_clock [sta::find_pin [get_full_name $input]]] } {
        set launch [get_property $input arrival_max_rise]
        break
      }
    }
  }
  if { $launch eq "" } {
    return none
  }
  return [expr { $end_arrival - $launch }]
}
EOF

# EXTRACTED DELAY OF THE WORST SETUP PATHS
# at the slow corner with the fitted layer RC
cat > "$work/extracted.tcl" <<'EOF'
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
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  # extract_parasitics fills the database only: the timer reads the result
  # through SPEF.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(WORK)/routed.spef
  read_spef $::env(WORK)/routed.spef
}

# Each path group gives its worst paths, and the worst of all of them are kept.
source $::env(WORK)/launch.tcl
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1] {
  lappend rows [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [path_facts $end] [get_property $end slack]]
}
set out [open $::env(WORK)/extracted.txt w]
foreach row [lrange [lsort -real -index 3 $rows] 0 [expr { $::env(PATHS) - 1 }]] {
  lassign $row start end facts slack
  puts $out [list $start $end [data_path_delay $facts] $slack]
}
close $out
EOF

# GLOBAL-ROUTE DELAY OF THE SAME PATHS
cat > "$work/global_route.tcl" <<'EOF'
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
estimate_parasitics -global_routing
source $::env(WORK)/launch.tcl

proc object_of { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] } {
    return $pin
  }
  return [get_ports -quiet $name]
}

set in [open $::env(WORK)/extracted.txt]
set out [open $::env(WORK)/global_route.txt w]
while { [gets $in line] >= 0 } {
  lassign $line start end extracted slack
  set from [object_of $start]
  set to [object_of $end]
  set delay none
  if { [llength $from] && [llength $to] } {
    set found [find_timing_paths -path_delay max -from $from -to $to]
    if { [llength $found] } {
      set delay [data_path_delay [path_facts [lindex $found 0]]]
    }
  }
  puts $out [list $start $end $extracted $delay]
}
close $out
EOF

env DATABASE="$routed" SDC="$sdc" SPEF="${SPEF:-}" RCX_RULES="$rules" WORK="$work" PATHS="$paths" \
  timeout 5400 openroad -no_init -exit -threads "$threads" "$work/extracted.tcl" > "$work/extracted.log" 2>&1 \
  || fail "openroad stopped on the routed database, see $work/extracted.log"
count=$(grep -c . "$work/extracted.txt" 2>/dev/null)
[ "${count:-0}" -gt 0 ] || fail "no setup path found in $routed"
env DATABASE="$global_route" SDC="$sdc" WORK="$work" \
  timeout 5400 openroad -no_init -exit -threads "$threads" "$work/global_route.tcl" > "$work/global_route.log" 2>&1 \
  || fail "openroad stopped on the global-route database, see $work/global_route.log"

# VERDICT
# 90% of the paths must lie within 5% of their extracted delay. A path that
# the global-route database lacks, or whose launch clock pin is not found,
# counts as a miss.
read -r compared within missing worst < <(tclsh <<EOF
set compared 0
set within 0
set missing 0
set worst 0.0
set in [open $work/global_route.txt]
while { [gets \$in line] >= 0 } {
  lassign \$line start end extracted estimated
  incr compared
  if { ![string is double -strict \$estimated] || ![string is double -strict \$extracted] || \$extracted <= 0 } {
    incr missing
    continue
  }
  set error [expr { abs(\$estimated - \$extracted) / \$extracted }]
  set worst [expr { max(\$worst, \$error) }]
  if { \$error <= 0.05 } {
    incr within
  }
}
puts "\$compared \$within \$missing [format %.1f [expr { 100 * \$worst }]]"
EOF
)
[ "${compared:-0}" -eq "$count" ] || fail "compared ${compared:-0} of $count paths"
share=$(awk -v w="$within" -v c="$compared" 'BEGIN { printf "%.1f", 100 * w / c }')
figure="$within of $compared worst setup paths ($share%) within 5% of extracted data-path delay, worst $worst%, $missing not found"
[ "$compared" -ge "$paths" ] || figure="$figure, only $compared paths in the design"
awk -v w="$within" -v c="$compared" 'BEGIN { exit !(w >= 0.9 * c) }' || fail "$figure, 90% needed"
echo "PASS $name: $figure"
