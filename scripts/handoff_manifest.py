#!/usr/bin/env python3
# Hand-off manifest
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("rfd_lane", "rfd_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift")
EXTRACTIONS = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEWS = {"gds": "GDS, lanes merged", "v": "netlist with scan", "lef": "LEF abstract",
         "lib": "Liberty timing model", "spef": "parasitics", "sdc": "constraints"}
NAME = re.compile(r"^(rfd_lane|rfd_top)(?:_(slow|typical|fast|func|mbist|shift))?\.(gds|v|lef|lib|spef|sdc)$")
SRAM_NOTE = "rests on the SRAMs' typical-only views"
OWN_FILES = ("manifest.tsv", "manifest.txt")


def fail(message):
    print(f"handoff_manifest: FAIL {message}")
    sys.exit(1)


# Name every file that a complete hand-off holds
def expected_names():
    names = {"rfd_top.gds"}
    for level in LEVELS:
        names |= {f"{level}.v", f"{level}.lef"}
        names |= {f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")}
        names |= {f"{level}_{mode}.sdc" for mode in MODES}
    return names


def classify(name):
    match = NAME.match(name)
    if match is None:
        fail(f"{name} is no hand-off view")
    level, qualifier, kind = match.groups()
    corner = qualifier if qualifier in CORNERS else ""
    mode = qualifier if qualifier in MODES else ""
    if kind in ("lib", "spef") and not corner:
        fail(f"{name} names no corner")
    if kind == "sdc" and not mode:
        fail(f"{name} names no mode")
    if kind in ("gds", "v", "lef") and qualifier:
        fail(f"{name} names a corner or mode, which a {VIEWS[kind]} has not")
    return level, VIEWS[kind], corner, mode, SRAM_NOTE if kind == "lib" else ""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Name the commit the tree was built from
def commit(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    text = head.stdout.strip()
    if not re.fullmatch(r"[0-9a-f]{40}", text):
        fail(f"git rev-parse HEAD gave '{text}'")
    if status.stdout.strip():
        text += " with uncommitted changes"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("sources", nargs="+", metavar="NAME=SOURCE", help="each file and where it was copied from")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Read the sources
    sources = {}
    for pair in args.sources:
        name, separator, source = pair.partition("=")
        if not separator or not name or not source:
            fail(f"'{pair}' is not NAME=SOURCE")
        if name in sources:
            fail(f"{name} is named twice")
        relative = os.path.relpath(os.path.abspath(source), root)
        sources[name] = source if relative.startswith("..") else relative

    # Hold the folder to the complete set
    if not os.path.isdir(args.folder):
        fail(f"no folder {args.folder}")
    present = set(os.listdir(args.folder)) - set(OWN_FILES)
    expected = expected_names()
    problems = [f"{name} missing" for name in sorted(expected - present)]
    problems += [f"{name} not a hand-off view" for name in sorted(present - expected)]
    problems += [f"{name} has no source" for name in sorted(present - set(sources))]
    problems += [f"{name} named but not in the folder" for name in sorted(set(sources) - present)]
    for name in sorted(present):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is not a file with content")
    if problems:
        for problem in problems:
            print(f"handoff_manifest: FAIL {problem}")
        sys.exit(1)

    # Hash every file
    built_from = commit(root)
    print(f"handoff_manifest: commit {built_from}")
    rows = []
    for name in sorted(present, key=lambda item: (classify(item)[0], item)):
        level, view, corner, mode, note = classify(name)
        path = os.path.join(args.folder, name)
        size = os.path.getsize(path)
        sha = digest(path)
        print(f"handoff_manifest: {name} {size} bytes {sha}")
        rows.append((name, level, view, corner, mode, str(size), sha, built_from, sources[name], note))

    # Write the table
    table = os.path.join(args.folder, "manifest.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(("file", "level", "view", "corner", "mode", "bytes", "sha256", "commit", "source",
                                "note")) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # Write the header
    resting = [row[0] for row in rows if row[9]]
    corners = ", ".join(f"{corner} is {extraction}" for corner, extraction in EXTRACTIONS.items())
    lines = [
        "CHOSHI-RFD hand-off views",
        "",
        f"Commit: {built_from}",
        f"Written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"Views: {len(rows)}, listed in manifest.tsv with level, corner or mode, size and SHA-256",
        f"manifest.tsv SHA-256: {digest(table)}",
        "",
        f"The corners are named after the Liberty views. The SPEF of each corner is sign-off's extraction of it"
        f" ({corners}). The SDC of each mode holds the constraints as sign-off read them at SS.",
        "",
        "The SRAM macros (fakeram) have a typical Liberty view only. Every Liberty view here, at all three"
        " corners, rests on it, and so does every timing figure of either level. Treat them as estimates.",
        "The Liberty views that rest on the SRAMs' typical-only views:",
    ] + [f"  {name}" for name in resting]
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {table}, {len(resting)} resting on the typical-only SRAM views")


if __name__ == "__main__":
    main()
