#!/usr/bin/env python3
"""Behavioural cell models from Liberty"""

import argparse
import re
import sys

# Attributes may end at a newline without a semicolon, as in the SRAM views
TOKEN = re.compile(r'''
    \s*(?:
      (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<close>\})
    | (?P<simple>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))
    | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>[^)]*)\)\s*;
    )''', re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Read a Liberty file into a tree of groups
def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"{path}: cannot parse near: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
    return root


# Translate a Liberty Boolean expression into Verilog
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                sys.exit(f"unbalanced expression: {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"{result} ^ {primary()}"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {exclusive()}"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {conjunction()}"
        return result

    result = disjunction()
    if position != len(tokens):
        sys.exit(f"cannot translate expression: {text}")
    return result


# Turn an asynchronous clear or preset condition into its event
def async_event(condition):
    match = re.fullmatch(r"\s*(?:!\s*([A-Za-z_]\w*)|([A-Za-z_]\w*)\s*')\s*", condition)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*", condition)
    if match:
        return f"posedge {match.group(1)}"
    sys.exit(f"unsupported asynchronous condition: {condition}")


# List a cell's ports with their widths
def cell_ports(cell, types):
    ports = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output", "inout"):
            ports.append((pin.args[0], direction, ""))
    for bus in cell.find("bus"):
        bus_type = types[bus.attributes["bus_type"]]
        direction = bus.attributes.get("direction")
        if direction is None:
            direction = bus.find("pin")[0].attributes["direction"]
        ports.append((bus.args[0], direction, f"[{bus_type['bit_from']}:{bus_type['bit_to']}] "))
    return ports


# Write one cell's module
def cell_model(cell, types):
    name = cell.args[0]
    ports = cell_ports(cell, types)
    lines = [f"module {name} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, width in ports:
        lines.append(f"  {direction} {width}{port};")

    # Storage
    for ff in cell.find("ff"):
        state, inverse = ff.args
        clock = ff.attributes["clocked_on"].strip()
        falling = clock.endswith("'") or clock.startswith("!")
        clock_pin = clock.strip("!'")
        events = [f"negedge {clock_pin}" if falling else f"posedge {clock_pin}"]
        body = []
        if "clear" in ff.attributes:
            events.append(async_event(ff.attributes["clear"]))
            body.append(f"if ({verilog_expression(ff.attributes['clear'])}) {state} <= 1'b0;")
        if "preset" in ff.attributes:
            events.append(async_event(ff.attributes["preset"]))
            body.append(f"if ({verilog_expression(ff.attributes['preset'])}) {state} <= 1'b1;")
        body.append(f"{state} <= {verilog_expression(ff.attributes['next_state'])};")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))
        lines.append(f"  wire {inverse} = ~{state};")
    for latch in cell.find("latch"):
        state, inverse = latch.args
        lines.append(f"  reg {state};")
        lines.append("  always_latch")
        if "clear" in latch.attributes:
            lines.append(f"    if ({verilog_expression(latch.attributes['clear'])}) {state} = 1'b0;")
            lines.append(f"    else if ({verilog_expression(latch.attributes['enable'])}) "
                         f"{state} = {verilog_expression(latch.attributes['data_in'])};")
        else:
            lines.append(f"    if ({verilog_expression(latch.attributes['enable'])}) "
                         f"{state} = {verilog_expression(latch.attributes['data_in'])};")
        lines.append(f"  wire {inverse} = ~{state};")

    # Integrated clock gate, which Liberty gives as a state table
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit(f"{name}: unsupported clock gate {gating}")
        roles = {}
        for pin in cell.find("pin"):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if role in pin.attributes:
                    roles[role] = pin.args[0]
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable += f" | {roles['clock_gate_test_pin']}"
        lines.append("  reg enable_latched;")
        lines.append(f"  always_latch if (!{clock}) enable_latched = {enable};")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;")
        return "\n".join(lines + ["endmodule", ""])

    # Outputs, or a stub for a macro without functions
    for port, direction, width in ports:
        if direction != "output":
            continue
        pin = [pin for pin in cell.find("pin") if pin.args[0] == port]
        function = pin[0].attributes.get("function") if pin else None
        if function:
            lines.append(f"  assign {port} = {verilog_expression(function)};")
        else:
            lines.append(f"  assign {port} = '0;")
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that a netlist defines")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Collect the masters that the netlists instantiate
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    used = set()
    for path in arguments.netlist:
        with open(path) as stream:
            used.update(instance.findall(stream.read()))
    used -= {"module", "input", "output", "wire", "assign"} | set(arguments.skip)

    # Write a model of each used cell
    models = {}
    for path in arguments.liberty:
        library = parse_liberty(path).children[0]
        types = {group.args[0]: group.attributes for group in library.find("type")}
        for cell in library.find("cell"):
            if cell.args[0] in used and cell.args[0] not in models:
                models[cell.args[0]] = cell_model(cell, types)
    missing = used - set(models)
    if missing:
        sys.exit(f"no Liberty view for: {' '.join(sorted(missing))}")
    with open(arguments.output, "w") as stream:
        stream.write("`timescale 1ns / 1ps\n\n")
        stream.write("\n".join(models[name] for name in sorted(models)))
    print(f"cell_models: {len(models)} models in {arguments.output}")


if __name__ == "__main__":
    main()
