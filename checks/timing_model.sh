#!/usr/bin/env bash
set -uo pipefail

name=timing_model
fail() {
  echo "FAIL $name: $*"
  exit 1
}

database=${1:-}
views=${2:-}
work=${3:-}
threads=${THREADS:-3}
corners=${CORNERS:-slow typical fast}
limit=${LIMIT_PS:-5}
repo=$(cd "$(dirname "$0")/.." && pwd)
[ -n "$database" ] && [ -n "$views" ] && [ -n "$work" ] || fail "usage: timing_model.sh DATABASE VIEWS_DIR WORK_DIR"
[ -f "$database" ] || fail "no database $database"
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
command -v sta > /dev/null || fail "no sta on the path"
rm -rf "$work"
mkdir -p "$work"

# BLOCK AND MODEL SESSIONS
# The block is timed on its own extraction, then the models in a wrapper, one
# corner at a time.
for corner in $corners; do
  model=$views/lombok_trs_$corner.lib
  min_model=$views/lombok_trs_${corner}_min.lib
  spef=$views/lombok_trs_$corner.spef
  for file in "$model" "$min_model" "$spef"; do
    [ -f "$file" ] || fail "no $file (make views writes it)"
  done
  mkdir -p "$work/$corner"
  env SIDE=block CORNER="$corner" IN="$database" SPEF="$spef" REPORT_DIR="$work/$corner" timeout 3600 \
    openroad -no_init -exit -threads "$threads" "$repo/checks/timing_model.tcl" > "$work/$corner/block.log" 2>&1 \
    || fail "the $corner block session stopped, see $work/$corner/block.log"
  env SIDE=model CORNER="$corner" MODEL="$model" MIN_MODEL="$min_model" REPORT_DIR="$work/$corner" timeout 600 \
    sta -no_init -no_splash -exit -threads "$threads" "$repo/checks/timing_model.tcl" > "$work/$corner/model.log" 2>&1 \
    || fail "the $corner model session stopped, see $work/$corner/model.log"
done

# COMPARISON
# The model has no arcs on the reset pins, whose bound is a set_max_delay
# -ignore_clock_latency that no Liberty arc carries, so their slacks are shown
# but not held to the limit.
python3 - "$work" "$limit" $corners <<'EOF'
import os
import sys

work, limit, corners = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
asynchronous = {"reset"}


def read(path):
    found = {}
    if not os.path.exists(path):
        print(f"FAIL timing_model: no {path}")
        sys.exit(1)
    for line in open(path):
        words = line.split()
        if len(words) != 11 or words[0] != "INTERFACE" or words[2] != "setup" or words[5] != "hold":
            print(f"FAIL timing_model: unparsed line in {path}: {line.strip()}")
            sys.exit(1)
        found[words[1]] = {
            "setup": (words[3], words[4], words[9] == "1"),
            "hold": (words[6], words[7], words[10] == "1"),
        }
    if not found:
        print(f"FAIL timing_model: no interface in {path}")
        sys.exit(1)
    return found


print(f"{'corner':8} {'interface':11} {'check':6} {'block ps':>9} {'model ps':>9} {'diff ps':>8}  worst port (block, model)")
problems = []
estimates = []
worst = (0.0, "none")
count = 0
for corner in corners:
    block = read(os.path.join(work, corner, "block.txt"))
    model = read(os.path.join(work, corner, "model.txt"))
    if set(block) != set(model):
        problems.append(f"{corner}: the interfaces differ")
        continue
    for interface in block:
        for check in ("setup", "hold"):
            ours, our_port, macro = block[interface][check]
            theirs, their_port, _ = model[interface][check]
            notes = f"  {our_port}, {their_port}"
            if macro:
                notes += ", estimate: through an SRAM macro"
                estimates.append(f"{corner} {interface} {check}")
            if interface in asynchronous:
                notes += ", not held: asynchronous"
            if ours == "none" or theirs == "none":
                print(f"{corner:8} {interface:11} {check:6} {ours:>9} {theirs:>9} {'':>8}{notes}")
                if ours != theirs and interface not in asynchronous:
                    problems.append(f"{corner} {interface} {check} timed on one side only")
                continue
            difference = float(theirs) - float(ours)
            print(f"{corner:8} {interface:11} {check:6} {float(ours):9.2f} {float(theirs):9.2f} {difference:+8.2f}{notes}")
            if interface in asynchronous:
                continue
            count += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{corner} {interface} {check}")
            if abs(difference) > limit:
                problems.append(f"{corner} {interface} {check} {difference:+.2f} ps")

figure = f"{count} slacks over {len(corners)} corners, largest difference {worst[0]:+.2f} ps ({worst[1]})"
if estimates:
    figure += f", estimates through SRAM macros: {', '.join(estimates)}"
figure += f", {', '.join(sorted(asynchronous))} pins not held"
if problems:
    print(f"FAIL timing_model: model and block differ by more than {limit:g} ps: {', '.join(problems)}; {figure}")
    sys.exit(1)
print(f"PASS timing_model: {figure}")
EOF
