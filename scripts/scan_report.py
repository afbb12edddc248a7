#!/usr/bin/env python3
# Scan shift results against the database
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, out, flops, block, block_chain, inverters, status = line.rstrip("\n").split("\t")
            chains[chain] = {"out": out, "flops": int(flops), "block": block.replace("\\", ""),
                             "block_chain": block_chain, "inverters": inverters, "status": status}
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain trace of the level")
    parser.add_argument("--block-chains", help="chain trace of the hardened block")
    parser.add_argument("--log")
    parser.add_argument("--max", type=int, default=1000)
    parser.add_argument("--cycles", type=int, metavar="MARGIN", help="print the shift cycles the bench needs")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    blocks = read_chains(args.block_chains) if args.block_chains else {}

    # Shift every chain's length twice over, so that a whole chain's worth of
    # pattern is seen at its output
    if args.cycles is not None:
        longest = 0
        for chain, entry in chains.items():
            if chain != "all":
                inner = blocks.get(entry["block_chain"], {"flops": 0})
                longest = max(longest, entry["flops"] + inner["flops"])
        print(2 * longest + args.cycles)
        return
    found = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) length (\d+|none)(.*)", line)
            if match:
                found[match.group(1)] = (match.group(2), match.group(3).strip(", \n"))
            done = done or line.startswith("scan: done")

    # Judge every chain
    failures = []
    over = []
    rows = []
    level = chains.pop("all")
    if level["status"] != "ok":
        failures.append(f"database: {level['status']}")
    for chain in sorted(chains, key=int):
        entry = chains[chain]
        expected = entry["flops"]
        problems = []
        if entry["status"] != "ok":
            problems.append(f"database trace: {entry['status']}")
        if entry["out"] != chain:
            problems.append(f"ends at scan_out {entry['out']}")
        if entry["block"] != "-":
            lane = re.search(r"\[(\d+)\]", entry["block"])
            if lane is None or int(lane.group(1)) * 8 + int(entry["block_chain"]) != int(chain):
                problems.append(f"passes {entry['block']} chain {entry['block_chain']}")
            inner = blocks.get(entry["block_chain"])
            if inner is None:
                problems.append("no trace of the block's chain")
            else:
                expected += inner["flops"]
                if inner["status"] != "ok":
                    problems.append(f"block trace: {inner['status']}")
        if entry["inverters"] not in ("0", "-"):
            problems.append(f"{entry['inverters']} inverters on the path")
        length, detail = found.get(chain, ("missing", "no result"))
        if length == "missing":
            problems.append("no simulation result")
        elif length == "none":
            problems.append("never known (broken or X)")
        else:
            if int(length) != expected:
                problems.append(f"length {length}, database {expected}")
            if "wrong" in detail:
                problems.append(detail)
        if length.isdigit() and int(length) > args.max:
            over.append((chain, int(length)))
        rows.append((chain, expected, length, detail if not problems else "; ".join(problems), "FAIL" if problems else "pass"))
        if problems:
            failures.append(f"chain {chain}: {'; '.join(problems)}")
    if not done:
        failures.append("simulation did not finish")

    print(f"{'chain':>5}  {'database':>8}  {'measured':>8}  result")
    for chain, expected, length, detail, result in rows:
        print(f"{chain:>5}  {expected:>8}  {length:>8}  {result}, {detail}")

    passed = sum(1 for row in rows if row[4] == "pass")
    print(f"scan: {passed} of {len(rows)} chains shift correctly, {level['flops']} scan flops on this level")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    if over:
        longest = max(length for _, length in over)
        print(f"scan: FAIL {len(over)} chains over the {args.max} limit, longest {longest} "
              f"(chains {' '.join(chain for chain, _ in over)})")
    if failures or over:
        sys.exit(1)
    print("scan: PASS")


if __name__ == "__main__":
    main()
