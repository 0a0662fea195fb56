#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# COPY REGISTERS
# Bits per unit as the RTL declares them. A flop is named after its register,
# or after the output port that it drives.
UNITS = {
    "trs_packer": {
        "instances": 4,
        "groups": {
            "have_a_copy": (4, r"(g_macro_copy\[\d+\]\.)?have_a_copy(\[\d+\])?"),
            "empty_copy": (4, r"(g_macro_copy\[\d+\]\.)?empty_copy(\[\d+\])?"),
            "backlog_copy": (12, r"(g_macro_copy\[\d+\]\.)?backlog_copy(\[\d+\])*|wr_macro_backlog\[\d+\]"),
        },
    },
    "trs_stage_pool": {
        "instances": 2,
        "groups": {
            "arbiter_state": (35, r"g_arbiter\[\d+\]\.(full|half|pair)\[\d+\]|g_arbiter\[\d+\]\.last"),
            "write_enable": (4, r"write_enable\[\d+\]"),
            "read_enable": (4, r"read_enable\[\d+\]"),
            "write_address": (24, r"write_address(\[\d+\])+"),
            "read_address": (24, r"read_address(\[\d+\])+"),
        },
    },
}
MACROS = 4

# packer outputs that feed one staging macro each, and their bits per macro
MACRO_OUTPUTS = {"wr_macro_valid": 1, "wr_macro_flags": 2, "wr_macro_backlog": 3}

STD_CELL = re.compile(r"\w+_ASAP7_75t_[A-Z]+")
SEQUENTIAL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)\w*")
STD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SRAM = re.compile(r"fakeregfile_\w+|fakeram\w*")

MODULE = re.compile(r"^module\s+\\?(\S+?)\s*\(")
UNIT_NAME = re.compile(r"(\w+)\$\w+\.(\S+)")
TOKEN = re.compile(
    r"\s+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/"
    r"|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}:;,.=#])",
    re.S,
)
CONSTANT = "constant"


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL copy_registers: {message}")
    sys.exit(1)


