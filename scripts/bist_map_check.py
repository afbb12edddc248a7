#!/usr/bin/env python3
# MBIST map check
import argparse
import os
import re
import shutil
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bist_map
from bist_map import DesignError

relative = bist_map.relative
NETLISTS = [
    "flow/rfd_top/results/asap7/rfd_top/base/1_2_yosys.v",
    "flow/rfd_lane/results/asap7/rfd_lane/base/1_2_yosys.v",
]
NET_KINDS = ("wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1")
DIRECTIONS = ("input", "output", "inout")
ROW_START = re.compile(r"^   \* - (.*)$")
ROW_CELL = re.compile(r"^     - (.*)$")


PREFIX = ["bist-map-check"]


def say(text):
    print(f"{PREFIX[0]}: {text}", flush=True)


class CheckError(Exception):
    pass


class Stream:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.lines = text.count("\n")
        self.tokens = bist_map.tokenize(text, path)
        self.ahead = None
        self.line = 1

    def peek(self):
        if self.ahead is None:
            try:
                self.ahead = next(self.tokens)
            except StopIteration:
                self.ahead = ("end", "", self.line)
            except DesignError as error:
                raise CheckError(str(error))
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        self.line = token[2]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        return token

    def fail(self, text):
        raise CheckError(f"{self.path}:{self.line}: {text}")

    def name(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return value


class NetModule:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.named = {}
        self.assigns = []
        self.classes = None


def number(stream):
    kind, value, _ = stream.take()
    if kind != "number":
        stream.fail(f"expected a number, found '{value}'")
    try:
        return bist_map.literal(value)
    except DesignError as error:
        stream.fail(str(error))


def read_range(stream):
    stream.take("[")
    high, _ = number(stream)
    stream.take(":")
    low, _ = number(stream)
    stream.take("]")
    if high is None or low is None:
        stream.fail("a range bound is not a number")
    return high, low


def read_expression(stream):
    # Read the terms of a connection or assign side, most significant first
    kind, value, _ = stream.peek()
    if value == "{":
        stream.take()
        if stream.peek()[0] == "number":
            count, width = number(stream)
            if stream.peek()[1] == "{":
                if count is None:
                    stream.fail("the repeat count is not a number")
                inner = read_expression(stream)
                stream.take("}")
                return [("repeat", count, inner)]
            terms = [("const", width or 32)]
        else:
            terms = read_expression(stream)
        while stream.peek()[1] == ",":
            stream.take()
            terms += read_expression(stream)
        stream.take("}")
        return terms
    if kind == "number":
        stream.take()
        try:
            _, width = bist_map.literal(value)
        except DesignError as error:
            stream.fail(str(error))
        return [("const", width or 32)]
    name = stream.name()
    if stream.peek()[1] != "[":
        return [("net", name)]
    stream.take("[")
    high, _ = number(stream)
    low = high
    if stream.peek()[1] == ":":
        stream.take()
        low, _ = number(stream)
    stream.take("]")
    if high is None or low is None:
        stream.fail(f"a select of {name} is not a number")
    return [("slice", name, high, low)]


def read_connections(stream, keep):
    stream.take("(")
    connections = {}
    position = 0
    while stream.peek()[1] != ")":
        if stream.peek()[1] == ".":
            stream.take()
            port = stream.name()
            stream.take("(")
            terms = [] if stream.peek()[1] == ")" else read_expression(stream)
            stream.take(")")
        else:
            port = position
            terms = read_expression(stream)
        position += 1
        if keep:
            connections[port] = terms
        if stream.peek()[1] == ",":
            stream.take()
        elif stream.peek()[1] != ")":
            stream.fail(f"expected ',' or ')', found '{stream.peek()[1]}'")
    stream.take(")")
    return connections


def read_declaration(stream, module, direction):
    # Read the kind words, a range and the names
    while stream.peek()[1] in NET_KINDS + ("signed",):
        stream.take()
    bounds = read_range(stream) if stream.peek()[1] == "[" else None
    while True:
        name = stream.name()
        if bounds:
            module.ranges[name] = bounds
        if direction:
            module.directions[name] = direction
        if stream.peek()[1] == "=":
            stream.take()
            module.assigns.append(([("net", name)], read_expression(stream)))
        if stream.peek()[1] != ",":
            break
        stream.take()
    stream.take(";")


def read_module(stream, modules):
    stream.take("module")
    module = NetModule(stream.name(), stream.path)
    if module.name in modules:
        stream.fail(f"module {module.name} is defined twice, first in {modules[module.name].path}")
    if stream.peek()[1] == "#":
        stream.fail("module parameters are not read")

    # Read the port list, plain names or declarations
    if stream.peek()[1] == "(":
        stream.take()
        while stream.peek()[1] != ")":
            word = stream.peek()[1]
            if word in DIRECTIONS:
                stream.take()
                while stream.peek()[1] in NET_KINDS + ("signed",):
                    stream.take()
                bounds = read_range(stream) if stream.peek()[1] == "[" else None
                name = stream.name()
                module.directions[name] = word
                if bounds:
                    module.ranges[name] = bounds
            else:
                stream.name()
            if stream.peek()[1] == ",":
                stream.take()
            elif stream.peek()[1] != ")":
                stream.fail(f"expected ',' or ')', found '{stream.peek()[1]}'")
        stream.take(")")
    stream.take(";")

    # Read the body statements
    while True:
        kind, word, _ = stream.peek()
        if kind == "end":
            stream.fail(f"module {module.name} has no endmodule")
        if word == "endmodule":
            stream.take()
            break
        if word in DIRECTIONS:
            stream.take()
            read_declaration(stream, module, word)
        elif word in NET_KINDS:
            read_declaration(stream, module, None)
        elif word == "assign":
            stream.take()
            while True:
                left = read_expression(stream)
                stream.take("=")
                module.assigns.append((left, read_expression(stream)))
                if stream.peek()[1] != ",":
                    break
                stream.take()
            stream.take(";")
        elif kind in ("name", "escaped") and word not in bist_map.KEYWORDS:
            read_instances(stream, module)
        else:
            stream.fail(f"cannot read a statement that starts with '{word}'")
    modules[module.name] = module


def read_instances(stream, module):
    master = stream.name()
    line = stream.line
    if stream.peek()[1] == "#":
        stream.take()
        stream.take("(")
        depth = 1
        while depth:
            kind, value, _ = stream.take()
            if kind == "end":
                stream.fail("parameter list is not closed")
            depth += {"(": 1, ")": -1}.get(value, 0)
    keep = not bist_map.STANDARD_CELL.search(master)
    while True:
        name = stream.name()
        if stream.peek()[1] == "[":
            stream.fail(f"instance array {name} is not read")
        connections = read_connections(stream, keep)
        instance = (master, name, line, connections if keep else None)
        module.instances.append(instance)
        if keep:
            module.named[name] = instance
        if stream.peek()[1] != ",":
            break
        stream.take()
    stream.take(";")


def read_netlists(paths):
    modules = {}
    for path in paths:
        start = time.time()
        say(f"reading {relative(path)}")
        if not os.path.isfile(path):
            raise CheckError(f"{relative(path)} does not exist")
        stream = Stream(path)
        before = len(modules)
        while stream.peek()[0] != "end":
            if stream.peek()[1] != "module":
                stream.fail(f"expected 'module', found '{stream.peek()[1]}'")
            read_module(stream, modules)
        if len(modules) == before:
            raise CheckError(f"{relative(path)} holds no module")
        say(f"  {len(modules) - before} modules in {stream.lines} lines, {time.time() - start:.1f} s")
    return modules


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise CheckError(f"no module {wanted} in the netlists")
        return wanted
    used = {instance[0] for module in modules.values() for instance in module.instances}
    tops = sorted(name for name in modules if name not in used)
    if len(tops) != 1:
        raise CheckError(f"the netlists have {len(tops)} top modules ({', '.join(tops)}), give --top")
    return tops[0]


def macros_below(modules, name, memo, problems):
    # List the macros below a module with their masters and instance chains
    if name in memo:
        return memo[name]
    memo[name] = []
    found = []
    for instance in modules[name].instances:
        master, instance_name = instance[0], instance[1]
        if master in modules:
            for path, macro, chain in macros_below(modules, master, memo, problems):
                found.append((f"{instance_name}/{path}", macro, [(name, instance_name)] + chain))
        elif bist_map.MACRO_MASTER.match(master):
            found.append((instance_name, master, [(name, instance_name)]))
        elif not bist_map.STANDARD_CELL.search(master):
            problems.append(f"{modules[name].path}:{instance[2]}: {master} {instance_name} has no module "
                            "and is neither a standard cell nor a macro")
    memo[name] = found
    return found


def bits(module, terms):
    # Name the bits of terms, least significant first, None for a constant
    expanded = []
    for term in reversed(terms):
        if term[0] == "net":
            bounds = module.ranges.get(term[1])
            if bounds is None:
                expanded.append(term[1])
            else:
                high, low = bounds
                step = 1 if high >= low else -1
                expanded += [f"{term[1]}[{index}]" for index in range(low, high + step, step)]
        elif term[0] == "slice":
            _, name, high, low = term
            step = 1 if high >= low else -1
            expanded += [f"{name}[{index}]" for index in range(low, high + step, step)]
        elif term[0] == "const":
            expanded += [None] * term[1]
        else:
            expanded += bits(module, term[2]) * term[1]
    return expanded


def alias_root(module, key):
    # Join the nets that assigns connect, once for each module
    if module.classes is None:
        parent = {}

        def root(item):
            while parent.get(item, item) != item:
                parent[item] = parent.get(parent[item], parent[item])
                item = parent[item]
            return item

        for left, right in module.assigns:
            for first, second in zip(bits(module, left), bits(module, right)):
                if first is not None and second is not None:
                    parent[root(first)] = root(second)
        module.classes = root
    return module.classes(key)


def port_bit(module, key):
    # Find the port bit that shares a net with the key
    target = alias_root(module, key)
    for port in module.directions:
        for offset, item in enumerate(bits(module, [("net", port)])):
            if alias_root(module, item) == target:
                return port, offset
    return None


def connection_offset(module, terms, key):
    target = alias_root(module, key)
    for offset, item in enumerate(bits(module, terms)):
        if item is not None and alias_root(module, item) == target:
            return offset
    return None


def trace(modules, chain, row, lane_module):
    # Follow the wrapper's fail output up the netlist hierarchy
    if len(chain) < 2:
        return "the macro has no wrapper in the netlist"
    parent_name, wrapper_name = chain[-2]
    module = modules[parent_name]
    wrapper = module.named.get(wrapper_name)
    terms = wrapper[3].get(bist_map.FAIL_PORT) if wrapper else None
    if not terms:
        return f"{wrapper_name} in {parent_name} has no {bist_map.FAIL_PORT} connection"
    key = bits(module, terms)[0]
    if key is None:
        return f"{bist_map.FAIL_PORT} of {wrapper_name} is tied to a constant"
    lane_bit = None
    for level in range(len(chain) - 2, 0, -1):
        found = port_bit(module, key)
        if found is None:
            return f"{bist_map.FAIL_PORT} of {wrapper_name} does not reach a port of {module.name}"
        port, offset = found
        if module.name == lane_module:
            lane_bit = offset
        parent_name, instance_name = chain[level - 1]
        module = modules[parent_name]
        instance = module.named[instance_name]
        terms = instance[3].get(port)
        if not terms:
            return f"{port} of {instance_name} in {parent_name} is open"
        expanded = bits(module, terms)
        if offset >= len(expanded) or expanded[offset] is None:
            return f"bit {offset} of {port} of {instance_name} is not connected"
        key = expanded[offset]
    if module.name == lane_module:
        found = port_bit(module, key)
        if found is None:
            return f"{bist_map.FAIL_PORT} of {wrapper_name} does not reach a port of {module.name}"
        lane_bit = found[1]
    if lane_bit != row["Lane bit"]:
        return f"reaches bit {lane_bit} of the lane's {bist_map.FAIL_PORT}, the RTL gives {row['Lane bit']}"
    if module.name == lane_module:
        return None
    controller = module.named.get(row["Controller"])
    if controller is None:
        return f"no controller {row['Controller']} in {module.name}"
    terms = controller[3].get(row["Controller port"])
    offset = connection_offset(module, terms or [], key)
    if offset != row["Controller bit"]:
        return (f"reaches bit {offset} of {row['Controller']} {row['Controller port']}, "
                f"the RTL gives {row['Controller bit']}")
    return None


def read_map(path):
    # Read the notice and the rows of the one list-table
    if not os.path.isfile(path):
        raise CheckError(f"{relative(path)} does not exist")
    with open(path) as handle:
        lines = handle.read().split("\n")
    notice = len(lines) >= len(bist_map.NOTICE) and lines[:len(bist_map.NOTICE)] == bist_map.NOTICE
    tables = [index for index, line in enumerate(lines) if line.startswith(".. list-table::")]
    if len(tables) != 1:
        raise CheckError(f"{relative(path)} holds {len(tables)} list-tables, not 1")
    index = tables[0] + 1
    while index < len(lines) and lines[index].startswith("   :"):
        index += 1
    rows = []
    while index < len(lines):
        line = lines[index]
        if line and not line.startswith(" "):
            break
        start = ROW_START.match(line)
        more = ROW_CELL.match(line)
        if start:
            rows.append((index + 1, [start.group(1)]))
        elif more and rows:
            rows[-1][1].append(more.group(1))
        elif line.strip():
            raise CheckError(f"{relative(path)}:{index + 1}: cannot read '{line}'")
        index += 1
    if not rows:
        raise CheckError(f"{relative(path)}: the table has no rows")
    header = [cell.strip() for cell in rows[0][1]]
    if header != bist_map.COLUMNS:
        raise CheckError(f"{relative(path)}:{rows[0][0]}: columns {header}, expected {bist_map.COLUMNS}")
    table = []
    for number, cells in rows[1:]:
        if len(cells) != len(header):
            raise CheckError(f"{relative(path)}:{number}: {len(cells)} cells, expected {len(header)}")
        values = {}
        for column, text in zip(header, cells):
            text = text.strip()
            if column in ("Instance", "Master", "Register"):
                match = re.fullmatch(r"``([^`]+)``", text)
                if not match:
                    raise CheckError(f"{relative(path)}:{number}: cannot read {column} '{text}'")
                values[column] = match.group(1)
            elif column == "Offset":
                if not re.fullmatch(r"0x[0-9A-Fa-f]+", text):
                    raise CheckError(f"{relative(path)}:{number}: cannot read {column} '{text}'")
                values[column] = int(text, 16)
            elif column in ("Bank", "Half"):
                values[column] = "-" if text == "\\-" else text
            else:
                if not text.isdigit():
                    raise CheckError(f"{relative(path)}:{number}: cannot read {column} '{text}'")
                values[column] = int(text)
        values["line"] = number
        table.append(values)
    return notice, table


def compare_rtl(table, rows, problems):
    by_path = {}
    for entry in table:
        by_path.setdefault(entry["Instance"], []).append(entry)
    expected = {row["Instance"]: row for row in rows}
    for path, entries in sorted(by_path.items()):
        if len(entries) > 1:
            problems.append(f"map lines {', '.join(str(entry['line']) for entry in entries)}: {path} appears "
                            f"{len(entries)} times")
        row = expected.get(path)
        if row is None:
            problems.append(f"map line {entries[0]['line']}: {path} is no macro of the RTL")
            continue
        for entry in entries:
            for column in bist_map.COLUMNS[1:]:
                if entry[column] != row[column]:
                    problems.append(f"map line {entry['line']}: {path} {column} is {entry[column]}, "
                                    f"the RTL gives {row[column]}")
    for path in sorted(set(expected) - set(by_path)):
        problems.append(f"map: no row for {path}")
    agreed = sum(1 for path, entries in by_path.items() if len(entries) == 1 and path in expected and all(
        entries[0][column] == expected[path][column] for column in bist_map.COLUMNS[1:]))
    return agreed


def compare_netlist(table, macros, problems):
    counts = {}
    for entry in table:
        counts[entry["Instance"]] = counts.get(entry["Instance"], 0) + 1
    masters = {entry["Instance"]: entry["Master"] for entry in table}
    for path, master in sorted(macros.items()):
        if counts.get(path, 0) != 1:
            problems.append(f"netlist macro {path} appears {counts.get(path, 0)} times in the map")
        elif masters[path] != master:
            problems.append(f"netlist macro {path} is a {master}, the map says {masters[path]}")
    for entry in table:
        if entry["Instance"] not in macros:
            problems.append(f"map line {entry['line']}: {entry['Instance']} is no macro of the netlist")


def netlist_macros(modules, top, rows, facts, problems):
    # Map every netlist macro to its full path below the top
    found = macros_below(modules, top, {}, problems)
    macros = {}
    chains = {}
    if top == facts["lane_module"]:
        prefixes = sorted({row["Instance"].split("/", 1)[0] for row in rows})
        say(f"the netlist top is the lane, its macros stand for each of {len(prefixes)} lanes")
        for prefix in prefixes:
            for path, master, chain in found:
                macros[f"{prefix}/{path}"] = master
                chains[f"{prefix}/{path}"] = chain
    else:
        for path, master, chain in found:
            if path in macros:
                problems.append(f"netlist macro {path} is named twice")
            macros[path] = master
            chains[path] = chain
    return macros, chains


def check(map_path, modules, top, rows, facts, trace_bits):
    problems = []
    say(f"reading {relative(map_path)}")
    try:
        notice, table = read_map(map_path)
    except CheckError as error:
        return [str(error)]
    if not notice:
        problems.append(f"{relative(map_path)} does not begin with the generated-file notice")
    say(f"  {len(table)} rows, notice {'present' if notice else 'missing'}")

    # Compare the rows with the RTL
    agreed = compare_rtl(table, rows, problems)
    say(f"rows against the RTL: {agreed} of {len(rows)} agree in every column")

    # Compare the rows with the netlist
    macros, chains = netlist_macros(modules, top, rows, facts, problems)
    kinds = {}
    for master in macros.values():
        kinds[master] = kinds.get(master, 0) + 1
    say(f"netlist below {top}: {len(macros)} macros"
        + "".join(f", {count} {master}" for master, count in sorted(kinds.items())))
    if not macros:
        problems.append(f"no macro below {top} in the netlist")
    before = len(problems)
    compare_netlist(table, macros, problems)
    say(f"netlist against the map: {counted(len(problems) - before, 'problem')}")

    # Follow each fail bit through the netlist hierarchy
    if trace_bits:
        by_path = {row["Instance"]: row for row in rows}
        traced = 0
        for path in sorted(macros):
            if path not in by_path:
                continue
            row = by_path[path]
            chain = chains[path]
            names = [name for _, name in chain]
            expected = path.split("/")[-len(names):]
            if names != expected or len(names) < 2:
                problems.append(f"trace {path}: the netlist does not keep the wrapper level, "
                                "give --no-trace for a flat netlist")
                continue
            result = trace(modules, chain, row, facts["lane_module"])
            if result:
                problems.append(f"trace {path}: {result}")
            else:
                traced += 1
        reached = "lane" if top == facts["lane_module"] else "lane and controller"
        say(f"fail bit trace: {traced} of {len(macros)} macros reach the {reached} bits of the RTL")
    else:
        say("fail bit trace: left out by --no-trace")
    return problems


def report(problems, label, passed):
    for problem in problems[:40]:
        say(f"  {problem}")
    if len(problems) > 40:
        say(f"  and {len(problems) - 40} more")
    result = passed if not problems else f"FAIL, {counted(len(problems), 'problem')}"
    say(f"{label}{result}")


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def plant(map_path, work, kind):
    # Write a copy of the map with one wrong entry
    with open(map_path) as handle:
        lines = handle.read().split("\n")
    _, table = read_map(map_path)
    copy = os.path.join(work, f"bist_map_{kind}.rst")
    columns = bist_map.COLUMNS
    if kind == "swap":
        pairs = [(first, second) for first in table for second in table
                 if first["Register"] == second["Register"] and first["Lane"] == second["Lane"]
                 and second["Bit"] == first["Bit"] + 1]
        if not pairs:
            raise CheckError("no two rows to swap")
        first, second = pairs[len(pairs) // 2]
        for column in ("Fail bit", "Bit"):
            place = columns.index(column)
            one, other = first["line"] - 1 + place, second["line"] - 1 + place
            lines[one], lines[other] = lines[other], lines[one]
        text = f"swapped the bits of {first['Instance']} and {second['Instance']}"
    else:
        entry = next((entry for entry in table if "u_sram_hi" in entry["Instance"]), table[len(table) // 2])
        wrong = entry["Instance"].replace("u_sram_hi", "u_sram_lo")
        if wrong == entry["Instance"]:
            wrong += "_0"
        index = entry["line"] - 1
        lines[index] = lines[index].replace(entry["Instance"], wrong)
        text = f"renamed {entry['Instance']} to {wrong}"
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return copy, text


def main():
    parser = argparse.ArgumentParser(description="Check the MBIST map against the RTL and a netlist")
    parser.add_argument("netlists", nargs="*", help="netlist files, by default the top's and the lane's synthesis")
    parser.add_argument("--map", default=bist_map.MAP_PATH)
    parser.add_argument("--build", default=os.path.join(bist_map.ROOT, "build"))
    parser.add_argument("--top", help="top module of the netlists, found by itself when left out")
    parser.add_argument("--lanes", type=int, help="lane count of the RTL, by default its LANES")
    parser.add_argument("--rtl", default=bist_map.RTL_DIR)
    parser.add_argument("--no-trace", action="store_true", help="leave out the fail bit trace, for a flat netlist")
    parser.add_argument("--plant-wrong-entry", action="store_true",
                        help="check copies of the map with a wrong entry and pass only when the check fails on each")
    parser.add_argument("--work", help="folder for the planted copies")
    args = parser.parse_args()
    netlists = args.netlists or [os.path.join(args.build, path) for path in NETLISTS]
    if args.plant_wrong_entry:
        PREFIX[0] = "bist-map-bad"

    # Derive the map from the RTL and read the netlists
    try:
        say(f"deriving the map from {relative(args.rtl)}")
        rows, facts = bist_map.derive(args.lanes, args.rtl)
        say(f"  {facts['lanes']} lanes, {facts['steps']} steps, {len(rows)} macros")
        modules = read_netlists(netlists)
        top = find_top(modules, args.top)
        say(f"netlist top {top}")
    except (DesignError, CheckError, OSError, ValueError) as error:
        report([str(error)], "", "")
        return 1
    except RecursionError:
        report(["the netlist hierarchy loops"], "", "")
        return 1
    trace_bits = not args.no_trace
    left_out = ", fail bit trace left out" if args.no_trace else ""

    if not args.plant_wrong_entry:
        problems = check(args.map, modules, top, rows, facts, trace_bits)
        report(problems, "", f"PASS, {len(rows)} macros of {relative(args.map)} agree with the RTL "
               f"and the netlist{left_out}")
        return 1 if problems else 0

    # Check the map as it is, then each planted copy
    problems = check(args.map, modules, top, rows, facts, trace_bits)
    report(problems, "reference: ", "PASS")
    if problems:
        say("FAIL, the map fails already, so a planted entry proves nothing")
        return 1

    # Keep the copies in --work, or drop them with a temporary folder
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        folder = args.work
    else:
        folder = tempfile.mkdtemp(prefix="bist_map_")
    missed = []
    for kind in ("swap", "rename"):
        try:
            copy, text = plant(args.map, folder, kind)
        except (CheckError, OSError) as error:
            report([str(error)], "", "")
            return 1
        say(f"{kind}: {text} in {relative(copy)}")
        planted = check(copy, modules, top, rows, facts, trace_bits)
        report(planted, f"{kind}: ", "PASS")
        if not planted:
            missed.append(kind)
    if not args.work:
        shutil.rmtree(folder)
    if missed:
        say(f"FAIL, the check passed the planted {' and '.join(missed)}")
        return 1
    say("PASS, the check failed on every planted entry")
    return 0


if __name__ == "__main__":
    sys.exit(main())
