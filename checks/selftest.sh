#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
threads=${THREADS:-3}
work=$BUILD/checks/selftest
out=$BUILD/lombok_trs
rm -rf "$work"
mkdir -p "$work"
expected=0
wrong=0
not_run=0

# A check passes its self-test when it prints FAIL and exits non-zero.
expect_failure() {
  local check=$1
  local input=$2
  shift 2
  local log=$work/$check.$((expected + wrong)).log
  "$@" > "$log" 2>&1
  local status=$?
  local output
  output=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  if [[ "$output" == FAIL* ]] && [ "$status" -ne 0 ]; then
    expected=$((expected + 1))
    echo "SELFTEST $check failed as expected on $input: $output"
  else
    wrong=$((wrong + 1))
    echo "SELFTEST $check did not fail on $input (exit $status): $output"
  fi
}

skip() {
  not_run=$((not_run + 1))
  echo "SELFTEST $1 not run: $2"
}

# BAD DATABASES
cat > "$work/mutate.tcl" <<'EOF'
read_db $::env(IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
switch $::env(MUTATION) {
  scan_enable {
    set tie_net ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "CORE_TIELOW" } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
            set tie_net [$iterm getNet]
          }
        }
      }
    }
    set flops {}
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend flops [$inst getName]
      }
    }
    set flops [lsort -dictionary $flops]
    set victim [$block findInst [lindex $flops [expr { [llength $flops] / 2 }]]]
    set pin [$victim findITerm SE]
    $pin disconnect
    $pin connect $tie_net
    puts "MUTATED scan enable of [$victim getName] tied low by [$tie_net getName]"
  }
  slvt {
    set count 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]] } {
        continue
      }
      incr count
      if { $count % 3 } {
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
    puts "MUTATED $swapped cells swapped to SLVT"
  }
  thin_floorplan {
    set count 0
    set removed 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      incr count
      if { $count % 10 == 0 } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "MUTATED $removed cells removed"
  }
  pin_side {
    set bterm [$block findBTerm seg_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set die [$block getDieArea]
    set y [expr { ([$die yMin] + [$die yMax]) / 2 }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { [$die xMax] - $height }] $y [$die xMax] [expr { $y + $width }]
    $bpin setPlacementStatus PLACED
    puts "MUTATED seg_valid moved to the east edge"
  }
  channel_wire {
    set channel ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] eq "M7" } {
        set channel $box
        break
      }
    }
    set net [$block findNet seg_valid]
    set x [expr { ([$channel xMin] + [$channel xMax]) / 2 }]
    set y [expr { ([$channel yMin] + [$channel yMax]) / 2 }]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr { $y + 4000 }]
    $encoder end
    puts "MUTATED an M7 wire of [$net getName] in the channel at x [$channel xMin]"
  }
  gate_function {
    set complements { NAND2 AND2 AND2 NAND2 NOR2 OR2 OR2 NOR2 XOR2 XNOR2 XNOR2 XOR2 INV BUF BUF INV }
    set flops {}
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend flops [$inst getName]
      }
    }
    set flops [lsort -dictionary $flops]
    set middle [expr { [llength $flops] / 2 }]
    set mutated 0
    foreach name [concat [lrange $flops $middle end] [lrange $flops 0 [expr { $middle - 1 }]]] {
      set net [[[$block findInst $name] findITerm D] getNet]
      if { $mutated || $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if { ![regexp {^([A-Z]+2?)x\w+_ASAP7_75t_(\w+)$} $master_name -> family vt]
             || ![dict exists $complements $family] } {
          continue
        }
        foreach size { xp33 xp5 xp67 x1 x2 x3 x4 } {
          set twin [[ord::get_db] findMaster [dict get $complements $family]${size}_ASAP7_75t_$vt]
          if { !$mutated && $twin ne "NULL" && [$driver swapMaster $twin] } {
            set mutated 1
            puts "MUTATED [$driver getName] swapped from $master_name to [$twin getName], the D logic of $name"
          }
        }
      }
    }
  }
}
write_db $::env(OUT)
EOF

mutate() {
  env IN="$1" OUT="$2" MUTATION="$3" openroad -no_init -exit -threads "$threads" "$work/mutate.tcl" \
    > "$2.log" 2>&1 && grep '^MUTATED' "$2.log"
}

# SCAN SHIFT: one flop's scan enable tied low, so it captures its D pin in shift
if mutate "$PLACED_DB" "$work/scan_enable.odb" scan_enable; then
  expect_failure scan_shift "$work/scan_enable.odb" bash checks/scan_shift.sh "$work/scan_enable.odb" "$work/scan_shift"
