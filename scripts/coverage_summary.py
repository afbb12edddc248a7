#!/usr/bin/env python3
# RTL coverage summary
import os
import re
import sys
from collections import defaultdict

if len(sys.argv) < 4:
    print("usage: coverage_summary.py merged.dat minimum summary.txt [rtl files]", file=sys.stderr)
    sys.exit(2)
data_path, minimum, summary_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
sources = sys.argv[4:]

# Read the points, keeping rtl/ only
# A point appears once per instance and per parameter set. It counts as covered when any of them hit it.
points = {}
pattern = re.compile(r"^C '(.*)' (\d+)$")
with open(data_path, encoding="latin-1") as handle:
    for text in handle:
        match = pattern.match(text.rstrip("\n"))
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        kind = fields.get("t")
        source = fields.get("f", "")
        if kind not in ("line", "branch") or not source.startswith("rtl/"):
            continue
        module = os.path.splitext(os.path.basename(source))[0]
        key = (module, source, int(fields.get("l", 0)), fields.get("n"), kind, fields.get("o"))
        span = fields.get("S", fields.get("l", ""))
        count = int(match.group(2))
        if key in points:
            points[key] = (points[key][0] + count, span)
        else:
            points[key] = (count, span)

if not points:
    print(f"coverage: no rtl/ line or branch points in {data_path}")
    sys.exit(1)

# Sum per module
totals = defaultdict(lambda: {"line": [0, 0], "branch": [0, 0]})
files = {}
for (module, source, line, column, kind, what), (count, span) in points.items():
    files[module] = source
    totals[module][kind][1] += 1
    totals["total"][kind][1] += 1
    if count > 0:
        totals[module][kind][0] += 1
        totals["total"][kind][0] += 1


def percent(pair):
    return 100.0 * pair[0] / pair[1] if pair[1] else 100.0


def row(name, counts):
    line, branch = counts["line"], counts["branch"]
    low = percent(line) < minimum or percent(branch) < minimum
    return (f"{name:<22} {line[0]:>5}/{line[1]:<5} {percent(line):6.1f}%   "
            f"{branch[0]:>5}/{branch[1]:<5} {percent(branch):6.1f}%{'   under' if low else ''}")


# List every source, also those without points
for source in sources:
    module = os.path.splitext(os.path.basename(source))[0]
    files.setdefault(module, source)

lines = [f"{'module':<22} {'line points':>18}   {'branch points':>18}"]
for module in sorted(files):
    if module in totals:
        lines.append(row(module, totals[module]))
    else:
        lines.append(f"{module:<22} {'no points':>18}   {'no points':>18}")
lines.append(row("total", totals["total"]))
lines.append(f"threshold {minimum:g}% on the total of each")

# List the largest uncovered blocks by source lines spanned
def span_size(span):
    size = 0
    for part in span.split(","):
        low, _, high = part.partition("-")
        size += int(high or low) - int(low) + 1 if low.isdigit() else 1
    return size


missed = [(span_size(span), source, line, span, kind, what)
          for (module, source, line, column, kind, what), (count, span) in points.items() if count == 0]
missed.sort(key=lambda item: (-item[0], item[1], item[2]))
lines.append("")
lines.append(f"uncovered points: {len(missed)}, largest first")
for size, source, line, span, kind, what in missed[:40]:
    lines.append(f"{source}:{line} {kind} {what} lines {span} ({size})")

with open(summary_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for text in lines[:len(files) + 3]:
    print(text)
for text in lines[len(files) + 3:len(files) + 20]:
    print(text)
print(f"coverage: summary in {summary_path}")

line_total = percent(totals["total"]["line"])
branch_total = percent(totals["total"]["branch"])
if line_total < minimum or branch_total < minimum:
    print(f"coverage: line {line_total:.1f}% and branch {branch_total:.1f}%, under {minimum:g}%")
    sys.exit(1)
print(f"coverage: line {line_total:.1f}% and branch {branch_total:.1f}%, at least {minimum:g}%")
