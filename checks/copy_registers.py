#!/usr/bin/env python3
import re
import sys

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

FLOP = re.compile(r"^\s*(A?S?DFF\w*|SDF\w+|ASYNC_DFF\w+)_ASAP7_75t_[A-Z]+\s+\\?(\S+?)(\$\S*)?\s*\($")
MODULE = re.compile(r"^module\s+\\?(\w+)\$\w+\.(\S+)\s*\(")


def fail(message):
    print(f"FAIL copy_registers: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: copy_registers.py NETLIST")
netlist = sys.argv[1]
try:
    with open(netlist) as handle:
        lines = handle.read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {netlist}: {error}")

# FLOPS OF EACH UNIT
flops = {}
unit = None
for number, line in enumerate(lines, 1):
    match = MODULE.match(line)
    if match:
        if unit:
            fail(f"line {number}: module {match.group(2)} starts inside {unit[1]}")
        unit = (match.group(1), match.group(2)) if match.group(1) in UNITS else None
        if unit:
            flops[unit] = set()
    elif line.startswith("endmodule"):
        unit = None
    elif unit:
        match = FLOP.match(line)
        if match:
            flops[unit].add(match.group(2))
if unit:
    fail(f"{netlist} ends inside module {unit[1]}")

# COUNTS AGAINST THE RTL
missing = []
print(f"{'unit':32} {'group':16} netlist  rtl")
for module, spec in UNITS.items():
    instances = sorted(name for kind, name in flops if kind == module)
    if len(instances) != spec["instances"]:
        missing.append(f"{len(instances)} {module} units, the RTL has {spec['instances']}")
    for instance in instances:
        for group, (declared, pattern) in spec["groups"].items():
            found = sum(1 for flop in flops[(module, instance)] if re.fullmatch(pattern, flop))
            print(f"{instance:32} {group:16} {found:7} {declared:4}")
            if found < declared:
                missing.append(f"{instance} {group} {found} of {declared}")

if missing:
    fail("; ".join(missing))
print(f"PASS copy_registers: every copy register of {sum(spec['instances'] for spec in UNITS.values())} units in {netlist}")
