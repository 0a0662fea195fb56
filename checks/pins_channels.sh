#!/usr/bin/env bash
set -uo pipefail

name=pins_channels
fail() {
  echo "FAIL $name: $*"
  exit 1
}

database=${1:-}
work=${2:-}
threads=${THREADS:-3}
repo=$(cd "$(dirname "$0")/.." && pwd)
[ -n "$database" ] && [ -n "$work" ] || fail "usage: pins_channels.sh DATABASE WORK_DIR"
[ -f "$database" ] || fail "no database $database"
[ -f "${PLATFORM_TCL:-}" ] || fail "no platform set-up (PLATFORM_TCL)"
rm -rf "$work"
mkdir -p "$work"

# FLOORPLAN CHECK
# The floorplan check already holds pin sides, lane order, the channels and
# supply shapes in them. Only those verdicts are taken here, so that it can
# run on any later database.
env IN="$database" REPORT_DIR="$work" timeout 1800 \
  openroad -no_init -exit -threads "$threads" "$repo/flow/scripts/fpcheck.tcl" > "$work/fpcheck.log" 2>&1
verdicts=("pin sides" "lane pin order" "M7 channels" "no supply in M7 channels")
figure=""
problems=""
for verdict in "${verdicts[@]}"; do
  line=$(grep -E "^FPCHECK (PASS|FAIL)  $verdict  " "$work/fpcheck.log") \
    || fail "no '$verdict' verdict from the floorplan check, see $work/fpcheck.log"
  detail=$(echo "$line" | sed -E "s/^FPCHECK (PASS|FAIL)  $verdict +//; s/ +$//")
  figure="$figure, $verdict: $detail"
  [[ "$line" == "FPCHECK PASS"* ]] || problems="$problems, $verdict"
done

# SIGNAL WIRES IN THE CHANNELS
# The channels are M7 obstructions. After routing, no signal or clock wire
# may use M7 inside one.
cat > "$work/channels.py" <<'EOF'
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()
channels = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        channels.append((box.xMin(), box.xMax()))

routed = 0
intrusions = 0
example = ""
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    routed += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {shape.getTechLayer().getName()}
            if "M7" not in layers:
                continue
            for x0, x1 in channels:
                if shape.xMax() > x0 and shape.xMin() < x1:
                    intrusions += 1
                    example = net.getName()
print(f"CHANNELS {len(channels)} routed {routed} intrusions {intrusions} {example}")
EOF
env DATABASE="$database" timeout 1800 openroad -python -no_init -exit "$work/channels.py" > "$work/channels.log" 2>&1 \
  || fail "openroad stopped, see $work/channels.log"
read -r _ channels _ routed _ intrusions example < <(grep '^CHANNELS ' "$work/channels.log") \
  || fail "no channel result, see $work/channels.log"
[ "$channels" -gt 0 ] || fail "no M7 channel in $database"
if [ "$routed" -eq 0 ]; then
  figure="$figure, no routed net yet"
else
  figure="$figure, $intrusions signal shapes of $routed routed nets in the channels"
  [ "$intrusions" -eq 0 ] || problems="$problems, signal wires in the channels (net $example)"
fi

# VERDICT
[ -z "$problems" ] || fail "${problems#, }; ${figure#, }"
echo "PASS $name: ${figure#, }"
