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
abstract=${ABSTRACT_LEF:-}
[ -z "$abstract" ] || [ -f "$abstract" ] || fail "no abstract $abstract (make views writes it)"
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

# ABSTRACT
# Rectangles in dbu, relative to the die's corner as the abstract gives them.
abstract = os.environ.get("ABSTRACT", "")
if abstract:
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    origin = die.xMin()
    obstructions = {}
    supply_pins = {}
    section = ""
    layer = ""
    use = ""
    problems = []
    for number, line in enumerate(open(abstract), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "OBS":
            section, layer = "OBS", ""
        elif words[0] == "PIN":
            section, layer, use = "PIN", "", ""
        elif words[0] == "USE" and section == "PIN":
            use = words[1]
        elif words[0] == "LAYER" and section in ("OBS", "PIN"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("OBS", "PIN"):
            try:
                x0, y0, x1, y1 = (round(float(word) * unit) for word in words[1:5])
            except ValueError:
                problems.append(f"unparsed line {number}")
                continue
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "OBS":
                obstructions.setdefault(layer, []).append(box)
            elif use in ("POWER", "GROUND"):
                supply_pins.setdefault(layer, set()).add(use)
        elif words[0] == "END" and section == "OBS" and len(words) == 1:
            section = ""
        elif section == "OBS" and words[0] not in ("END",):
            problems.append(f"unparsed line {number} in the obstructions")

    def uncovered(boxes, x0, x1):
        # Area of the strip x0..x1 over the die's height that no box covers
        xs = sorted({x0, x1} | {x for box in boxes for x in (box[0], box[2]) if x0 < x < x1})
        missing = 0
        for left, right in zip(xs, xs[1:]):
            spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            top = 0
            covered = 0
            for low, high in spans:
                low = max(low, top)
                high = min(high, height)
                if high > low:
                    covered += high - low
                    top = high
            missing += (right - left) * (height - covered)
        return missing

    for name in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if uncovered(obstructions.get(name, []), 0, width) > 0:
            problems.append(f"{name} not obstructed over the whole block")
    channel_boxes = [(x0 - origin, x1 - origin) for x0, x1 in channels]
    m7 = obstructions.get("M7", [])
    blocked = sum(1 for low, high in channel_boxes
                  if any(box[2] > low and box[0] < high and box[3] > 0 and box[1] < height for box in m7))
    if blocked:
        problems.append(f"M7 obstructed in {blocked} of {len(channel_boxes)} channels")
    edges = [0] + [x for channel in channel_boxes for x in channel] + [width]
    open_m7 = sum(uncovered(m7, low, high) for low, high in zip(edges[0::2], edges[1::2]) if high > low)
    if open_m7 > 0:
        problems.append(f"M7 open outside the channels over {open_m7 / unit / unit:.1f} um2")
    m9 = supply_pins.get("M9", set())
    if m9 != {"POWER", "GROUND"}:
        problems.append("no " + " and no ".join(sorted({"POWER", "GROUND"} - m9)).lower() + " pin on M9")
    verdict = "; ".join(problems) if problems else "ok"
    print(f"ABSTRACT {len(channel_boxes)} channels: {verdict}")
EOF
env DATABASE="$database" ABSTRACT="$abstract" timeout 1800 openroad -python -no_init -exit "$work/channels.py" > "$work/channels.log" 2>&1 \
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

# ABSTRACT
# The abstract must obstruct M1 to M7 over the block except the channels, and
# carry both supply pins on M9.
if [ -z "$abstract" ]; then
  figure="$figure, no abstract given"
else
  line=$(grep '^ABSTRACT ' "$work/channels.log") || fail "no abstract result for $abstract, see $work/channels.log"
  detail=${line#*: }
  if [ "$detail" = ok ]; then
    figure="$figure, abstract $(basename "$abstract") ok"
  else
    problems="$problems, abstract $(basename "$abstract"): $detail"
  fi
fi

# VERDICT
[ -z "$problems" ] || fail "${problems#, }; ${figure#, }"
echo "PASS $name: ${figure#, }"
