#!/usr/bin/env bash
set -uo pipefail

name=netlist_equiv
fail() {
  echo "FAIL $name: $*"
  exit 1
}

reference=${1:-}
check=${2:-}
work=${3:-}
threads=${THREADS:-2}
conflicts=${CONFLICTS:-100000}
[ -n "$reference" ] && [ -n "$check" ] && [ -n "$work" ] \
  || fail "usage: netlist_equiv.sh REFERENCE_DATABASE CHECK_DATABASE WORK_DIR"
for file in "$reference" "$check"; do
  [ -f "$file" ] || fail "no database $file"
done
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
for tool in openroad yosys yosys-abc python3 tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work/liberty" "$work/cones"

# A flow run may share the machine, so each heavy step waits until
# MIN_AVAILABLE_GB of memory is available, for at most three hours.
wait_for_memory() {
  local waited=0
  while [ "$(free -g | awk '$1 == "Mem:" { print $7 }')" -lt "${MIN_AVAILABLE_GB:-0}" ]; do
    [ $waited -lt 10800 ] || fail "less than $MIN_AVAILABLE_GB GB of memory available for three hours"
    sleep 120
    waited=$((waited + 120))
  done
}

work=$(cd "$work" && pwd)
repo=$(cd "$(dirname "$0")/.." && pwd)

# CELL FUNCTIONS
# Macros are cut at their pins, so only the cell libraries are copied.
libraries=$(tclsh <<EOF
source $PLATFORM_TCL
foreach library \$::lib_files(slow) {
  if { [file rootname [file tail \$library]] ni \$::macros } {
    puts \$library
  }
}
EOF
)
[ -n "$libraries" ] || fail "no slow-corner Liberty files in the platform"
cell_libraries=""
for library in $libraries; do
  copy=$work/liberty/$(basename "${library%.gz}")
  if [[ "$library" == *.gz ]]; then
    gzip -dc "$library" > "$copy" || fail "could not read $library"
  else
    cp "$library" "$copy" || fail "could not read $library"
  fi
  cell_libraries="$cell_libraries $copy"
done
cell_libraries=${cell_libraries# }

# CONNECTIVITY
cat > "$work/dump.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set net [$bterm getNet]
  puts $out "port [$bterm getName] [$bterm getIoType] [expr { $net eq "NULL" ? "-" : [$net getName] }]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [expr { [$master isBlock] ? "block" : "cell" }]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    puts $out "pin [$mterm getName] [$mterm getIoType] [expr { $net eq "NULL" ? "-" : [$net getName] }]"
  }
}
close $out
EOF
for side in reference check; do
  [ $side = reference ] && database=$reference || database=$check
  wait_for_memory
  env DATABASE="$database" OUT="$work/$side.dump" timeout 1800 openroad -no_init -exit -threads "$threads" \
    "$work/dump.tcl" > "$work/$side.openroad.log" 2>&1 || fail "openroad stopped on $database, see $work/$side.openroad.log"
  [ -s "$work/$side.dump" ] || fail "no connectivity read from $database"
done

# CUT AT REGISTERS AND MACROS
# Each register becomes a free state, read at its output pins, and compare
# points at the next state, clock, enable and clear functions of its Liberty
# group. Its input pins are not compared, because SI changes with every chain
# stitch and reorder and drops out of the function with scan_en at 0.
# Macro pins are cut the same way.
timeout 1800 python3 "$repo/checks/netlist_equiv.py" cut "$work" "$work/reference.dump" "$work/check.dump" \
  "${cell_libraries// /,}" > "$work/cut.log" 2>&1 || fail "the cut stopped, see $work/cut.log"
figure() {
  awk -v key="$1" '$1 == key { print $2 }' "$2"
}
points=$(figure points "$work/cut.txt")
[ "${points:-0}" -gt 0 ] || fail "no compare point shared by the two netlists, see $work/unmatched.txt"

# MITER
cat > "$work/miter.ys" <<EOF
read_liberty -ignore_miss_func $cell_libraries
read_verilog $work/reference.v $work/check.v
hierarchy -check
flatten reference check
check -assert reference check
miter -equiv -make_outcmp -flatten reference check miter
hierarchy -top miter
delete miter/o:trigger
opt_clean
techmap
aigmap
opt_clean
write_aiger -symbols $work/miter.aig
EOF
wait_for_memory
timeout 3600 yosys -q -l "$work/yosys.log" "$work/miter.ys" > /dev/null 2>&1 \
  || fail "yosys could not build the miter, see $work/yosys.log"

# PROOF
# SAT sweeping merges the equal points of the two netlists. Points that it
# leaves open are simulated, and the rest get a SAT run each in the verdict.
wait_for_memory
timeout 3600 yosys-abc -c "&r $work/miter.aig; &ps; &fraig -C $conflicts; &ps; &w $work/swept.aig" \
  > "$work/abc.log" 2>&1 || fail "abc stopped, see $work/abc.log"
[ -s "$work/swept.aig" ] || fail "abc wrote no swept miter, see $work/abc.log"
timeout 3600 python3 "$repo/checks/netlist_equiv.py" verdict "$work" "$work/reference.dump" "$work/check.dump" \
  "${cell_libraries// /,}" "$conflicts" 1800 > "$work/verdict.log" 2>&1 || fail "the verdict stopped, see $work/verdict.log"

# VERDICT
proved=$(figure proved "$work/verdict.txt")
differing=$(figure differs "$work/verdict.txt")
undecided=$(figure undecided "$work/verdict.txt")
[ -n "$proved" ] && [ -n "$differing" ] && [ -n "$undecided" ] || fail "no result, see $work/verdict.log"
[ $((proved + differing + undecided)) -eq "$points" ] || fail "$points compare points, but results for $((proved + differing + undecided))"
registers=$(figure registers_unmatched "$work/cut.txt")
macro_pins=$(figure macro_pins_unmatched "$work/cut.txt")
unmatched=$(figure points_unmatched "$work/cut.txt")
problems=$(figure problems "$work/cut.txt")
[ -n "$registers" ] && [ -n "$macro_pins" ] && [ -n "$unmatched" ] && [ -n "$problems" ] \
  || fail "no cut figures, see $work/cut.log"
summary="$proved of $points compare points proved, $differing differing, $undecided undecided"
summary="$summary ($(figure points_register_function "$work/cut.txt") register functions,"
summary="$summary $(figure points_macro_pin "$work/cut.txt") macro pins, $(figure points_output "$work/cut.txt") outputs);"
summary="$summary $(figure registers_reference "$work/cut.txt") and $(figure registers_check "$work/cut.txt") registers,"
summary="$summary $(figure register_copies "$work/cut.txt") copies of a register;"
summary="$summary $registers registers and $macro_pins macro pins only in one netlist;"
summary="$summary scan_en and scan_mode at 0; clock pins compared as functions of the clock ports and clock-gate latches"
if [ -s "$work/differences.txt" ]; then
  grep '^POINT' "$work/differences.txt" | head -n 5 | sed 's/^POINT /not proved: /'
fi
if [ "$differing" -ne 0 ] || [ "$undecided" -ne 0 ] || [ "$registers" -ne 0 ] || [ "$macro_pins" -ne 0 ] \
  || [ "$unmatched" -ne 0 ] || [ "$problems" -ne 0 ]; then
  [ "$problems" -eq 0 ] || summary="$summary; $problems netlist faults"
  [ "$unmatched" -eq 0 ] || summary="$summary; $unmatched compare points only in one netlist"
  fail "$summary, see $work/status.txt and $work/unmatched.txt"
fi
echo "PASS $name: $summary"