else
  skip scan_shift "the bad database could not be made, see $work/scan_enable.odb.log"
fi

# RESET: one input of the cell that drives desc_valid left floating
python3 - "$NETLIST" "$work/floating.v" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
end = next(i for i, line in enumerate(lines) if re.search(r"\.Y\(desc_valid\)", line))
start = max(i for i in range(end) if re.match(r"^\s*\S+_ASAP7_75t_\w+ ", lines[i]))
first = next(i for i in range(start, end) if re.search(r"\.[A-Z][A-Z0-9]*\(", lines[i]))
lines[first] = re.sub(r"\((.*?)\)", "(selftest_floating)", lines[first], count=1)
open(sys.argv[2], "w").write("\n".join(lines))
print(f"MUTATED line {first + 1}: {lines[first].strip()}")
EOF
expect_failure reset_x "$work/floating.v" bash checks/reset_x.sh "$work/floating.v" "$work/reset_x"

# COPY REGISTERS: one packer's have_a copy for macro 1 taken out, and no netlist at all
if python3 - "$NETLIST" "$work/copy_removed.v" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if re.search(r"\\g_macro_copy\[1\]\.have_a_copy\$", line))
end = next(i for i in range(start, len(lines)) if lines[i].strip().endswith(");"))
print(f"MUTATED lines {start + 1} to {end + 1} removed: {lines[start].strip()}")
open(sys.argv[2], "w").write("\n".join(lines[:start] + lines[end + 1:]))
EOF
then
  expect_failure copy_registers "$work/copy_removed.v" python3 checks/copy_registers.py "$work/copy_removed.v"
else
  skip copy_registers "no have_a copy for macro 1 in $NETLIST"
fi

# COPY REGISTERS: lane 0's loads of copies 1 to 3 moved onto copy 0, every flop kept
if python3 - "$NETLIST" "$work/copy_shared.v" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if re.match(r"module \\trs_packer\$\S*g_lane\[0\]", line))
end = next(i for i in range(start, len(lines)) if lines[i].startswith("endmodule"))
outputs = {}
owner = {}
for i in range(start, end):
    match = re.search(r"\\g_macro_copy\[(\d)\]\.(\S+?)\$", lines[i])
    if match:
        j = next(j for j in range(i, end) if re.search(r"\.QN?\(", lines[j]))
        outputs[match.group(1), match.group(2)] = re.search(r"\.QN?\((\S+)\)", lines[j]).group(1)
        owner[j] = True
moved = 0
for (copy, register), net in outputs.items():
    if copy == "0":
        continue
    pattern = re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")
    for i in range(start, end):
        if i not in owner and re.match(r"\s*\.\w+\(", lines[i]) and pattern.search(lines[i]):
            lines[i] = pattern.sub(outputs["0", register], lines[i])
            moved += 1
if len(outputs) != 20 or moved == 0:
    sys.exit(f"{len(outputs)} copy flops and {moved} loads found in lane 0's packer")
open(sys.argv[2], "w").write("\n".join(lines))
print(f"MUTATED {moved} loads of lane 0's copies 1 to 3 moved onto copy 0")
EOF
then
  expect_failure copy_registers "$work/copy_shared.v" python3 checks/copy_registers.py "$work/copy_shared.v"
else
  skip copy_registers "lane 0's copy loads could not be moved in $NETLIST"
fi

# COPY REGISTERS: one instance of lane 0's packer left unclosed
if python3 - "$NETLIST" "$work/copy_unparsed.v" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if re.match(r"module \\trs_packer\$\S*g_lane\[0\]", line))
close = next(i for i in range(start, len(lines)) if lines[i] == "  );")
del lines[close]
open(sys.argv[2], "w").write("\n".join(lines))
print(f"MUTATED line {close + 1} removed")
EOF
then
  expect_failure copy_registers "$work/copy_unparsed.v" python3 checks/copy_registers.py "$work/copy_unparsed.v"
else
  skip copy_registers "no packer for lane 0 in $NETLIST"
fi
expect_failure copy_registers "$work/missing.v" python3 checks/copy_registers.py "$work/missing.v"

# SLVT SHARE: every third LVT logic cell swapped to its SLVT twin
if mutate "$PLACED_DB" "$work/slvt.odb" slvt; then
  expect_failure slvt_share "$work/slvt.odb" env IN="$work/slvt.odb" openroad -no_init -exit checks/slvt_share.tcl
else
  skip slvt_share "the bad database could not be made"
fi

