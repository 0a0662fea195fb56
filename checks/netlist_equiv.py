import random
import re
import subprocess
import sys
from collections import defaultdict

TIED_PORTS = ("scan_en", "scan_mode")
UNCOMPARED_OUTPUTS = re.compile(r"^scan_out(\[\d+\])?$")

# The clock gate's statetable is not read by Yosys. Its latch is open while
# CLK is low and holds ENA or SE.
OWN_MODELS = [
    (re.compile(r"^ICG"), {
        "kind": "latch",
        "state": "IQ",
        "inverse": None,
        "groups": {"enable": "!CLK", "data_in": "ENA + SE"},
        "outputs": {"GCLK": "CLK * IQ"},
    }),
]


# LIBERTY
def tokens(text):
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', text, re.S):
        token = match.group(0)
        if token.startswith("/*") or token == "\\":
            continue
        yield token


def parse_group(stream):
    """Reads the statements of one group up to its closing brace."""
    attributes = {}
    groups = []
    words = []
    for token in stream:
        if token == "}":
            break
        if token == "(":
            arguments = []
            for inner in stream:
                if inner == ")":
                    break
                if inner != ",":
                    arguments.append(inner.strip('"'))
            words.append(arguments)
        elif token == "{":
            name = words[0]
            arguments = words[1] if len(words) > 1 and isinstance(words[1], list) else []
            body = parse_group(stream)
            groups.append((name, arguments, body))
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                attributes[words[0]] = words[2].strip('"') if isinstance(words[2], str) else words[2]
            words = []
        else:
            words.append(token)
    return {"attributes": attributes, "groups": groups}


def sequential_models(paths):
    models = {}
    unmodelled = []
    header = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            chunk = text[start:end]
            if not re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", chunk):
                continue
            own = [model for pattern, model in OWN_MODELS if pattern.search(name)]
            if own:
                models[name] = own[0]
                continue
            stream = tokens(chunk)
            for token in stream:
                if token == "{":
                    break
            cell = parse_group(stream)
            model = None
            outputs = {}
            for group, arguments, body in cell["groups"]:
                if group in ("ff", "latch") and model is None:
                    model = {
                        "kind": group,
                        "state": arguments[0],
                        "inverse": arguments[1] if len(arguments) > 1 else None,
                        "groups": {key: value for key, value in body["attributes"].items()
                                   if key in ("next_state", "clocked_on", "data_in", "enable", "clear", "preset")},
                    }
                elif group in ("ff_bank", "latch_bank", "statetable"):
                    model = "unmodelled"
                elif group == "pin" and body["attributes"].get("direction") == "output":
                    outputs[arguments[0]] = body["attributes"].get("function")
            if model is None or model == "unmodelled" or None in outputs.values():
                unmodelled.append(name)
                continue
            model["outputs"] = outputs
            models[name] = model
    return models, unmodelled


def verilog_expression(function, names):
    """Liberty function to Verilog, with each pin or state name replaced."""
    items = [match.group(0) for match in re.finditer(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)]
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = names[token]
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    return disjunction()


# NETLIST SIDES
class Registry:
    """Indices of free inputs and compare points, shared by both netlists."""

    def __init__(self):
        self.inputs = {}
        self.points = {}
        self.point_kind = {}

    def input(self, key):
        return self.inputs.setdefault(key, len(self.inputs))

    def point(self, key, kind):
        self.point_kind.setdefault(key, kind)
        return self.points.setdefault(key, len(self.points))