# NETLIST PARSER
# Structural Verilog as Yosys writes it. Every net is kept per bit, and a
# statement that is not a declaration, assign or instance stops the check.
class Module:
    def __init__(self, name, text, first_line):
        self.name = name
        self.text = text
        self.first_line = first_line
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.output_ports = set()
        self.instances = {}
        self.assigns = []
        self.tokens = []
        self.position = 0
        self.tokenize()
        self.parse()
        del self.tokens

    def tokenize(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped, match.start()))
            elif name is not None:
                self.tokens.append(("word", name, match.start()))
            elif constant is not None:
                self.tokens.append(("constant", constant, match.start()))
            elif number is not None:
                self.tokens.append(("number", number, match.start()))
            elif symbol is not None:
                self.tokens.append(("symbol", symbol, match.start()))
        if position != len(self.text):
            self.error(position, f"unexpected text {self.text[position:position + 20]!r}")

    def error(self, offset, message):
        line = self.first_line + self.text.count("\n", 0, offset)
        raise ParseError(f"line {line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.error(len(self.text), f"module {self.name} ends early")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.error(token[2], f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "word"):
            self.error(token[2], f"expected a name, found {token[1]!r}")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.error(token[2], f"expected a number, found {token[1]!r}")
        return int(token[1])

    def bits(self, name, offset):
        if name not in self.widths:
            self.error(offset, f"undeclared net {name}")
        width = self.widths[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            width = token[1].split("'")[0]
            return [CONSTANT] * (int(width) if width else 32)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name, token[2])
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.take("]")
        declared = set(self.bits(name, token[2]))
        step = -1 if high >= low else 1
        selected = [f"{name}[{index}]" for index in range(high, low + step, step)]
        if not declared.issuperset(selected):
            self.error(token[2], f"select outside {name}")
        return selected

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.take()[1] != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            word = token[1] if token[0] == "word" else None
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration(word, token[2])
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error(token[2], "assign of unequal widths")
                self.assigns += zip(left, right)
            elif token[0] in ("name", "word"):
                self.instance(token[1], token[2])
            else:
                self.error(token[2], f"cannot parse statement at {token[1]!r}")
        if self.position != len(self.tokens):
            self.error(self.tokens[self.position][2], "text after endmodule")

    def declaration(self, kind, offset):
        if self.peek()[1] == "signed":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            width = (high, low)
        while True:
            name = self.identifier()
            if name in self.widths and self.widths[name] != width:
                self.error(offset, f"{name} declared with two widths")
            self.widths[name] = width
            if kind in ("input", "output", "inout"):
                if kind == "output":
                    self.output_ports.add(name)
                (self.outputs if kind == "output" else self.inputs).update(self.bits(name, offset))
            separator = self.take()
            if separator[1] == ";":
                break
            if separator[1] != ",":
                self.error(separator[2], f"expected ',' or ';', found {separator[1]!r}")

    def instance(self, cell, offset):
        if self.peek()[1] == "#":
            self.error(offset, f"parameters on instance of {cell}")
        name = self.identifier()
        if name in self.instances:
            self.error(offset, f"instance {name} twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


def read_netlist(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    spans = {}
    start = None
    for number, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            if start is not None:
                fail(f"line {number + 1}: module {match.group(1)} starts inside another")
            start = (match.group(1), number)
        elif line.startswith("endmodule"):
            if start is None:
                fail(f"line {number + 1}: endmodule outside a module")
            spans[start[0]] = (start[1], number)
            start = None
    if start is not None:
        fail(f"{path} ends inside module {start[0]}")
    if not spans:
        fail(f"no module in {path}")
    return lines, spans


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.kind = {}
        self.inputs_of = {}
        self.outputs_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            kind, outputs = classify(cell, pins, modules)
            self.kind[name] = kind
            self.inputs_of[name] = [bit for pin, bits in pins.items() if pin not in outputs for bit in bits]
            self.outputs_of[name] = [bit for pin, bits in pins.items() if pin in outputs for bit in bits]
            for pin, bits in pins.items():
                for bit in bits:
                    (self.drivers if pin in outputs else self.loads)[bit].append((name, pin))
        for number, (left, right) in enumerate(module.assigns):
            name = f"assign {number}"
            self.kind[name] = "logic"
            self.inputs_of[name] = [right]
            self.outputs_of[name] = [left]
            self.drivers[left].append((name, "Y"))
            self.loads[right].append((name, "A"))

    # Outputs, flops, macros and submodule pins that a net reaches through logic
    def forward(self, nets):
        reached = set()
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.module.outputs:
                reached.add(net)
            for name, pin in self.loads[net]:
                if self.kind[name] != "logic":
                    reached.add(f"{register_name(name)} pin {pin}")
                    continue
                for output in self.outputs_of[name]:
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return reached

    # Flops, macros, submodule pins, inputs and constants that drive a net through logic
    def backward(self, net):
        sources = set()
        seen = {net}
        stack = [net]
        while stack:
            net = stack.pop()
            if net == CONSTANT:
                sources.add(CONSTANT)
                continue
            if net in self.module.inputs:
                sources.add(f"input {net}")
            if not self.drivers[net] and net not in self.module.inputs:
                sources.add(f"undriven {net}")
            for name, pin in self.drivers[net]:
                if self.kind[name] != "logic":
                    sources.add(register_name(name))
                    continue
                if not self.inputs_of[name]:
                    sources.add(CONSTANT)
                for source in self.inputs_of[name]:
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
        return sources


def classify(cell, pins, modules):
    if STD_CELL.fullmatch(cell):
        if pins and not STD_OUTPUTS & set(pins):
            raise ParseError(f"{cell} has no known output among {sorted(pins)}")
        return ("flop" if SEQUENTIAL.match(cell) else "logic"), STD_OUTPUTS
    if SRAM.fullmatch(cell):
        return "macro", {pin for pin in pins if pin.endswith("_out")}
    if cell in modules:
        return "submodule", modules[cell].output_ports
    raise ParseError(f"cell {cell} is neither a kit cell, an SRAM nor a module of the netlist")


def register_name(instance):
    return instance.split("$")[0]


def load_module(name, lines, spans, cache):
    if name not in cache:
        first, last = spans[name]
        cache[name] = Module(name, "\n".join(lines[first:last + 1]), first + 1)
    return cache[name]


def graph_of(name, lines, spans, cache):
    module = load_module(name, lines, spans, cache)
    for cell, pins in module.instances.values():
        if cell in spans and not STD_CELL.fullmatch(cell):
            load_module(cell, lines, spans, cache)
    return Graph(module, cache)


# PACKER COPIES
# Copy m may reach only macro m's bits of the macro outputs, and every one of
# those bits must be driven by a copy of macro m and by no other copy.
def copy_macro(register):
    match = re.fullmatch(r"g_macro_copy\[(\d+)\]\.(have_a_copy|empty_copy|backlog_copy(\[\d+\])?)", register)
    if match:
        return int(match.group(1))
    match = re.fullmatch(r"(have_a_copy|empty_copy)\[(\d+)\]", register)
    if match:
        return int(match.group(2))
    match = re.fullmatch(r"(backlog_copy|wr_macro_backlog)\[(\d+)\]", register)
    if match:
        return int(match.group(2)) // 3
    return None


def macro_bits(macro):
    return {f"{port}[{width * macro + bit}]" for port, width in MACRO_OUTPUTS.items() for bit in range(width)}


def check_packer(instance, graph):
    faults = []
    copies = {}
    for name, kind in graph.kind.items():
        macro = copy_macro(register_name(name)) if kind == "flop" else None
        if macro is not None:
            copies[name] = macro
    for name, macro in sorted(copies.items()):
        reached = graph.forward(graph.outputs_of[name])
        register = register_name(name)
        if not reached & macro_bits(macro):
            faults.append(f"{instance} {register} reaches no bit of macro {macro}")
        stray = sorted(reached - macro_bits(macro))
        if stray:
            faults.append(f"{instance} {register} reaches {', '.join(stray)}")
    macro_of = {register_name(name): macro for name, macro in copies.items()}
    for macro in range(MACROS):
        for bit in sorted(macro_bits(macro)):
            if bit not in graph.module.outputs:
                faults.append(f"{instance} has no output {bit}")
                continue
            drivers = {macro_of[source] for source in graph.backward(bit) if source in macro_of}
            if drivers != {macro}:
                faults.append(f"{instance} {bit} is driven by copies of macros {sorted(drivers)}, not {macro} alone")
    return faults


# POOL ENABLES
# Each staging macro's enable pins come only from their own enable register,
# through the wrapper and any buffers.
def check_pool(instance, graph, lines, spans, cache):
    faults = []
    for macro in range(MACROS):
        stage = f"g_macro[{macro}].stage"
        if stage not in graph.module.instances:
            faults.append(f"{instance} has no instance {stage}")
            continue
        cell, pins = graph.module.instances[stage]
        if cell not in spans:
            faults.append(f"{instance} {stage} is a {cell}, which the netlist does not define")
            continue
        wrapper = graph_of(cell, lines, spans, cache)
        sram = [name for name, (kind, _) in wrapper.module.instances.items() if SRAM.fullmatch(kind)]
        if len(sram) != 1:
            faults.append(f"{instance} {stage} holds {len(sram)} SRAM instances")
            continue
        sram_pins = wrapper.module.instances[sram[0]][1]
        for port, sram_pin, register in (("wen", "wen_in", "write_enable"), ("ren", "ren_in", "read_enable")):
            expected = f"{register}[{macro}]"
            inside = set().union(*(wrapper.backward(bit) for bit in sram_pins.get(sram_pin, [])))
            if inside != {f"input {port}"}:
                faults.append(f"{instance} {stage} pin {sram_pin} is driven from {sorted(inside) or 'nothing'}")
            bits = pins.get(port, [])
            if len(bits) != 1:
                faults.append(f"{instance} {stage} pin {port} has {len(bits)} bits")
                continue
            sources = graph.backward(bits[0])
            flops = [name for name, kind in graph.kind.items() if kind == "flop" and register_name(name) == expected]
            if sources != {expected} or len(flops) != 1:
                faults.append(f"{instance} {stage} pin {port} is driven from {sorted(sources)}, not the flop {expected}")
    return faults


def main():
    if len(sys.argv) != 2:
        fail("usage: copy_registers.py NETLIST")
    netlist = sys.argv[1]
    lines, spans = read_netlist(netlist)
    cache = {}

    units = defaultdict(list)
    for name in spans:
        match = UNIT_NAME.fullmatch(name)
        if match and match.group(1) in UNITS:
            units[match.group(1)].append((match.group(2), name))

    # COUNTS AGAINST THE RTL
    faults = []
    graphs = {}
    print(f"{'unit':32} {'group':16} netlist  rtl")
    for kind, spec in UNITS.items():
        if len(units[kind]) != spec["instances"]:
            faults.append(f"{len(units[kind])} {kind} units, the RTL has {spec['instances']}")
        for instance, name in sorted(units[kind]):
            graph = graph_of(name, lines, spans, cache)
            graphs[instance] = (kind, graph)
            flops = {register_name(cell) for cell, cell_kind in graph.kind.items() if cell_kind == "flop"}
            for group, (declared, pattern) in spec["groups"].items():
                found = sum(1 for flop in flops if re.fullmatch(pattern, flop))
                print(f"{instance:32} {group:16} {found:7} {declared:4}")
                if found < declared:
                    faults.append(f"{instance} {group} {found} of {declared}")

    # LOADS OF EACH COPY
    for instance, (kind, graph) in sorted(graphs.items()):
        if kind == "trs_packer":
            found = check_packer(instance, graph)
        else:
            found = check_pool(instance, graph, lines, spans, cache)
        print(f"{instance:32} {'macro loads':16} {'faults' if found else 'own macro only'}")
        faults += found

    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} faults, the first: {faults[0]}")
    print(f"PASS copy_registers: every copy register of {len(graphs)} units in {netlist} is its own flop and feeds only its own macro")


try:
    main()
except ParseError as error:
    fail(f"cannot parse {sys.argv[1]}: {error}")
except Exception as error:
    fail(f"stopped on {error!r}")