# UTILIZATION: a floorplan with every tenth cell removed
if mutate "$out/2_floorplan.odb" "$work/thin_floorplan.odb" thin_floorplan; then
  expect_failure utilization "$work/thin_floorplan.odb" \
    env IN="$PLACED_DB" FLOORPLAN="$work/thin_floorplan.odb" openroad -no_init -exit checks/utilization.tcl
else
  skip utilization "the bad database could not be made"
fi

# PINS AND CHANNELS: a segment pin on the east edge, and a signal wire in a channel
if mutate "$PLACED_DB" "$work/pin_side.odb" pin_side; then
  expect_failure pins_channels "$work/pin_side.odb" bash checks/pins_channels.sh "$work/pin_side.odb" "$work/pins_side"
else
  skip pins_channels "the bad database could not be made"
fi
if mutate "$PLACED_DB" "$work/channel_wire.odb" channel_wire; then
  expect_failure pins_channels "$work/channel_wire.odb" \
    bash checks/pins_channels.sh "$work/channel_wire.odb" "$work/pins_wire"
else
  skip pins_channels "the bad database could not be made"
fi

# NETLIST EQUIVALENCE: the gate that drives one flop's D pin swapped to its complement
if mutate "$PLACED_DB" "$work/gate_function.odb" gate_function; then
  expect_failure netlist_equiv "$work/gate_function.odb" \
    bash checks/netlist_equiv.sh "$PLACED_DB" "$work/gate_function.odb" "$work/netlist_equiv"
  if ! grep -q '^differs' "$work/netlist_equiv/status.txt" 2> /dev/null; then
    wrong=$((wrong + 1))
    echo "SELFTEST netlist_equiv found no differing point, see $work/netlist_equiv"
  fi
else
  skip netlist_equiv "the bad database could not be made, see $work/gate_function.odb.log"
fi

# ABSTRACT: the first two M7 obstructions of the written abstract joined over
# the channel between them
abstract=$out/views/lombok_trs.lef
if [ -f "$abstract" ]; then
  awk '/^[ \t]*LAYER M7 ;/ { m7 = 1; print; next }
       m7 && /^[ \t]*RECT/ && first == "" { first = $0; next }
       m7 && /^[ \t]*RECT/ && !joined { split(first, a); print "     RECT  " a[2] " " a[3] " " $4 " " $5 " ;"; joined = 1; next }
       /^[ \t]*LAYER/ { m7 = 0 }
       { print }' "$abstract" > "$work/channel_obstructed.lef"
  log=$work/pins_channels.$((expected + wrong)).log
  expect_failure pins_channels "$work/channel_obstructed.lef" env ABSTRACT_LEF="$work/channel_obstructed.lef" \
    bash checks/pins_channels.sh "$PLACED_DB" "$work/pins_abstract"
  if ! grep -q 'M7 obstructed in 1 of' "$log"; then
    wrong=$((wrong + 1))
    echo "SELFTEST pins_channels did not name the obstructed channel, see $log"
  fi
else
  skip pins_channels "no abstract $abstract (make views writes it)"
fi

# TIMING MODEL: the slow model with every clock-to-output arc 10 ps slower,
# beside the written minimum model and SPEF
views=$out/views
if [ -f "$views/lombok_trs_slow.lib" ] && [ -f "$views/lombok_trs_slow_min.lib" ] && [ -f "$views/lombok_trs_slow.spef" ] \
  && [ -f "$out/6_final.odb" ]; then
  mkdir -p "$work/views"
  for file in lombok_trs_slow_min.lib lombok_trs_slow.spef; do
    ln -sf "$(realpath "$views/$file")" "$work/views/$file"
  done
  python3 - "$views/lombok_trs_slow.lib" "$work/views/lombok_trs_slow.lib" <<'EOF'
import re
import sys

lines = []
edited = 0
clocked = False
table = False
for line in open(sys.argv[1]):
    if re.match(r"\s*timing\(\)\s*\{", line):
        clocked = False
    elif "timing_type : rising_edge;" in line:
        clocked = True
    elif re.match(r"\s*cell_(rise|fall)\(", line):
        table = clocked
    elif table and "values(" in line:
        values = re.search(r'values\("([^"]*)"\)', line).group(1)
        slower = ",".join(f"{float(value) + 10:.5f}" for value in values.split(","))
        line = line.replace(values, slower)
        table = False
        edited += 1
    lines.append(line)
open(sys.argv[2], "w").write("".join(lines))
print(f"MUTATED {edited} clock-to-output tables 10 ps slower")
EOF
  log=$work/timing_model.$((expected + wrong)).log
  expect_failure timing_model "$work/views/lombok_trs_slow.lib" env CORNERS=slow \
    bash checks/timing_model.sh "$out/6_final.odb" "$work/views" "$work/timing_model"
  if ! grep -q '^FAIL timing_model: model and block differ' "$log"; then
    wrong=$((wrong + 1))
    echo "SELFTEST timing_model found no difference, see $log"
  fi