class Side:
    def __init__(self, instances, ports, models, registry, copies, copied):
        self.nets = {}
        self.assigns = []
        self.cells = []
        self.points = {}
        self.point_nets = {}
        self.registers = set()
        self.macro_pins = set()
        self.problems = []
        self.driver = {}
        self.drivers = defaultdict(int)
        self.loads = set()
        self.masters = {}

        for name, direction, net in ports:
            if direction == "INPUT":
                if net == "-":
                    continue
                self.drivers[net] += 1
                if name in TIED_PORTS:
                    self.assigns.append((self.net(net), "1'b0"))
                else:
                    self.assigns.append((self.net(net), f"i{registry.input(name)}"))
            elif direction == "OUTPUT":
                if UNCOMPARED_OUTPUTS.match(name):
                    continue
                if net == "-":
                    self.problems.append(f"output {name} unconnected")
                    continue
                self.add_point(registry, name, "output", self.net(net), [net])
            else:
                self.problems.append(f"port {name} is {direction}")

        for name, master, kind, pins in instances:
            if not pins:
                continue
            self.masters[name] = master
            if kind == "block":
                for pin, direction, net in pins:
                    key = f"{name}/{pin}"
                    self.macro_pins.add(key)
                    if direction == "INPUT":
                        if net == "-":
                            self.problems.append(f"input {key} unconnected")
                        else:
                            self.add_point(registry, key, "macro pin", self.net(net), [net])
                    elif direction == "OUTPUT":
                        if net != "-":
                            self.drivers[net] += 1
                            self.assigns.append((self.net(net), f"i{registry.input(key)}"))
                    else:
                        self.problems.append(f"macro pin {key} is {direction}")
            elif master in models:
                self.add_register(registry, name, models[master], pins, copies.get(name, name), copied.get(name, []))
            elif any(direction == "OUTPUT" for _, direction, _ in pins):
                connections = []
                for pin, direction, net in pins:
                    if net == "-":
                        if direction == "INPUT":
                            self.problems.append(f"input {name}/{pin} unconnected")
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] += 1
                        self.driver[net] = name
                    else:
                        self.loads.add(net)
                    connections.append(f".{pin}({self.net(net)})")
                self.cells.append(f"  {master} c{len(self.cells)} ({', '.join(connections)});")
        self.connections = {name: pins for name, _, _, pins in instances}

        for net in sorted(self.loads):
            if self.drivers[net] == 0:
                self.problems.append(f"net {net} has no driver")
        for net, count in self.drivers.items():
            if count > 1:
                self.problems.append(f"net {net} has {count} drivers")

    def add_register(self, registry, name, model, pins, original, twins):
        """State as a free input, Liberty groups as compare points, also under the names of its copies."""
        self.registers.add(name)
        names = {}
        nets = {}
        for pin, direction, net in pins:
            if direction != "INPUT":
                continue
            if net == "-":
                self.problems.append(f"input {name}/{pin} unconnected")
                names[pin] = "1'bx"
            else:
                names[pin] = self.net(net)
                nets[pin] = net

        state_pin = next((pin for pin, function in model["outputs"].items() if function == model["state"]),
                         model["state"])
        state = f"i{registry.input(f'{original}/{state_pin}')}"
        names[model["state"]] = state
        if model["inverse"]:
            names[model["inverse"]] = f"(~{state})"

        for owner in [name] + twins:
            for group, function in model["groups"].items():
                sources = [nets[pin] for pin in re.findall(r"\w+", function) if pin in nets]
                self.add_point(registry, f"{owner}/{group}", "register function",
                               verilog_expression(function, names), sources)
        for pin, direction, net in pins:
            if direction == "OUTPUT" and net != "-":
                self.drivers[net] += 1
                self.assigns.append((self.net(net), verilog_expression(model["outputs"][pin], names)))

    def net(self, name):
        return self.nets.setdefault(name, f"n{len(self.nets)}")

    def add_point(self, registry, key, kind, expression, sources):
        index = registry.point(key, kind)
        self.points[index] = expression
        self.point_nets[key] = sources
        self.loads.update(sources)

    def cone(self, nets):
        """Combinational cells behind the nets, up to ports, registers and macros."""
        found = {}
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            name = self.driver.get(net)
            if name is None or name in found:
                continue
            found[name] = self.masters[name]
            frontier.extend(net for _, direction, net in self.connections[name]
                            if direction == "INPUT" and net != "-")
        return found

    def write(self, path, module, inputs, points):
        with open(path, "w") as out:
            names = [f"i{index}" for index in inputs] + [f"p{index}" for index in points]
            out.write(f"module {module} (\n  " + ",\n  ".join(names) + ");\n")
            for index in inputs:
                out.write(f"  input i{index};\n")
            for index in points:
                out.write(f"  output p{index};\n")
            for net in self.nets.values():
                out.write(f"  wire {net};\n")
            for net, expression in self.assigns:
                out.write(f"  assign {net} = {expression};\n")
            for index in points:
                out.write(f"  assign p{index} = {self.points[index]};\n")
            out.write("\n".join(self.cells))
            out.write("\nendmodule\n")


