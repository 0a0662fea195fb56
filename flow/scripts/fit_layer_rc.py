import os
import pathlib
import re
import sys

import numpy
import odb
from openroad import Design, Tech

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# A layer or cut with less than this share of the wire or vias keeps its kit value.
MIN_SHARE = 0.005

routed = pathlib.Path(os.environ["IN"])
rules = os.environ["RCX_RULES"]
current = pathlib.Path(os.environ["LAYER_RC"])
work = pathlib.Path(os.environ["WORK"])
work.mkdir(parents=True, exist_ok=True)
spef = work / "fit.spef"

# KIT VALUES
kit_resistance = {}
kit_capacitance = {}
supply_lines = []
in_supply = False
for line in current.read_text().splitlines():
    match = re.match(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
    if match:
        kit_resistance[match.group(1)] = float(match.group(2))
        kit_capacitance[match.group(1)] = float(match.group(3))
    match = re.match(r"set_layer_rc -via (\w+) -resistance (\S+)", line)
    if match:
        kit_resistance[match.group(1)] = float(match.group(2))
    if line.startswith("# SUPPLY MESH"):
        in_supply = True
    if in_supply:
        supply_lines.append(line)
missing = [name for name in ROUTING_LAYERS + CUT_LAYERS if name not in kit_resistance]
if missing:
    sys.exit(f"fit_layer_rc: {current} has no value for {', '.join(missing)}")

# EXTRACTION
tech = Tech()
design = Design(tech)
design.readDb(str(routed))
design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
design.evalTclString(f"write_spef {spef}")

# SPEF: total capacitance and summed resistance of each net, in fF and kohm
names = {}
capacitance = {}
resistance = {}
units = {"C": 1.0, "R": 1.0}
scale = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
section = None
net = None
with spef.open() as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*C_UNIT":
            units["C"] = float(fields[1]) * scale[fields[2].upper()]
        elif fields[0] == "*R_UNIT":
            units["R"] = float(fields[1]) * scale[fields[2].upper()]
        elif fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            net = names.get(fields[1], fields[1])
            capacitance[net] = float(fields[2]) * units["C"]
            resistance[net] = 0.0
            section = None
        elif fields[0] == "*RES":
            section = "res"
        elif re.match(r"^\*[A-Z_]+$", fields[0]):
            section = None
        elif section == "map" and re.match(r"^\*[0-9]+$", fields[0]) and len(fields) == 2:
            names[fields[0]] = fields[1].replace("\\", "")
        elif section == "res" and len(fields) == 4:
            resistance[net] += float(fields[3]) * units["R"]

# WIRE LENGTH BY LAYER AND VIAS BY CUT, signal and clock nets
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}