else
  skip timing_model "no slow models or SPEF in $views, or no final database (make views writes them)"
fi

# CLOCK SLEW: functional constraints with a 60 ps clock-path limit, on a
# database whose clocks have no tree yet
mkdir -p "$work/sdc"
cp constraints/*.sdc "$work/sdc/"
echo 'set_max_transition -clock_path 60 [all_clocks]' >> "$work/sdc/lombok_trs.func.sdc"
expect_failure clock_slew "$work/sdc/lombok_trs.func.sdc" \
  env SDC_DIR="$work/sdc" bash checks/clock_slew.sh "$PLACED_DB" "$work/clock_slew"

# GUARD BANDS: stage reports with CTS 10 ps inside its band, and one unparsed line
for case in good band unparsed; do
  reports=$work/bands_$case
  mkdir -p "$reports/place" "$reports/cts" "$reports/groute" "$reports/eco"
  printf '%s\n' "PLACE worst setup slack core_clk   95.0 ps (slow corner, ideal clocks)" \
    "PLACE worst setup slack crypto_clk 120.0 ps (slow corner, ideal clocks)" > "$reports/place/place_timing.rpt"
  for entry in "CTS 60.0 70.0 cts/cts_timing.rpt" "GRT 30.0 40.0 groute/grt_timing.rpt" \
    "ECO before 5.0 12.0 eco/eco_before.rpt"; do
    read -r -a fields <<< "$entry"
    file=${fields[-1]}
    crypto=${fields[-2]}
    core=${fields[-3]}
    tag=${fields[*]:0:${#fields[@]}-3}
    printf '%s\n' "$tag core_clk   setup WNS $core ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 4.0 ps (fast)" \
      "$tag crypto_clk setup WNS $crypto ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 6.0 ps (fast)" \
      "$tag max slew violations 0" > "$reports/$file"
  done
done
sed -i 's/core_clk   setup WNS 60.0/core_clk   setup WNS 40.0/' "$work/bands_band/cts/cts_timing.rpt"
sed -i 's/core_clk   setup WNS 30.0 ps/core_clk   setup WNS none ps/' "$work/bands_unparsed/groute/grt_timing.rpt"
good=$(python3 checks/guard_bands.py flow/block/guard_bands.tcl "$work/bands_good")
echo "SELFTEST guard_bands on good reports: $good"
[[ "$good" == PASS* ]] || wrong=$((wrong + 1))
expect_failure guard_bands "$work/bands_band (CTS core_clk 40 ps)" \
  python3 checks/guard_bands.py flow/block/guard_bands.tcl "$work/bands_band"
expect_failure guard_bands "$work/bands_unparsed (GRT slack 'none')" \
  python3 checks/guard_bands.py flow/block/guard_bands.tcl "$work/bands_unparsed"

# RC AND WNS CORRELATION: the global-route estimate with every layer's RC doubled
routed=${ROUTED_DB:-$out/5_2_route.odb}
if [ -f "$out/5_1_grt.odb" ] && [ -f "$routed" ]; then
  awk '/^set_(layer|wire)_rc/ && !/-via/ {
         for (i = 1; i <= NF; i++) if ($i == "-resistance" || $i == "-capacitance") $(i + 1) = 2 * $(i + 1)
       } { print }' flow/block/layer_rc.tcl > "$work/layer_rc_doubled.tcl"
  sed "s#^set ::layer_rc_script .*#set ::layer_rc_script $work/layer_rc_doubled.tcl#" "$PLATFORM_TCL" \
    > "$work/platform_doubled.tcl"
  expect_failure rc_correlation "$work/layer_rc_doubled.tcl" env PLATFORM_TCL="$work/platform_doubled.tcl" \
    bash checks/rc_correlation.sh "$out/5_1_grt.odb" "$routed" "$work/rc_correlation"
  expect_failure wns_correlation "$work/layer_rc_doubled.tcl" env PLATFORM_TCL="$work/platform_doubled.tcl" \
    bash checks/wns_correlation.sh "$out/5_1_grt.odb" "$routed" "$work/wns_correlation"
else
  skip rc_correlation "no global-route database in $out or no routed database $routed"
  skip wns_correlation "no global-route database in $out or no routed database $routed"
fi

echo "selftest: $expected failed as expected, $wrong did not, $not_run not run"
[ $wrong -eq 0 ] && [ $not_run -eq 0 ]
