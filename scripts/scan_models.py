#!/usr/bin/env python3
# Cell models from Liberty
import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
TYPE = re.compile(r"^\s*type\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\}", re.M | re.S)
TOKEN = re.compile(r'\\\n|\n|[ \t\r]+|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Parse one cell's text into groups
# A simple attribute ends at its semicolon or at the end of its line, because
# some cells of the kit leave out the semicolon after the area.
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\\\n" or (token.isspace() and token != "\n"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(stream):
            name = stream[position]
            position += 1
            if name == "}":
                return
            if name in (";", "\n"):
                continue
            following = stream[position] if position < len(stream) else ";"
            if following == ":":
                value = []
                position += 1
                while position < len(stream) and stream[position] not in (";", "}", "\n"):
                    value.append(stream[position])
                    position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                position += 1
                args = []
                while stream[position] != ")":
                    if stream[position] not in (",", "\n"):
                        args.append(stream[position])
                    position += 1
                position += 1
                while position < len(stream) and stream[position] == "\n":
                    position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)

    root = Group("root", [])
    group_body(root)
    return root


# Translate a Liberty boolean into Verilog
def expression(text, names, cell):
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']|\S", text):
        operand = re.match(r"[A-Za-z_0-9]", token) is not None
        if (operand or token in "(!") and previous is not None and (re.match(r"[A-Za-z_0-9]", previous) or previous == ")"):
            out.append("&")
        if token == "'":
            raise SystemExit(f"scan_models: {cell}: postfix inversion in '{text}' is not handled")
        if operand and token not in ("0", "1") and token not in names:
            raise SystemExit(f"scan_models: {cell}: unknown name {token} in '{text}'")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


# Write one cell's module
def model(name, cell, types, blackbox):
    ports = []
    declarations = []
    body = []
    pins = {}
    for group in cell.groups:
        if group.kind == "pin" and group.attributes.get("direction") in ("input", "output", "inout"):
            pins[group.args[0]] = group
            ports.append(group.args[0])
            declarations.append(f"  {group.attributes['direction']} {group.args[0]};")
        elif group.kind == "bus":
            kind = types[group.attributes["bus_type"]]
            pins[group.args[0]] = group
            ports.append(group.args[0])
            declarations.append(f"  {group.attributes['direction']} [{kind['bit_from']}:{kind['bit_to']}] {group.args[0]};")
    if not ports:
        raise SystemExit(f"scan_models: {name}: no pins read")
    names = set(pins)

    # State
    for group in cell.find("ff"):
        state, inverse = group.args
        names |= {state, inverse}
        attributes = group.attributes
        if "clear" in attributes or "preset" in attributes:
            raise SystemExit(f"scan_models: {name}: flops with clear or preset are not handled")
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip("() ")
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @({edge} {clock}) {state} <= {expression(attributes['next_state'], names, name)};")
    for group in cell.find("latch"):
        state, inverse = group.args
        names |= {state, inverse}
        attributes = group.attributes
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @* if ({expression(attributes['enable'], names, name)}) {state} = {expression(attributes['data_in'], names, name)};")

    # Clock gate
    # The statetable is not read. Only the precontrolled positive gate is
    # known, whose latch is open while the clock is low.
    if cell.find("statetable"):
        if cell.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise SystemExit(f"scan_models: {name}: statetable without a known clock gate type")
        role = {}
        for pin, group in pins.items():
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if group.attributes.get(attribute) == "true":
                    role[attribute] = pin
        internal = [group.attributes["internal_node"] for group in cell.find("pin") if group.attributes.get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        names.add(state)
        body.append(f"  reg {state};")
        body.append(f"  always @* if (!{role['clock_gate_clock_pin']}) {state} = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")

    # Outputs
    for pin, group in pins.items():
        if group.attributes.get("direction") != "output":
            continue
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if function:
            body.append(f"  assign {pin} = {expression(function, names, name)};")
        elif blackbox:
            body.append(f"  assign {pin} = 0;")
        else:
            raise SystemExit(f"scan_models: {name}: output {pin} has no function")
    return "\n".join([f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox", default="^$", help="cells whose outputs are tied low")
    parser.add_argument("--empty", default="^(TAPCELL|FILLER|DECAP)", help="physical cells without pins")
    parser.add_argument("--external", default="^$", help="cells modelled elsewhere, left out of the output")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Collect the masters the netlists use
    used = set()
    defined = set()
    for path in args.netlist:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    used -= defined
    print(f"scan_models: {len(used)} masters in {len(args.netlist)} netlists")
    external = sorted(cell for cell in used if re.search(args.external, cell))
    if external:
        used -= set(external)
        print(f"scan_models: {' '.join(external)} left to their own models")

    # Find each master in the libraries
    modules = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        wanted = [index for index, (_, cell) in enumerate(starts) if cell in used and cell not in modules]
        if not wanted:
            continue
        types = {}
        for match in TYPE.finditer(text):
            types[match.group(1)] = dict(re.findall(r"(\w+)\s*:\s*([^;\s]+)\s*;", match.group(2)))
        for index in wanted:
            start, cell = starts[index]
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            tree = parse(text[start:end]).groups[0]
            modules[cell] = model(cell, tree, types, re.search(args.blackbox, cell) is not None)
        print(f"scan_models: {len(wanted)} cells from {path}")

    # Give physical cells empty modules
    missing = []
    for cell in sorted(used - set(modules)):
        if re.search(args.empty, cell):
            modules[cell] = f"module {cell} ();\nendmodule\n"
        else:
            missing.append(cell)
    if missing:
        print(f"scan_models: no Liberty cell for {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.write("// Cell models from Liberty\n`timescale 1ns/1ps\n\n")
        for cell in sorted(modules):
            handle.write(modules[cell] + "\n")
    print(f"scan_models: {len(modules)} models written to {args.output}")


if __name__ == "__main__":
    main()
