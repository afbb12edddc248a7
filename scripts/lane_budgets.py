#!/usr/bin/env python3
"""Lane port budgets from the top's arrivals.

Reads the files that flow/lib/lane_arrivals.tcl writes, one a mode, and
prints for each lane port group the earliest and latest time over all lanes
and pins, each counted from the mean clock arrival at the lane's registers,
and the budget that follows: the time widened by a margin and rounded out to
5 ps. For an input the budget is the -min and -max of set_input_delay; for
an output, -min is the earliest time that the top's hold allows, negated, and
-max is the period less the latest time that the top's setup allows.

    lane_budgets.py [--margin PS] [--period MODE=PS ...] MODE=FILE ...

It stops with an error on a line that it cannot read, a pin with no path at
or a pin that belongs to no group. A side with no path in a mode (a false
path, or a port held constant) is printed as such.
"""
import argparse
import math
import re
import sys

GROUPS = [
    ("ing_* inputs", "input", r"ing_(valid|data\[\d+\]|bytes\[\d+\]|last)$"),
    ("ing_ready", "output", r"ing_ready$"),
    ("drn_req_*", "input", r"drn_req_"),
    ("ing_hold", "input", r"ing_hold$"),
    ("core_rst_n", "input", r"core_rst_n$"),
    ("bist_* inputs", "input", r"bist_(active|macro|ce|we|addr|data|check|clear)"),
    ("drn_rsp_*, drn_avail*", "output", r"drn_(rsp_|avail)"),
    ("bist_fail*", "output", r"bist_fail"),
    ("sta_*", "output", r"sta_"),
    ("scan_in*, scan_en", "input", r"scan_(in\[\d+\]|en)$"),
    ("scan_out*", "output", r"scan_out"),
]


def group_of(pin, direction):
    for name, kind, pattern in GROUPS:
        if kind == direction and re.match(pattern, pin):
            return name
    return None


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or fields[3] not in ("slow", "fast") or fields[4] not in ("min", "max"):
                sys.exit(f"lane_budgets: {path}:{number}: cannot read '{line}'")
            lane, pin, direction, corner, kind, value = fields
            # No path: a false path or a constant in this mode
            rows.append((lane, pin, direction, kind, None if value == "none" else float(value)))
    if not rows:
        sys.exit(f"lane_budgets: {path} holds no pin")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--period", action="append", default=[])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    periods = {"func": 1000.0, "mbist": 1000.0, "shift": 10000.0}
    for item in args.period:
        mode, value = item.split("=")
        periods[mode] = float(value)

    print("| mode | group | earliest (ps) | latest (ps) | budget -min | budget -max |")
    print("|---|---|---|---|---|---|")
    for item in args.files:
        mode, path = item.split("=", 1)
        if mode not in periods:
            sys.exit(f"lane_budgets: no period for mode {mode}")
        found = {}
        for lane, pin, direction, kind, value in read(path):
            group = group_of(pin, direction)
            if group is None:
                sys.exit(f"lane_budgets: {lane}/{pin} ({direction}) is in no group")
            if value is None:
                found.setdefault(group, {"min": None, "max": None})
                continue
            # An input binds at its earliest and latest arrival, an output at
            # the latest of the hold times and the earliest of the setup times.
            if direction == "input":
                entry = found.setdefault(group, {"min": None, "max": None})
                if kind == "min":
                    entry["min"] = value if entry["min"] is None else min(entry["min"], value)
                else:
                    entry["max"] = value if entry["max"] is None else max(entry["max"], value)
            else:
                entry = found.setdefault(group, {"min": None, "max": None})
                if kind == "min":
                    entry["min"] = value if entry["min"] is None else max(entry["min"], value)
                else:
                    entry["max"] = value if entry["max"] is None else min(entry["max"], value)
        for name, direction, _ in GROUPS:
            if name not in found:
                continue
            entry = found[name]
            cells = []
            if direction == "input":
                for side, value in (("min", entry["min"]), ("max", entry["max"])):
                    cells.append("no path" if value is None else f"{value:.1f}")
                low = "-" if entry["min"] is None else 5 * math.floor((entry["min"] - args.margin) / 5)
                high = "-" if entry["max"] is None else 5 * math.ceil((entry["max"] + args.margin) / 5)
            else:
                for side, value in (("min", entry["min"]), ("max", entry["max"])):
                    cells.append("no path" if value is None else f"{value:.1f}")
                low = "-" if entry["min"] is None else 5 * math.floor((-entry["min"] - args.margin) / 5)
                high = "-" if entry["max"] is None else 5 * math.ceil((periods[mode] - entry["max"] + args.margin) / 5)
            kind = "in" if direction == "input" else "out"
            print(f"| {mode} | {name} ({kind}) | {cells[0]} | {cells[1]} | {low} | {high} |")

if __name__ == "__main__":
    main()
