#!/usr/bin/env python3
# MBIST on the routed netlists
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
ROW_START = re.compile(r"^   \* - (.*)$")
ROW_CELL = re.compile(r"^     - (.*)$")
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_256x32")
MACROS_PER_LANE = 9
CYCLE_LIMIT = 30000


def say(text):
    print(f"mbist-netlist: {text}", flush=True)


def fail(text, stream=sys.stdout):
    print(f"mbist-netlist: FAIL {text}", file=stream, flush=True)
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Read the instances of one master inside one module
def instances(path, module, masters):
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                inside = bare(match.group(1)) == module
                continue
            if inside and line.lstrip().startswith("endmodule"):
                inside = False
                continue
            match = INSTANCE.match(line) if inside else None
            if match and match.group(1) in masters:
                found.append((match.group(1), bare(match.group(2))))
    return found


# Read the macro rows of the MBIST map
def read_map(path):
    rows = []
    row = None
    with open(path) as handle:
        for line in handle:
            match = ROW_START.match(line)
            if match:
                row = [match.group(1)]
                rows.append(row)
                continue
            match = ROW_CELL.match(line)
            if match and row is not None:
                row.append(match.group(1))
            elif line.strip() == "":
                row = None
    header = rows[0] if rows else []
    if header[:1] != ["Instance"] or "Fail bit" not in header:
        fail(f"{path} has no macro table")
    macros = {}
    for cells in rows[1:]:
        entry = dict(zip(header, (cell.strip("`") for cell in cells)))
        macros[entry["Instance"]] = entry
    return macros


def read_table(path):
    macros = []
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}", sys.stderr)
    for instance, master, lane, bit, register, offset, register_bit, top_name, lane_name in rows:
        macros.append({"instance": instance, "master": master, "lane": int(lane), "bit": int(bit),
                       "register": register, "offset": offset, "register_bit": register_bit,
                       "top_name": top_name, "lane_name": lane_name})
    if not macros:
        fail(f"{path} lists no macros")
    return macros


# Keep an unchanged file's date, so that the bench is not rebuilt for it
def write_if_changed(path, text):
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


def stuck_path(macro):
    return f"dut.{macro['top_name']}.{macro['lane_name']}"


# List the macros and write the probe
def command_macros(args):
    lanes = instances(args.top, "rfd_top", {"rfd_lane"})
    macros = instances(args.lane, "rfd_lane", set(MACRO_MASTERS))
    say(f"{len(lanes)} lanes in {args.top}, {len(macros)} macros in each lane of {args.lane}")
    if not lanes or not macros:
        fail("no lanes or no macros found")
    bist_map = read_map(args.map)
    table = []
    for _, top_name in lanes:
        for master, lane_name in macros:
            instance = f"{top_name}/{lane_name}"
            entry = bist_map.get(instance)
            if entry is None:
                fail(f"{instance} is not in {args.map}")
            if entry["Master"] != master:
                fail(f"{instance} is a {master}, {args.map} gives {entry['Master']}")
            table.append((instance, master, entry["Lane"], entry["Fail bit"], entry["Register"], entry["Offset"],
                          entry["Bit"], top_name, lane_name))
    table.sort(key=lambda row: int(row[3]))
    missing = set(bist_map) - {row[0] for row in table}
    if missing:
        fail(f"{len(missing)} macros of {args.map} are not in the netlists, such as {sorted(missing)[0]}")
    header = "# instance\tmaster\tlane\tfail bit\tregister\toffset\tbit\ttop instance\tlane instance\n"
    write_if_changed(args.table, header + "".join("\t".join(row) + "\n" for row in table))
    say(f"{len(table)} macros match {args.map}, listed in {args.table}")

    # Probe every macro model once its own selection has settled
    lines = ["// Stuck macro probe", "`timescale 1ns/1ps", "", "module rfd_mbist_probe;", "",
             "  int stuck;", "", "  initial begin", "    stuck = 0;", "    #0.25;"]
    for instance, *_, top_name, lane_name in table:
        model = f"rfd_top_tb.dut.{escaped(top_name)}.{escaped(lane_name)}"
        lines += [f"    if ({model}.stuck_on) begin",
                  "      stuck++;",
                  f'      $display("probe: stuck macro {instance} bit %0d value %0d, model %s",',
                  f"               {model}.stuck_bit, {model}.stuck_value, {model}.own_path);",
                  "    end"]
    lines += [f'    $display("probe: %0d of {len(table)} macros stuck", stuck);', "  end", "", "endmodule", ""]
    write_if_changed(args.probe, "\n".join(lines))
    say(f"probe of {len(table)} macro models in {args.probe}")


# Name the chosen macro as the netlist does
def command_path(args):
    macros = read_table(args.table)
    chosen = [macro for macro in macros if macro["instance"] == args.macro]
    if len(chosen) != 1:
        fail(f"{args.macro} names {len(chosen)} macros in {args.table}; name one as doc/bist_map.rst does, "
             f"such as {macros[0]['instance']}", sys.stderr)
    print(stuck_path(chosen[0]))