def read_dump(path):
    instances = []
    ports = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "pin" and instances:
                instances[-1][3].append((fields[1], fields[2], fields[3]))
            elif len(fields) == 4 and fields[0] == "inst":
                instances.append((fields[1], fields[2], fields[3], []))
            elif len(fields) == 4 and fields[0] == "port":
                ports.append((fields[1], fields[2], fields[3]))
            else:
                raise ValueError(f"{path} line {number} not understood: {line.strip()}")
    return instances, ports


def find_copies(own, other, models, masters):
    """Registers only in one netlist, each with the register that it was copied from."""
    # A copy (gate_split1, gate_split1_side) shares its original's state. This
    # is sound because its groups are still proved equal to the original's.
    shared = own & other
    copies = {}
    for name in sorted(own - other):
        position = name.rfind("_")
        while position > 0:
            original = name[:position]
            if original in shared and models[masters[original]] == models[masters[name]]:
                copies[name] = original
                break
            position = name.rfind("_", 0, position)
    return copies


def build(liberty, reference_dump, check_dump):
    models, unmodelled = sequential_models(liberty)
    registry = Registry()
    dumps = [read_dump(reference_dump), read_dump(check_dump)]
    masters = [{name: master for name, master, _, _ in instances} for instances, _ in dumps]
    registers = [{name for name, master in side.items() if master in models} for side in masters]
    copies = [find_copies(registers[0], registers[1], models, masters[0]),
              find_copies(registers[1], registers[0], models, masters[1])]
    sides = []
    for number, (instances, ports) in enumerate(dumps):
        copied = defaultdict(list)
        for name, original in copies[1 - number].items():
            copied[original].append(name)
        side = Side(instances, ports, models, registry, copies[number], copied)
        used = {master for master in side.masters.values() if master in unmodelled}
        side.problems.extend(f"no model for sequential cell {master}" for master in sorted(used))
        side.copies = copies[number]
        sides.append(side)
    return registry, sides[0], sides[1]


def display(name):
    return name.replace("\\", "")


# CUT NETLISTS
def cut(work, reference_dump, check_dump, liberty):
    registry, reference, check = build(liberty, reference_dump, check_dump)
    inputs = sorted(registry.inputs.values())
    shared = sorted(set(reference.points) & set(check.points))
    reference.write(f"{work}/reference.v", "reference", inputs, shared)
    check.write(f"{work}/check.v", "check", inputs, shared)

    keys = {index: key for key, index in registry.points.items()}
    with open(f"{work}/points.txt", "w") as out:
        for index in shared:
            out.write(f"{index}\t{registry.point_kind[keys[index]]}\t{keys[index]}\n")
    unmatched = 0
    with open(f"{work}/unmatched.txt", "w") as out:
        for label, first, second in (("reference", reference, check), ("check", check, reference)):
            for name, original in sorted(first.copies.items()):
                out.write(f"register copy only in {label} {display(name)} of {display(original)}\n")
            for name in sorted(first.registers - second.registers - set(first.copies)):
                out.write(f"register only in {label} {display(name)}\n")
                unmatched += 1
            for key in sorted(first.macro_pins - second.macro_pins):
                out.write(f"macro pin only in {label} {display(key)}\n")
            for index in sorted(set(first.points) - set(second.points)):
                out.write(f"compare point only in {label} {display(keys[index])}\n")
        for label, side in (("reference", reference), ("check", check)):
            for problem in side.problems:
                out.write(f"problem in {label} {display(problem)}\n")

    counts = defaultdict(int)
    for index in shared:
        counts[registry.point_kind[keys[index]]] += 1
    with open(f"{work}/cut.txt", "w") as out:
        out.write(f"points {len(shared)}\n")
        for kind in ("register function", "macro pin", "output"):
            out.write(f"points_{kind.replace(' ', '_')} {counts[kind]}\n")
        out.write(f"inputs {len(inputs)}\n")
        out.write(f"registers_reference {len(reference.registers)}\n")
        out.write(f"registers_check {len(check.registers)}\n")
        out.write(f"register_copies {len(reference.copies) + len(check.copies)}\n")
        out.write(f"registers_unmatched {unmatched}\n")
        out.write(f"macro_pins_unmatched {len(reference.macro_pins ^ check.macro_pins)}\n")
        out.write(f"points_unmatched {len(set(reference.points) ^ set(check.points))}\n")
        out.write(f"problems {len(reference.problems) + len(check.problems)}\n")