def cut_of(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


rows = []
for db_net in block.getNets():
    if db_net.getSigType() not in ("SIGNAL", "CLOCK") or db_net.isSpecial():
        continue
    wire = db_net.getWire()
    name = db_net.getName().replace("\\", "")
    if wire is None or name not in capacitance:
        continue
    lengths = dict.fromkeys(ROUTING_LAYERS, 0.0)
    vias = dict.fromkeys(CUT_LAYERS, 0)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                bottom, top = cut_of(shape)
                cut = "V" + bottom[1:]
                if cut in vias:
                    vias[cut] += 1
            else:
                layer = shape.getTechLayer().getName()
                if layer in lengths:
                    lengths[layer] += abs(shape.getDX() - shape.getDY()) / unit
    if sum(lengths.values()) > 0:
        rows.append((db_net.getSigType(), lengths, vias, capacitance[name], resistance[name]))
if len(rows) < 100:
    sys.exit(f"fit_layer_rc: only {len(rows)} routed nets with parasitics in {routed}")


# FIT
# Least squares over every net, without an intercept. A layer or cut with too
# little use, or whose fit comes out negative, is held at the kit value and
# taken out of the target before the rest is fitted again.
def fit(columns, matrix, target, kit, held):
    held = set(held)
    while True:
        free = [i for i, name in enumerate(columns) if name not in held]
        rest = target - sum((matrix[:, i] * kit[name] for i, name in enumerate(columns) if name in held),
                            numpy.zeros(len(target)))
        solution = numpy.linalg.lstsq(matrix[:, free], rest, rcond=None)[0] if free else []
        negative = [columns[i] for i, value in zip(free, solution) if value <= 0]
        if not negative:
            values = {name: kit[name] for name in held if name in columns}
            values.update({columns[i]: float(value) for i, value in zip(free, solution)})
            return values, held & set(columns)
        held.update(negative)


def little_used(columns, matrix):
    total = matrix.sum()
    return {name for i, name in enumerate(columns) if matrix[:, i].sum() < MIN_SHARE * total}


length_matrix = numpy.array([[row[1][layer] for layer in ROUTING_LAYERS] for row in rows])
via_matrix = numpy.array([[row[2][cut] for cut in CUT_LAYERS] for row in rows], dtype=float)
caps = numpy.array([row[3] for row in rows])
resistances = numpy.array([row[4] for row in rows])
few = little_used(ROUTING_LAYERS, length_matrix) | little_used(CUT_LAYERS, via_matrix)

fitted_capacitance, held_capacitance = fit(ROUTING_LAYERS, length_matrix, caps, kit_capacitance, few)
fitted_resistance, held_resistance = fit(ROUTING_LAYERS + CUT_LAYERS, numpy.hstack([length_matrix, via_matrix]),
                                         resistances, kit_resistance, few)


def residual(values, columns, matrix, target):
    model = sum(matrix[:, i] * values[name] for i, name in enumerate(columns))
    return float(numpy.sqrt(numpy.mean(((model - target) / numpy.maximum(target, 1e-9)) ** 2)))


capacitance_error = residual(fitted_capacitance, ROUTING_LAYERS, length_matrix, caps)
resistance_error = residual(fitted_resistance, ROUTING_LAYERS + CUT_LAYERS,
                            numpy.hstack([length_matrix, via_matrix]), resistances)


# Average wire RC of signal and of clock nets, from the fitted layers
def average(kind):
    chosen = [row[1] for row in rows if row[0] == kind]
    length = sum(sum(lengths.values()) for lengths in chosen)
    if length == 0:
        return None
    wire_resistance = sum(lengths[layer] * fitted_resistance[layer] for lengths in chosen for layer in ROUTING_LAYERS)
    wire_capacitance = sum(lengths[layer] * fitted_capacitance[layer] for lengths in chosen for layer in ROUTING_LAYERS)
    return wire_resistance / length, wire_capacitance / length


signal_average = average("SIGNAL")
clock_average = average("CLOCK")

# LAYER RC FILE
lines = ["# FITTED LAYER RC",
         "# Generated by flow/scripts/fit_layer_rc.py (make fit-layer-rc) from a routed database: not edited by hand.",
         f"# Least-squares fit to the extraction of {len(rows)} routed nets of this block, with a per-net RMS error",
         f"# of {100 * capacitance_error:.0f}% in capacitance and {100 * resistance_error:.0f}% in resistance. "
         "Entries marked kit had too little wire to fit."]
for layer in ROUTING_LAYERS:
    note = "  ;# kit" if layer in held_capacitance and layer in held_resistance else ""
    lines.append(f"set_layer_rc -layer {layer} -resistance {fitted_resistance[layer]:.5E} "
                 f"-capacitance {fitted_capacitance[layer]:.5E}{note}")
if signal_average:
    lines.append(f"set_wire_rc -signal -resistance {signal_average[0]:.5E} -capacitance {signal_average[1]:.5E}")
if clock_average:
    lines.append(f"set_wire_rc -clock -resistance {clock_average[0]:.5E} -capacitance {clock_average[1]:.5E}")
lines += ["", "# VIAS"]
for cut in CUT_LAYERS:
    note = "  ;# kit" if cut in held_resistance else ""
    lines.append(f"set_layer_rc -via {cut} -resistance {fitted_resistance[cut]:.5E}{note}")
lines.append("")
lines += supply_lines
output = pathlib.Path(os.environ.get("OUT", str(current)))
output.write_text("\n".join(lines).rstrip() + "\n")

for layer in ROUTING_LAYERS + CUT_LAYERS:
    capacitance_text = ""
    if layer in fitted_capacitance:
        capacitance_text = f"  C {kit_capacitance[layer]:.4g} -> {fitted_capacitance[layer]:.4g} fF/um"
    print(f"FIT {layer:3} R {kit_resistance[layer]:.4g} -> {fitted_resistance[layer]:.4g}{capacitance_text}")
print(f"FIT {len(rows)} nets, RMS error C {100 * capacitance_error:.1f}% R {100 * resistance_error:.1f}%, "
      f"written to {output}")
