#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py : changed registers and their fan-in cones
# ----------------------------------------------------------------------------
#
# usage: cones.py OLD_NETLIST NEW_NETLIST MODULE LIBERTY OUT_TCL OUT_REPORT
#
# Both netlists come from the same synthesis settings. A register of the new
# netlist is changed when its data cone, read back to register outputs, module
# ports, tie cells and outputs of submodules (the synchronisers), differs
# from the old netlist's. The cones of changed
# and new registers are written as a Tcl patch for eco/change.tcl.

import random
import re
import sys
from pathlib import Path

old_path, new_path, module, liberty_path, tcl_path, report_path = sys.argv[1:7]

# ============================================================================
# Liberty pin directions
# ============================================================================

outputs = {}
functions = {}
cell = None
text = Path(liberty_path).read_text()
for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', text):
    if match.group(1):
        cell = match.group(1)
        outputs.setdefault(cell, set())
    elif cell and re.search(r'direction\s*:\s*"?output', match.group(3)):
        outputs[cell].add(match.group(2))
        function = re.search(r'function\s*:\s*"([^"]*)"', match.group(3))
        if function:
            expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, match.group(2))] = expression

# ============================================================================
# Netlist reader
# ============================================================================

CELL = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def read_module(path):
    text = Path(path).read_text()
    start = text.index(f"module \\{module}$")
    body = text[start:text.index("\nendmodule", start)]
    header = body[:body.index(";")]
    ports = {}
    for direction, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);', body, re.M):
        ports[name] = direction
    cells = {}
    for master, name, pins in CELL.findall(body):
        name = name.strip().lstrip("\\")
        cells[name] = (master, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)})
    return header, ports, cells


def is_register(master):
    return "dfrbp" in master


def register_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path):
        self.header, self.ports, self.cells = read_module(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if is_register(master)}
        self.memo = {}

    def port_of(self, net):
        bare = net.split("[")[0]
        if bare in self.ports and self.ports[bare] == "input":
            return net
        return None

    # Value of a net as bits over the random vectors; leaves are drawn by name
    def value(self, net, leaves, cache):
        if net in cache:
            return cache[net]
        if net in ("1'h0", "1'h1"):
            result = MASK if net == "1'h1" else 0
        elif self.port_of(net) or net not in self.driver:
            result = leaf(net, leaves)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if is_register(master):
                result = leaf(f"{register_name(name)}.{pin}", leaves)
            else:
                inputs = {p: self.value(n, leaves, cache) for p, n in pins.items()
                          if p not in outputs[master]}
                function = functions[(master, pin)]
                if function in ("0", "1"):
                    result = MASK if function == "1" else 0
                else:
                    result = eval(function, {}, inputs) & MASK
        cache[net] = result
        return result

    def data_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"}


VECTORS = 8192
MASK = (1 << VECTORS) - 1


def leaf(name, leaves):
    if name not in leaves:
        leaves[name] = random.getrandbits(VECTORS)
    return leaves[name]


old = Netlist(old_path)
new = Netlist(new_path)
random.seed(1)
leaves = {}
old_cache = {}
new_cache = {}

# ============================================================================
# Changed and new registers
# ============================================================================

changed = []
changed_pins = {}
added = []
for base, name in sorted(new.registers.items()):
    if base not in old.registers:
        added.append(base)
        continue
    old_name = old.registers[base]
    new_pins = {pin: new.value(net, leaves, new_cache) for pin, net in new.data_pins(name).items()}
    old_pins = {pin: old.value(net, leaves, old_cache) for pin, net in old.data_pins(old_name).items()}
    if new_pins != old_pins:
        changed.append(base)
        changed_pins[base] = [pin for pin in new_pins if new_pins[pin] != old_pins.get(pin)]
removed = sorted(set(old.registers) - set(new.registers))
if removed:
    sys.exit(f"cones.py: registers removed by the change, which the ECO does not handle: {removed}")

# ============================================================================
# Cones of changed and new registers
# ============================================================================

