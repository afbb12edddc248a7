#!/usr/bin/env python3
# Scan chain map
import argparse
import gzip
import os
import re
import sys
import textwrap

CHAIN_COLUMNS = ["chain", "out", "flops", "block", "block_chain", "inverters", "status"]
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^\s(){},]+|\{[^}]*\})?\s*\)")


def fail(message):
    print(f"scan_map: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lines(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        fail(f"cannot read {path}: {error}")


# Read a chain trace of scan_chains.tcl
def read_chains(path):
    print(f"scan_map: reading {path}")
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != CHAIN_COLUMNS:
        fail(f"{path}: header is not {' '.join(CHAIN_COLUMNS)}")
    chains = {}
    total = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(CHAIN_COLUMNS)}")
        entry = dict(zip(CHAIN_COLUMNS, fields))
        if not entry["flops"].isdigit():
            fail(f"{path} line {number}: flop count '{entry['flops']}'")
        entry["flops"] = int(entry["flops"])
        entry["block"] = entry["block"].replace("\\", "")
        if entry["chain"] == "all":
            total = entry
            continue
        if not entry["chain"].isdigit() or not entry["out"].isdigit():
            fail(f"{path} line {number}: chain '{entry['chain']}' to scan_out '{entry['out']}'")
        if entry["status"] != "ok":
            fail(f"{path}: chain {entry['chain']} traced as '{entry['status']}'")
        if (entry["block"] == "-") != (entry["block_chain"] == "-"):
            fail(f"{path} line {number}: block '{entry['block']}' with block chain '{entry['block_chain']}'")
        if entry["block"] != "-" and not entry["block_chain"].isdigit():
            fail(f"{path} line {number}: block chain '{entry['block_chain']}'")
        if entry["chain"] in chains:
            fail(f"{path}: chain {entry['chain']} listed twice")
        chains[entry["chain"]] = entry
    if total is None:
        fail(f"{path}: no 'all' line")
    if not chains:
        fail(f"{path}: no chains")
    return chains, total


# Read the flops of each chain, in shift order
def read_flops(path, chains):
    print(f"scan_map: reading {path}")
    flops = {chain: [] for chain in chains}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in flops or not fields[1].isdigit():
            fail(f"{path} line {number}: '{line}'")
        if int(fields[1]) != len(flops[fields[0]]) + 1:
            fail(f"{path} line {number}: position {fields[1]} out of order in chain {fields[0]}")
        flops[fields[0]].append(fields[2].replace("\\", ""))
    for chain, entry in chains.items():
        if len(flops[chain]) != entry["flops"]:
            fail(f"{path}: chain {chain} lists {len(flops[chain])} flops, the trace counts {entry['flops']}")
    return flops


# Read the direction of every cell pin
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        for line in read_lines(path):
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    if not directions:
        fail("no cells in the Liberty files")
    print(f"scan_map: pin directions of {len(directions)} cells from {len(paths)} Liberty files")
    return directions


# Read a flat netlist of write_verilog
# Only scalar connections are kept, which is all the clock trace follows.
def read_netlist(path, module):
    print(f"scan_map: reading {path}")
    ports = {}
    instances = {}
    found = False
    statement = None
    for line in read_lines(path):
        if statement is not None:
            statement[2].append(line)
            if line.rstrip().endswith(");"):
                master, name, text = statement
                instances[name] = (master, connections(" ".join(text)))
                statement = None
            continue
        if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
            found = True
            continue
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            statement = (match.group(1), plain(match.group(2)), [match.group(3)])
            if line.rstrip().endswith(");"):
                instances[statement[1]] = (statement[0], connections(match.group(3)))
                statement = None
    if not found:
        fail(f"{path}: no module {module}")
    if statement is not None:
        fail(f"{path}: instance {statement[1]} not closed")
    if not instances:
        fail(f"{path}: no instances")
    print(f"scan_map: {len(instances)} instances and {len(ports)} port bits in {module}")
    return ports, instances


def connections(text):
    pins = {}
    for pin, net in CONNECTION.findall(text):
        if net and not net.startswith("{"):
            pins[pin] = plain(net)
    return pins