# AIGER
def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    assert header[0] == b"aig"
    maximum, inputs, latches, outputs, ands = (int(field) for field in header[1:6])
    position = end + 1
    literals = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        literals.append(int(data[position:end].split()[0]))
        position = end + 1
    gates = []
    for number in range(ands):
        left = 2 * (inputs + latches + number + 1)
        deltas = []
        for _ in range(2):
            value = 0
            shift = 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        first = left - deltas[0]
        gates.append((left, first, first - deltas[1]))
    names = {}
    for line in data[position:].decode(errors="replace").split("\n"):
        if line == "c":
            break
        if line.startswith("o"):
            number, name = line[1:].split(" ", 1)
            names[int(number)] = name
    return inputs, latches, literals[latches:], gates, names


def encode(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def write_cone(path, inputs, gates, literal):
    """One output with the gates and inputs it depends on, renumbered."""
    fanin = {left: (first, second) for left, first, second in gates}
    needed = set()
    frontier = [literal & ~1]
    while frontier:
        node = frontier.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        if node in fanin:
            frontier.extend(value & ~1 for value in fanin[node])
    support = sorted(node for node in needed if node not in fanin)
    inner = sorted(node for node in needed if node in fanin)
    number = {0: 0}
    for position, node in enumerate(support + inner):
        number[node] = 2 * (position + 1)

    def renumbered(value):
        return number[value & ~1] | (value & 1)

    body = bytearray()
    for node in inner:
        first, second = sorted((renumbered(value) for value in fanin[node]), reverse=True)
        body += encode(number[node] - first) + encode(first - second)
    header = f"aig {len(support) + len(inner)} {len(support)} 0 1 {len(inner)}\n{renumbered(literal)}\n"
    open(path, "wb").write(header.encode() + bytes(body))


def simulate(inputs, gates, literals, rounds, width):
    """Outputs seen at 1 under random input values."""
    seen = set()
    pending = {number for number, literal in enumerate(literals) if literal > 1}
    mask = (1 << width) - 1
    generator = random.Random(1)
    for _ in range(rounds):
        value = [0] * (inputs + len(gates) + 1)
        for node in range(1, inputs + 1):
            value[node] = generator.getrandbits(width)
        for left, first, second in gates:
            a = value[first >> 1] ^ (mask if first & 1 else 0)
            b = value[second >> 1] ^ (mask if second & 1 else 0)
            value[left >> 1] = a & b
        for number in list(pending):
            literal = literals[number]
            if value[literal >> 1] ^ (mask if literal & 1 else 0):
                seen.add(number)
                pending.discard(number)
    return seen


# VERDICT
def verdict(work, reference_dump, check_dump, liberty, conflicts, timeout):
    kinds = {}
    keys = {}
    for line in open(f"{work}/points.txt"):
        index, kind, key = line.rstrip("\n").split("\t")
        kinds[int(index)] = kind
        keys[int(index)] = key
    # Yosys leaves constant outputs out of its map file, so the outputs are
    # named from the miter's own symbol table.
    names = read_aiger(f"{work}/miter.aig")[4]
    order = [int(names[number][len("cmp_p"):]) for number in range(len(names))]
    inputs, latches, literals, gates, _ = read_aiger(f"{work}/swept.aig")
    # Each miter output is 1 where its pair agrees.
    literals = [literal ^ 1 for literal in literals]
    if latches or len(literals) != len(order) or sorted(order) != sorted(keys):
        print(f"ERROR the swept miter has {len(literals)} outputs and {latches} latches for {len(keys)} compare points")
        return 1

    status = {}
    for number, literal in enumerate(literals):
        if literal == 0:
            status[number] = "proved"
        elif literal == 1:
            status[number] = "differs"
    for number in simulate(inputs, gates, literals, 4, 1024):
        status[number] = "differs"

    # Outputs left open by the sweep and by simulation get a SAT run each.
    remaining = [number for number in range(len(literals)) if number not in status]
    if remaining:
        script = []
        for number in remaining:
            path = f"{work}/cones/{number}.aig"
            write_cone(path, inputs, gates, literals[number])
            script.append(f"read {path}; strash; dsat -C {conflicts}")
        open(f"{work}/cones.abc", "w").write("\n".join(script) + "\n")
        try:
            result = subprocess.run(["yosys-abc", "-F", f"{work}/cones.abc"], capture_output=True, text=True,
                                    timeout=timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "timeout\n"
        open(f"{work}/cones.log", "w").write(output)

        # A cone that fails to read leaves the previous one loaded, so an
        # answer counts only where its read printed nothing else.
        answers = {}
        for chunk in output.split("abc - > read ")[1:]:
            lines = chunk.strip().split("\n")
            match = re.match(r"\S+/cones/(\d+)\.aig;", lines[0])
            if match and len(lines) == 2:
                answer = re.match(r"(UNSATISFIABLE|SATISFIABLE) +Time", lines[1])
                if answer:
                    answers[int(match.group(1))] = "proved" if answer.group(1) == "UNSATISFIABLE" else "differs"
        for number in remaining:
            if number in answers:
                status[number] = answers[number]
    for number in range(len(literals)):
        status.setdefault(number, "undecided")

    totals = defaultdict(int)
    with open(f"{work}/status.txt", "w") as out:
        for number, index in enumerate(order):
            totals[status[number]] += 1
            if status[number] != "proved":
                totals[f"{status[number]}_{kinds[index].replace(' ', '_')}"] += 1
                out.write(f"{status[number]}\t{kinds[index]}\t{display(keys[index])}\n")
    with open(f"{work}/verdict.txt", "w") as out:
        for name in ("proved", "differs", "undecided"):
            out.write(f"{name} {totals[name]}\n")
        for name, count in sorted(totals.items()):
            if "_" in name:
                out.write(f"{name} {count}\n")

    # Cones of the first differences, by instance name in each netlist
    failing = [number for number in range(len(literals)) if status[number] != "proved"]
    if failing:
        registry, reference, check = build(liberty, reference_dump, check_dump)
        with open(f"{work}/differences.txt", "w") as out:
            for number in failing[:20]:
                index = order[number]
                key = keys[index]
                left = reference.cone(reference.point_nets[key])
                right = check.cone(check.point_nets[key])
                only_left = sorted(set(left) - set(right))
                only_right = sorted(set(right) - set(left))
                changed = sorted(name for name in set(left) & set(right) if family(left[name]) != family(right[name]))
                out.write(f"POINT {display(key)} ({kinds[index]}, {status[number]}): cone of {len(left)} "
                          f"cells in the reference, {len(right)} in the check\n")
                for name in only_left[:12]:
                    out.write(f"  only in reference {display(name)} {left[name]}\n")
                for name in only_right[:12]:
                    out.write(f"  only in check {display(name)} {right[name]}\n")
                for name in changed[:12]:
                    out.write(f"  function changed {display(name)} {left[name]} -> {right[name]}\n")
    return 0


def family(master):
    return re.sub(r"x\d*(p\d+)?[A-Za-z]*_ASAP7_75t_[A-Z]+$", "", master)


if __name__ == "__main__":
    mode, work, reference_dump, check_dump = sys.argv[1:5]
    liberty = sys.argv[5].split(",")
    if mode == "cut":
        cut(work, reference_dump, check_dump, liberty)
    else:
        sys.exit(verdict(work, reference_dump, check_dump, liberty, int(sys.argv[6]), int(sys.argv[7])))
