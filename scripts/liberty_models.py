#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_models.py : zero-delay Verilog cell models from Liberty
# ----------------------------------------------------------------------------
"""Usage: liberty_models.py LIBERTY NETLIST OUTPUT

Writes a model for every Liberty cell that NETLIST instantiates. Registers
are written as nonblocking always blocks, so a register behind a deeper
branch of the clock tree takes the value of the cycle before, as on silicon.
"""

import re
import sys

# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.!\'+\-*&|^]+|[(){}:;,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token == "\\\n":
            continue
        if token.startswith('"'):
            token = token[1:-1]
        yield token


def parse(stream):
    """Parses a group body up to its closing brace."""
    stack = [Group("root", [])]
    pending = []
    for token in stream:
        if token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1].attributes[pending[0]] = " ".join(pending[2:])
            elif len(pending) >= 2 and pending[1] == "(":
                arguments = [item for item in pending[2:] if item not in (",", ")")]
                stack[-1].attributes[pending[0]] = arguments
            pending = []
        elif token == "{":
            arguments = [item for item in pending[2:] if item not in (",", ")")]
            group = Group(pending[0], arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        else:
            pending.append(token)
    return stack[0]


# ============================================================================
# Boolean functions
# ============================================================================

EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^])")


def verilog_expression(text):
    """Liberty function text to a Verilog expression (! ' * & + | ^, juxtaposed AND)."""
    items = EXPRESSION.findall(text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise ValueError(f"function not understood: {text}")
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
            value = f"~{primary()}"
        elif token == "(":
            value = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced parentheses: {text}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"function not understood: {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}) ^ ({conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = disjunction()
    if position != len(items):
        raise ValueError(f"function not understood: {text}")
    return result


def edge(text):
    """Asynchronous control to (edge, condition): RESET_B' gives negedge RESET_B."""
    match = re.fullmatch(r"\s*(?:!\s*([A-Za-z_]\w*)|([A-Za-z_]\w*)\s*')\s*", text)
    if match:
        name = match.group(1) or match.group(2)
        return f"negedge {name}", f"~{name}"
    match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*", text)
    if match:
        return f"posedge {match.group(1)}", match.group(1)
    raise ValueError(f"asynchronous control not understood: {text}")


# ============================================================================
# Models
# ============================================================================

def model(cell):
    pins = [pin for pin in cell.children("pin") if pin.value("direction") in ("input", "output", "inout")]
    names = [pin.args[0] for pin in pins]
    lines = [f"module {cell.args[0]} ({', '.join(names)});"]
    for pin in pins:
        lines.append(f"  {pin.value('direction')} {pin.args[0]};")

    registers = cell.children("ff")
    latches = cell.children("latch")
    gate_kind = cell.value("clock_gating_integrated_cell")

    if gate_kind:
        if not gate_kind.startswith("latch_posedge"):
            raise ValueError(f"{cell.args[0]}: clock gate {gate_kind} not modelled")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if pin.value(key) == "true":
                    role[key] = pin.args[0]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += [
            "  reg enable_latched;",
            "  always_latch begin",
            f"    if (!{clock}) enable_latched = {enable};",
            "  end",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;",
        ]
    elif registers or latches:
        group = (registers or latches)[0]
        state, state_n = group.args[0], group.args[1]
        lines += [f"  reg {state};", f"  wire {state_n} = ~{state};"]
        clear = group.value("clear")
        preset = group.value("preset")
        both = group.value("clear_preset_var1", "L")
        both = "1'b1" if both == "H" else "1'b0"
        if registers:
            events = [f"posedge {group.value('clocked_on')}"] if re.fullmatch(r"\w+", group.value("clocked_on")) \
                else None
            if events is None:
                raise ValueError(f"{cell.args[0]}: clock {group.value('clocked_on')} not modelled")
            branches = []
            if clear and preset:
                clear_edge, clear_condition = edge(clear)
                preset_edge, preset_condition = edge(preset)
                events += [clear_edge, preset_edge]
                branches += [f"if ({clear_condition} & {preset_condition}) {state} <= {both};",
                             f"else if ({clear_condition}) {state} <= 1'b0;",
                             f"else if ({preset_condition}) {state} <= 1'b1;"]
            elif clear:
                clear_edge, clear_condition = edge(clear)
                events.append(clear_edge)
                branches.append(f"if ({clear_condition}) {state} <= 1'b0;")
            elif preset:
                preset_edge, preset_condition = edge(preset)
                events.append(preset_edge)
                branches.append(f"if ({preset_condition}) {state} <= 1'b1;")
            next_state = verilog_expression(group.value("next_state"))
            branches.append(("else " if branches else "") + f"{state} <= {next_state};")
            lines.append(f"  always @({' or '.join(events)}) begin")
            lines += [f"    {branch}" for branch in branches]
            lines.append("  end")
        else:
            lines.append("  always_latch begin")
            branch = "if"
            if clear:
                lines.append(f"    {branch} ({verilog_expression(clear)}) {state} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} ({verilog_expression(preset)}) {state} <= 1'b1;")
                branch = "else if"
            lines.append(f"    {branch} ({verilog_expression(group.value('enable'))}) "
                         f"{state} <= {verilog_expression(group.value('data_in'))};")
            lines.append("  end")
    elif cell.children("statetable"):
        raise ValueError(f"{cell.args[0]}: state table not modelled")

    for pin in pins:
        function = pin.value("function")
        if pin.value("direction") != "output" or function is None:
            continue
        expression = verilog_expression(function)
        three_state = pin.value("three_state")
        if three_state:
            expression = f"({verilog_expression(three_state)}) ? 1'bz : ({expression})"
        lines.append(f"  assign {pin.args[0]} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    liberty_file, netlist_file, output_file = sys.argv[1:]

    with open(netlist_file) as handle:
        netlist = handle.read()
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", netlist, flags=re.M))

    with open(liberty_file) as handle:
        library = parse(tokens(handle.read()))
    libraries = library.children("library")
    if len(libraries) != 1:
        sys.exit(f"liberty_models: no library group in {liberty_file}")
    cells = {cell.args[0]: cell for cell in libraries[0].children("cell")}

    written = 0
    with open(output_file, "w") as output:
        output.write(f"// Generated by scripts/liberty_models.py from {liberty_file}; do not edit.\n")
        output.write("`timescale 1ns/10ps\n\n")
        for name in sorted(used & set(cells)):
            try:
                output.write(model(cells[name]) + "\n")
            except (ValueError, KeyError, TypeError) as error:
                sys.exit(f"liberty_models: {name}: {error}")
            written += 1
    if written == 0:
        sys.exit(f"liberty_models: no cell of {netlist_file} found in {liberty_file}")
    print(f"liberty_models: {written} cell models from {liberty_file}")


if __name__ == "__main__":
    main()
