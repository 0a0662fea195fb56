#!/usr/bin/env bash
set -uo pipefail

name=scan_shift
fail() {
  echo "FAIL $name: $*"
  exit 1
}

database=${1:-}
work=${2:-}
threads=${THREADS:-3}
[ -n "$database" ] && [ -n "$work" ] || fail "usage: scan_shift.sh DATABASE WORK_DIR"
[ -f "$database" ] || fail "no database $database"
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
repo=$(cd "$(dirname "$0")/.." && pwd)

# NETLIST AND CHAIN ORDER
# Each chain is traced from scan_in through SI and QN pins, and through any
# buffer or inverter that repair put on the way, to its scan_out port. Hold
# repair put up to 11 buffers in a row between a scan_in pin and its first
# flop, so a link may hold up to 64.
cat > "$work/chains.tcl" <<'EOF'
source $::env(PLATFORM_TCL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
write_verilog $::env(WORK)/netlist.v

# Taps, fill and decap have no signal pins and get empty models.
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $physical [$master getName]] || [$master isBlock] } {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      set signal 1
    }
  }
  if { !$signal } {
    dict set physical [$master getName] 1
  }
}
set out [open $::env(WORK)/physical.v w]
foreach master [dict keys $physical] {
  puts $out "module ${master}(); endmodule"
}
close $out

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]
}

# Successors of a net: {kind object inversions}, kind si or port
proc successors { net } {
  set found {}
  set frontier [list [list $net 0]]
  for { set level 0 } { $level < 64 && [llength $frontier] } { incr level } {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [is_scan_flop $load] } {
          if { [[$iterm getMTerm] getName] eq "SI" } {
            lappend found [list si $load $inversions]
          }
        } elseif { [regexp {^(BUF|HB)} $master] } {
          lappend next [list [[$load findITerm Y] getNet] $inversions]
        } elseif { [regexp {^INV} $master] } {
          lappend next [list [[$load findITerm Y] getNet] [expr { $inversions + 1 }]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set out [open $::env(WORK)/chains.txt w]
for { set index 0 } { [$block findBTerm scan_in\[$index\]] ne "NULL" } { incr index } {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set inversions 0
  set end ""
  set first ""
  set last ""
  while { $net ne "NULL" && $length < 100000 } {
    set found [successors $net]
    if { [llength $found] != 1 } {
      set end "break-after-$length-flops-with-[llength $found]-successors"
      break
    }
    lassign [lindex $found 0] kind object count
    incr inversions $count
    if { $kind eq "port" } {
      set end $object
      break
    }
    incr length
    # SDFH and SDFL shift the inverse of SI to QN
    incr inversions
    if { $first eq "" } {
      set first [$object getName]
    }
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  puts $out [list $index $length [expr { $inversions % 2 }] $end $first $last]
}
close $out
EOF
env DATABASE="$database" WORK="$work" openroad -no_init -exit -threads "$threads" "$work/chains.tcl" \
  > "$work/openroad.log" 2>&1 || fail "openroad stopped, see $work/openroad.log"
[ -s "$work/chains.txt" ] || fail "no chain found in $database"

chain_count=0
max_length=0
while read -r index length parity end rest; do
  [ "$end" = "scan_out[$index]" ] || fail "chain $index: $end"
  [ "$length" -gt 0 ] || fail "chain $index has no flop"
  [ "$length" -gt "$max_length" ] && max_length=$length
  chain_count=$((chain_count + 1))
done < <(sed 's/[{}]//g' "$work/chains.txt")
[ "$chain_count" -eq 16 ] || fail "$chain_count chains in the database, 16 expected"

# CELL MODELS
# Functional models come from the typical Liberty files. Yosys reads no
# function for the integrated clock gate, so its model is written here.
libraries=$(tclsh <<EOF
source $PLATFORM_TCL
puts [join [lsearch -all -inline -not -glob \$::lib_files(typical) *fake*] " "]
EOF
)
[ -n "$libraries" ] || fail "no typical Liberty files in the platform"
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty files, see $work/yosys.log"

for flavour in L SL; do
  for size in 1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC; do
    cat >> "$work/cells.v" <<EOF
module ICGx${size}_ASAP7_75t_${flavour}(input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
done

# TESTBENCH
# Every chain shifts its own random stream, both clocks on the same edges and
# no delay in the cells. A bit driven in cycle t must come out at cycle
# t + length, inverted once for each inverting stage.
{
  echo 'module scan_shift_tb;'
  echo '  logic clock = 0;'
  echo '  logic [15:0] scan_in = 0;'
  echo '  wire [15:0] scan_out;'
  echo "  localparam int CYCLES = $((max_length + 256));"
  echo '  int length [16];'
  echo '  bit parity [16];'
  echo '  bit sent [16][CYCLES];'
  echo '  int errors [16];'
  echo '  always #5 clock = ~clock;'
  echo '  lombok_trs dut ('
  grep -E '^ *(input|output) ' "$work/netlist.v" | sed 's/;//' | while read -r direction width port; do
      [ -z "$port" ] && port=$width
      case $port in
        core_clk|crypto_clk) echo "    .$port(clock),";;
        core_rst_n|crypto_rst_n|scan_en|scan_mode) echo "    .$port(1'b1),";;
        scan_in|scan_out) echo "    .$port($port),";;
        *) [ "$direction" = input ] && echo "    .$port('0),";;
      esac
    done | sed '$ s/,$//'
  echo '  );'
  echo '  initial begin'
  while read -r index length parity rest; do
    echo "    length[$index] = $length;"
    echo "    parity[$index] = $parity;"
  done < <(sed 's/[{}]//g' "$work/chains.txt")
  cat <<'EOF'
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int c = 0; c < 16; c++) begin
        if (t >= length[c] && scan_out[c] != (sent[c][t - length[c]] ^ parity[c]))
          errors[c]++;
        sent[c][t] = 1'($urandom);
        scan_in[c] = sent[c][t];
      end
    end
    for (int c = 0; c < 16; c++)
      $display("CHAIN %0d length %0d compared %0d errors %0d", c, length[c], CYCLES - length[c], errors[c]);
    $finish;
  end
endmodule
EOF
} > "$work/scan_shift_tb.sv"

# SIMULATION
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_sim \
  "$work/cells.v" "$work/physical.v" "$repo"/sim/*.sv "$work/netlist.v" "$work/scan_shift_tb.sv" \
  > "$work/verilator.log" 2>&1 || fail "verilator build failed, see $work/verilator.log"
timeout 1800 "$work/obj/scan_shift_sim" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"

# VERDICT
lines=$(grep -c '^CHAIN ' "$work/sim.log")
[ "$lines" -eq 16 ] || fail "$lines of 16 chains reported, see $work/sim.log"
bad=$(awk '$1 == "CHAIN" && ($6 == 0 || $8 != 0) { printf "%s%s (%s errors)", sep, $2, $8; sep = ", " }' "$work/sim.log")
summary=$(awk '$1 == "CHAIN" { n++; total += $4; if (min == "" || $4 < min) min = $4; if ($4 > max) max = $4 }
  END { printf "%d chains of %d to %d flops, %d flops", n, min, max, total }' "$work/sim.log")
[ -z "$bad" ] || fail "$summary, chains $bad do not shift"
echo "PASS $name: $summary shifted through with no error"