# Cells are copied without the buffers; a net is named by the cell that
# drives it, or by the register, port or tie that it reads back to.
copied = {}
order = []


boundary = {}


def reference(net):
    if net in ("1'h0", "1'h1"):
        sys.exit(f"cones.py: constant {net} on a cell pin")
    if new.port_of(net) or net not in new.driver:
        boundary[net] = None
        return f"signal {net}"
    name, pin = new.driver[net]
    master, pins = new.cells[name]
    if is_register(master):
        return f"register {register_name(name)} {pin}"
    if re.sub(r"_\d+$", "", master) == "sg13g2_buf":
        return reference(pins["A"])
    visit(name)
    return f"cell {name} {pin}"


def visit(name):
    if name in copied:
        return
    copied[name] = None
    master, pins = new.cells[name]
    copied[name] = (master, {pin: reference(net) for pin, net in sorted(pins.items())
                             if pin not in outputs[master]})
    order.append(name)


targets = {}
for base in changed + added:
    name = new.registers[base]
    pins = new.data_pins(name)
    if base in changed:
        pins = {pin: pins[pin] for pin in changed_pins[base]}
    targets[base] = (new.cells[name][0], {pin: reference(net) for pin, net in pins.items()})

# ============================================================================
# Boundary signals
# ============================================================================

# A port or submodule output is found in the database on a pin that reads it
# in the old netlist, or else by the net of the parent module that the new
# netlist connects to the port.
text = Path(new_path).read_text()
instance = re.search(r"\\%s\$\S+\s+(\S+)\s*\((.*?)\);" % module, text, re.S)
parent = dict(PIN.findall(instance.group(2))) if instance else {}
prefix = instance.group(1).rsplit(".", 1)[0].replace(".", "/") if instance else ""
for net in boundary:
    anchors = [f"{name} {pin}" for name, pin in old.loads.get(net, [])
               if re.sub(r"_\d+$", "", old.cells[name][0]) != "sg13g2_buf"]
    bare = net.split("[")[0]
    if bare in new.ports:
        outer = parent.get(bare, "").strip().lstrip("\\")
        index = net[len(bare):]
        flat = f"u_core/{outer}{index}" if outer else ""
    else:
        flat = f"u_core/u_spi_regs/{net}"
    boundary[net] = (flat, anchors[:40])

# ============================================================================
# Tcl patch and report
# ============================================================================

with open(tcl_path, "w") as tcl:
    tcl.write("# Generated by eco/cones.py from the old and new synthesised netlists\n")
    for net, (flat, anchors) in boundary.items():
        tcl.write(f"eco_signal {{{net}}} {{{flat}}} {{{' '.join('{' + a + '}' for a in anchors)}}}\n")
    for base in added:
        tcl.write(f"eco_register {{{base}}} {{{new.registers[base]}}} {targets[base][0]}\n")
    for name in order:
        master, pins = copied[name]
        tcl.write(f"eco_cell {{{name}}} {master} {{\n")
        for pin, ref in pins.items():
            tcl.write(f"    {pin} {{{ref}}}\n")
        tcl.write("}\n")
    for base in changed:
        master, pins = targets[base]
        for pin, ref in pins.items():
            tcl.write(f"eco_rewire {{{base}}} {pin} {{{ref}}}\n")
    for base in added:
        master, pins = targets[base]
        for pin, ref in pins.items():
            tcl.write(f"eco_rewire {{{base}}} {pin} {{{ref}}}\n")

with open(report_path, "w") as report:
    report.write(f"module              {module}\n")
    report.write(f"registers old/new   {len(old.registers)} / {len(new.registers)}\n")
    report.write(f"changed registers   {len(changed)}: {' '.join(changed)}\n")
    report.write(f"new registers       {len(added)}: {' '.join(added)}\n")
    report.write(f"cone cells copied   {len(order)}\n")
    kinds = {}
    for name in order:
        kinds[copied[name][0]] = kinds.get(copied[name][0], 0) + 1
    for master in sorted(kinds):
        report.write(f"    {master:24s} {kinds[master]}\n")
print(Path(report_path).read_text(), end="")