# Read one run's log and check it
def command_report(args):
    macros = read_table(args.table)
    by_instance = {macro["instance"]: macro for macro in macros}
    by_bit = {macro["bit"]: macro for macro in macros}
    lanes = sorted({macro["lane"] for macro in macros})
    for name in filter(None, [args.stuck, args.expect]):
        if name not in by_instance:
            fail(f"{name} is not a macro of the netlists; name one as doc/bist_map.rst does")
    expected = args.expect if args.expect is not None else (args.stuck if args.test == "stuck" else "")
    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error.strerror}")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    problems = []

    def note(line):
        say(f"{args.test}: {line}")

    # Check the run and the bench's verdict
    if not re.search(rf"^\[\d+\] run {re.escape(args.test)}, core clock 1\.000 ns$", text, re.M):
        problems.append(f"no start of run {args.test} at a 1 ns core clock")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    note(f"bench says {verdicts[-1] if verdicts else 'neither BENCH PASS nor BENCH FAIL'}")
    if verdicts != ["BENCH PASS"] or not lines or lines[-1] != "BENCH PASS":
        problems.append("the bench did not end on its one BENCH PASS")
    for line in re.findall(r"^\[\d+\] ERROR .*$", text, re.M)[:5]:
        note(f"bench {line}")

    # Check the macro models' own selection
    stuck = re.findall(r"^probe: stuck macro (\S+) bit (\d+) value (\d+), model (.*)$", text, re.M)
    counts = re.findall(r"^probe: (\d+) of \d+ macros stuck$", text, re.M)
    for instance, bit, value, model in stuck:
        note(f"stuck in the models: {instance}, bit {bit} at {value}, model {model}")
    if not stuck:
        note("stuck in the models: none")
    wanted = [args.stuck] if args.stuck else []
    if len(counts) != 1:
        problems.append(f"{len(counts)} probe counts in the log, expected 1")
    elif int(counts[0]) != len(stuck):
        problems.append(f"probe counts {counts[0]} stuck macros but names {len(stuck)}")
    if [entry[0] for entry in stuck] != wanted:
        problems.append(f"stuck in the models: {', '.join(entry[0] for entry in stuck) or 'none'}, "
                        f"expected {', '.join(wanted) or 'none'}")

    # Read the result registers as the bench printed them
    cycles = None
    found = re.findall(r"^MBIST_CYCLES (\d+), ports closed (\d+) cycles$", text, re.M)
    if len(found) == 1:
        cycles, closed = (int(number) for number in found[0])
        note(f"MBIST_CYCLES {cycles}, ports closed {closed} cycles, limit {CYCLE_LIMIT}")
        if cycles > CYCLE_LIMIT:
            problems.append(f"MBIST_CYCLES {cycles} over {CYCLE_LIMIT}")
    else:
        problems.append(f"{len(found)} MBIST_CYCLES lines in the log, expected 1")
    heads = [index for index, line in enumerate(lines) if line.startswith("lane  m0")]
    failing = []
    if len(heads) == 1:
        grid = lines[heads[0]:heads[0] + 1 + len(lanes)]
        note("MBIST_FAIL0 to MBIST_FAIL2 as read over AXI4-Lite")
        for line in grid:
            print(f"  {line}", flush=True)
        rows = grid[1:]
        if len(rows) != len(lanes):
            problems.append(f"result shows {len(rows)} lanes, the netlists hold {len(lanes)}")
        for lane, line in zip(lanes, rows):
            fields = line.split()
            if len(fields) != MACROS_PER_LANE + 1 or fields[0] != str(lane) or set(fields[1:]) - {"P", "F"}:
                problems.append(f"unparsed result line '{line}'")
                continue
            for position, mark in enumerate(fields[1:]):
                bit = MACROS_PER_LANE * lane + position
                if mark == "F":
                    failing.append(by_bit[bit]["instance"] if bit in by_bit else f"fail bit {bit}")
        for instance in failing:
            macro = by_instance.get(instance)
            where = f" (fail bit {macro['bit']}, {macro['register']} bit {macro['register_bit']})" if macro else ""
            note(f"failing macro {instance}{where}")
        if not failing:
            note("failing macros: none")
        if failing != ([expected] if expected else []):
            problems.append(f"failing macros {', '.join(failing) or 'none'}, expected {expected or 'none'}")
    else:
        problems.append(f"{len(heads)} result tables in the log, expected 1")

    for problem in problems:
        note(problem)
    note(("FAIL" if problems else "PASS") + (f", MBIST_CYCLES {cycles}" if cycles is not None else ""))
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    macros = commands.add_parser("macros", help="list the macros and write the probe")
    macros.add_argument("--top", required=True)
    macros.add_argument("--lane", required=True)
    macros.add_argument("--map", required=True)
    macros.add_argument("--table", required=True)
    macros.add_argument("--probe", required=True)
    path = commands.add_parser("path", help="print the stuck path of one macro")
    path.add_argument("--table", required=True)
    path.add_argument("--macro", required=True)
    report = commands.add_parser("report", help="check one run's log")
    report.add_argument("--table", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--test", required=True, choices=["mbist", "stuck"])
    report.add_argument("--stuck", default="", help="macro made stuck in the run")
    report.add_argument("--expect", help="macro that must fail, by default the stuck one in run stuck")
    args = parser.parse_args()
    {"macros": command_macros, "path": command_path, "report": command_report}[args.command](args)


if __name__ == "__main__":
    main()
