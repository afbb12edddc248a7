#!/usr/bin/env python3
# Scan bench wrapper for a netlist
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flops", help="chain listing from the database")
    parser.add_argument("--break", dest="broken", default="", help="chain:position[:open] whose SI is tied low or left open")
    parser.add_argument("--patched", help="netlist written with the broken chain")
    args = parser.parse_args()

    # Read the ports of the module
    ports = []
    inside = False
    with open(args.netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{args.module}\b", line):
                inside = True
            elif inside and PORT.match(line):
                match = PORT.match(line)
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                ports.append((match.group(1), match.group(5), width))
            elif inside and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    names = {name for _, name, _ in ports}
    if not {"scan_en", "scan_in", "scan_out"} <= names:
        sys.exit(f"scan_dut: {args.module} in {args.netlist} has no scan ports")
    chains = next(width for _, name, width in ports if name == "scan_in")

    # Tie every input to its idle level
    connections = []
    for direction, name, width in ports:
        if name == "scan_in" or name == "scan_out":
            value = name
        elif direction != "input":
            value = ""
        elif name.endswith("_clk"):
            value = "clock"
        elif name == "scan_en" or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    with open(args.output, "w") as handle:
        handle.write("// Scan bench wrapper\n")
        handle.write(f"module rfd_scan_dut (\n  input clock,\n  input [{chains - 1}:0] scan_in,\n  output [{chains - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {args.module} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"scan_dut: {args.module} with {chains} chains, {len(ports)} ports, written to {args.output}")

    # Tie one SI low or leave it open to break a chain
    if not args.broken:
        return
    chain, position, *mode = args.broken.split(":")
    tie = "" if mode == ["open"] else "1'b0"
    target = None
    with open(args.flops) as handle:
        for line in handle:
            fields = line.split("\t")
            if fields[0] == chain and fields[1] == position:
                target = fields[2].strip().replace("\\", "")
    if target is None:
        sys.exit(f"scan_dut: no flop {position} on chain {chain}")
    escaped = "\\" + target + " " if re.search(r"[^A-Za-z0-9_]", target) else target
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f" {escaped} (")
    if start < 0:
        sys.exit(f"scan_dut: instance {target} not found in {args.netlist}")
    end = text.find(";", start)
    instance = text[start:end]
    patched, count = re.subn(r"\.SI\((\\\S+ |[^()]*)\)", f".SI({tie})", instance)
    if count != 1:
        sys.exit(f"scan_dut: {target} has {count} SI connections")
    with open(args.patched, "w") as handle:
        handle.write(text[:start] + patched + text[end:])
    print(f"scan_dut: SI of {target} (chain {chain}, flop {position}) {'left open' if tie == '' else 'tied low'} in {args.patched}")


if __name__ == "__main__":
    main()