# Find the clock port behind each clock pin
# The trace goes back through each driver's CLK pin, or its A pin, as the
# stitching's scan_clock_of does, but without its limit of 16 drivers: the
# routed tree and its delay buffers are deeper than that.
class ClockTrace:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.unknown = set()
        self.cache = {}
        for name, (master, pins) in instances.items():
            if master not in directions:
                if pins:
                    self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.drivers[net] = name

    def port_of(self, net):
        visited = []
        result = None
        while net not in visited:
            if net in self.cache:
                result = self.cache[net]
                break
            visited.append(net)
            if net in self.ports:
                result = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                break
            pins = self.instances[driver][1]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                break
        for name in visited:
            self.cache[name] = result
        return result

    def clock_of(self, instance, pin, level):
        if instance not in self.instances:
            fail(f"{level}: {instance} is not in the netlist")
        net = self.instances[instance][1].get(pin)
        if net is None:
            fail(f"{level}: {instance} has no {pin} connection")
        port = self.port_of(net)
        if port is None:
            unknown = f", and no pin directions for {' '.join(sorted(self.unknown))}" if self.unknown else ""
            fail(f"{level}: the clock of {instance} pin {pin} leads to no port{unknown}")
        return port


def count(value):
    return f"{value:,}"


def clocks_text(clocks):
    return " and ".join(f"``{clock}``" for clock in sorted(clocks))


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane trace folder of scan-lane-trace")
    parser.add_argument("--top", required=True, help="top trace folder of scan-shift-top")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cell pin directions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the traces
    lane_chains, lane_total = read_chains(os.path.join(args.lane, "chains.tsv"))
    top_chains, top_total = read_chains(os.path.join(args.top, "chains.tsv"))
    lane_flops = read_flops(os.path.join(args.lane, "flops.tsv"), lane_chains)
    top_flops = read_flops(os.path.join(args.top, "flops.tsv"), top_chains)
    for chain, entry in lane_chains.items():
        if entry["block"] != "-":
            fail(f"lane chain {chain} passes a block, {entry['block']}")

    # Read the netlists
    directions = read_directions(args.liberty)
    lane_ports, lane_instances = read_netlist(os.path.join(args.lane, "rfd_lane.v"), "rfd_lane")
    top_ports, top_instances = read_netlist(os.path.join(args.top, "rfd_top.v"), "rfd_top")
    directions["rfd_lane"] = lane_ports

    # Name each lane chain's clock
    lane_trace = ClockTrace(lane_ports, lane_instances, directions)
    lane_clocks = {}
    for chain in sorted(lane_chains, key=int):
        lane_clocks[chain] = {lane_trace.clock_of(flop, "CLK", "lane") for flop in lane_flops[chain]}
        print(f"scan_map: lane chain {chain}, {lane_chains[chain]['flops']} flops on {' '.join(sorted(lane_clocks[chain]))}")

    # Name each top chain's clock and length
    # A chain through a lane takes the clock that drives the lane's clock pin
    # of that chain, traced on at the top.
    top_trace = ClockTrace(top_ports, top_instances, directions)
    top_rows = []
    lanes = set()
    mapped = True
    for chain in sorted(top_chains, key=int):
        entry = top_chains[chain]
        clocks = {top_trace.clock_of(flop, "CLK", "top") for flop in top_flops[chain]}
        length = entry["flops"]
        through = "None"
        level = "Top"
        if entry["block"] != "-":
            inner = lane_chains.get(entry["block_chain"])
            if inner is None:
                fail(f"top chain {chain} passes lane chain {entry['block_chain']}, which the lane's trace has not")
            lanes.add(entry["block"])
            clocks |= {top_trace.clock_of(entry["block"], pin, "top") for pin in lane_clocks[entry["block_chain"]]}
            length += inner["flops"]
            through = f"``{entry['block']}`` chain {entry['block_chain']}"
            level = "Lane" if entry["flops"] == 0 else "Top and lane"
            index = re.search(r"\[(\d+)\]", entry["block"])
            if index is None or int(index.group(1)) * len(lane_chains) + int(entry["block_chain"]) != int(entry["out"]):
                mapped = False
        if len(clocks) != 1:
            print(f"scan_map: top chain {chain} mixes the clocks {' '.join(sorted(clocks))}")
        print(f"scan_map: top chain {chain}, {length} flops on {' '.join(sorted(clocks))}")
        top_rows.append((chain, entry["out"], level, through, clocks, length))

    # Write the map
    own = [row for row in top_rows if row[2] == "Top"]
    longest = max(row[5] for row in top_rows)
    same_index = all(entry["out"] == chain for chain, entry in list(lane_chains.items()) + list(top_chains.items()))
    comment = (f"Generated by scripts/scan_map.py from the final netlists' chain traces, "
               f"{os.path.join(args.lane, 'chains.tsv')} and {os.path.join(args.top, 'chains.tsv')}, "
               f"with the flop lists and netlists beside them (flops.tsv, rfd_lane.v, rfd_top.v) and the "
               f"cells' pin directions from the platform's Liberty files. Do not edit this file by hand. "
               f"Run make scan-map after the scan shift checks to write it again.")
    lines = textwrap.wrap(comment, 76, initial_indent=".. ", subsequent_indent="   ") + [""]
    lines += ["Scan chain map", "==============", ""]
    lines += paragraph(
        f"CHOSHI-RFD (``rfd_top``) holds {len(lanes)} copies of the hardened lane ``rfd_lane``. The lane "
        f"stitches its {count(lane_total['flops'])} scan flops into {len(lane_chains)} chains. The top brings "
        f"every lane chain out on scan ports of its own and stitches its own {count(top_total['flops'])} scan "
        f"flops into {len(own)} more chains, {len(top_rows)} in all. The longest chain holds "
        f"{count(longest)} flops. ``scan_en`` is the only test control (Integration notes, MBIST and scan).")
    text = ""
    if same_index:
        text += "Each chain runs from ``scan_in`` to the ``scan_out`` bit of the same index. "
    if mapped and lanes:
        width = len(lane_chains)
        text += f"Lane l drives the top's chains {width}l to {width}l + {width - 1} from its own chains 0 to {width - 1}. "
    text += ("A chain's clock is the clock port that its flops' clock pins lead back to through the clock tree's "
             "buffers and clock gates. Its length counts the scan flops between its two ports, with those of the "
             "lane chain that it passes through.")
    lines += paragraph(text)
    for name, total in (("lane", lane_total), ("top", top_total)):
        if total["status"] != "ok":
            lines += paragraph(f"The {name}'s trace finds {count(total['flops'])} scan flops, {total['status']}.")
            print(f"scan_map: the {name}'s trace finds {total['status']}")

    lines += ["Lane chains", "-----------", ""]
    lines += paragraph("This table gives the lane's chains at the lane's own ports.")
    lines += table(["Chain", "Scan input", "Scan output", "Clock", "Flops"],
                   [[chain, f"``scan_in[{chain}]``", f"``scan_out[{lane_chains[chain]['out']}]``",
                     clocks_text(lane_clocks[chain]), count(lane_chains[chain]["flops"])]
                    for chain in sorted(lane_chains, key=int)])
    lines += ["Top chains", "----------", ""]
    lines += paragraph("This table gives the block's chains as you shift them from its ports.")
    lines += table(["Chain", "Scan input", "Scan output", "Level", "Lane chain", "Clock", "Flops"],
                   [[chain, f"``scan_in[{chain}]``", f"``scan_out[{out}]``", level, through,
                     clocks_text(clocks), count(length)]
                    for chain, out, level, through, clocks, length in top_rows])

    # Replace the old map only when the new one is whole
    partial = args.output + ".new"
    try:
        with open(partial, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        os.replace(partial, args.output)
    except OSError as error:
        fail(f"cannot write {args.output}: {error}")
    print(f"scan_map: wrote {args.output}, {len(lane_chains)} lane chains and {len(top_rows)} top chains")


if __name__ == "__main__":
    main()
