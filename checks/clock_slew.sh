#!/usr/bin/env bash
set -uo pipefail

name=clock_slew
fail() {
  echo "FAIL $name: $*"
  exit 1
}

database=${1:-}
work=${2:-}
threads=${THREADS:-3}
repo=$(cd "$(dirname "$0")/.." && pwd)
sdc_dir=${SDC_DIR:-$repo/constraints}
modes="func shift"
corners="slow fast typical"
[ -n "$database" ] && [ -n "$work" ] || fail "usage: clock_slew.sh DATABASE WORK_DIR"
[ -f "$database" ] || fail "no database $database"
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
for mode in $modes; do
  [ -f "$sdc_dir/lombok_trs.$mode.sdc" ] || fail "no SDC for mode $mode in $sdc_dir"
done
rm -rf "$work"
mkdir -p "$work"

# ONE MODE AT ONE CORNER
# The SDC's own set_max_transition calls give the limits: a wrapper notes
# each -clock_path value and its clocks before passing the call on.
cat > "$work/slew.tcl" <<'EOF'
source $::env(PLATFORM_TCL)
read_db $::env(DATABASE)
foreach file $::lib_files($::env(CORNER)) {
  read_liberty $file
}
source $::layer_rc_script

set ::clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    set objects [lindex $args end]
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_limits [get_name $clock] [lindex $values 0]
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if { [dict size $::clock_limits] == 0 } {
  puts "LIMIT none"
  exit 0
}

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set source "SPEF"
} elseif { $routed } {
  # extract_parasitics fills the database only: the timer reads the result
  # through SPEF.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(WORK)/$::env(CORNER).spef
  read_spef $::env(WORK)/$::env(CORNER).spef
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated"
}

# CLOCK NETWORK
# From each clock's source through buffers, inverters, gates and muxes; clock
# gates pass the clock on, and register and macro clock pins end the walk.
proc walk { net clock } {
  foreach pin [get_pins -quiet -of_objects $net] {
    set key [get_full_name $pin]
    if { [dict exists $::network $key] } {
      continue
    }
    dict set ::network $key [list $pin $clock]
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [regexp {^(DFF|SDF|DHL|DLL|fake)} $master] } {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      dict set ::network [get_full_name $output] [list $output $clock]
      set next [get_nets -quiet -of_objects $output]
      if { [llength $next] } {
        walk $next $clock
      }
    }
  }
}

set ::network [dict create]
set worst_ratio 0
set worst ""
set over 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if { ![dict exists $::clock_limits $clock_name] } {
    continue
  }
  set limit [dict get $::clock_limits $clock_name]
  foreach port [get_property $clock sources] {
    set slew [get_property $port slew_max]
    if { $slew > $limit } {
      incr over
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    walk [get_nets -quiet [$net getName]] $clock_name
  }
}
set pins 0
dict for { key entry } $::network {
  lassign $entry pin clock_name
  set limit [dict get $::clock_limits $clock_name]
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  incr pins
  if { $slew > $limit } {
    incr over
  }
  if { $slew / $limit > $worst_ratio } {
    set worst_ratio [expr { $slew / $limit }]
    set worst [format "%s %.1f ps (limit %.1f, %s)" $key $slew $limit $clock_name]
  }
}
puts "RESULT $pins $over $source $worst"
EOF

rules=$(tclsh <<EOF
source $PLATFORM_TCL
if { [info exists ::rcx_rules] } { puts \$::rcx_rules } else { puts \$::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules }
EOF
)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -n "$rules" ] || rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules

# EVERY MODE AND CORNER
limited=0
summary=""
problems=""
for mode in $modes; do
  for corner in $corners; do
    log=$work/$mode.$corner.log
    env DATABASE="$database" CORNER="$corner" SDC="$sdc_dir/lombok_trs.$mode.sdc" RCX_RULES="$rules" WORK="$work" \
      timeout 3600 openroad -no_init -exit -threads "$threads" "$work/slew.tcl" > "$log" 2>&1 \
      || fail "openroad stopped on $mode at $corner, see $log"
    if grep -q '^LIMIT none' "$log"; then
      break
    fi
    line=$(grep '^RESULT ' "$log") || fail "no result for $mode at $corner, see $log"
    read -r _ pins over source worst <<< "$line"
    [ "$pins" -gt 0 ] || fail "no clock pin found in $mode at $corner"
    limited=1
    summary="$summary, $mode $corner $pins pins worst $worst"
    [ "$over" -eq 0 ] || problems="$problems, $mode $corner $over pins over"
  done
done

# VERDICT
if [ $limited -eq 0 ]; then
  echo "PASS $name: not applicable, no mode's SDC sets set_max_transition -clock_path, so there is no limit to hold"
  exit 0
fi
[ -z "$problems" ] || fail "${problems#, }; ${summary#, }"
echo "PASS $name: ${summary#, }"
