#!/usr/bin/env python3
"""Table of hold buffers by class, stage and the corner that needs them.

Reads the per-corner CSV files that scripts/hold_classes.tcl writes (one
for the fast and one for the slow corner, of the same database) and the
DEF of the clock-tree stage, whose hold buffers the tree stage inserted;
the rest came from the routing stage.

A corner needs a buffer when the endpoint's hold slack at that corner,
less the delay of the hold buffers in front of it, is below the margin.
The mode is the one in which the endpoint's path is live: shift for the
scan pins, func for the rest.

Exits 1 on a missing or unreadable input, or when the two corners' files
list different buffers.
"""
import argparse
import collections
import csv
import re
import sys

MODES = {"scan SI": "shift", "scan enable": "shift"}
ORDER = ["scan SI", "scan enable", "register-file in", "port-input D", "feed-through D",
         "functional D", "clock-gate enable", "output port", "other", "unloaded"]


def read_rows(path):
    try:
        with open(path) as handle:
            rows = {row["buffer"]: row for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        sys.exit(f"hold_summary: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"hold_summary: {path} lists no buffer")
    return rows


def tree_stage_buffers(def_path):
    names = set()
    try:
        with open(def_path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(hold\d+)\s", line)
                    if match:
                        names.add(match.group(1))
    except OSError as error:
        sys.exit(f"hold_summary: cannot read {def_path}: {error}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--fast", required=True, help="CSV of the fast corner")
    parser.add_argument("--slow", required=True, help="CSV of the slow corner")
    parser.add_argument("--tree-def", required=True, help="DEF of the clock-tree stage")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of repair, ps")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    fast = read_rows(args.fast)
    slow = read_rows(args.slow)
    if set(fast) != set(slow):
        sys.exit("hold_summary: the two corners list different buffers")
    tree = tree_stage_buffers(args.tree_def)

    counts = collections.Counter()
    stages = collections.defaultdict(collections.Counter)
    asked = collections.defaultdict(collections.Counter)
    endpoints = collections.defaultdict(set)
    for name, row in fast.items():
        cls = row["class"]
        counts[cls] += 1
        stages[cls]["tree" if name in tree else "route"] += 1
        if cls == "unloaded":
            asked[cls]["none"] += 1
            continue
        endpoints[cls].add(row["endpoint"])
        need_fast = float(row["slack_without_ps"]) < args.margin
        need_slow = float(slow[name]["slack_without_ps"]) < args.margin
        key = {(True, True): "both", (True, False): "FF", (False, True): "SS", (False, False): "none"}
        asked[cls][key[(need_fast, need_slow)]] += 1

    total = sum(counts.values())
    print(f"hold buffers{(' of ' + args.label) if args.label else ''}: {total}, "
          f"{sum(s['tree'] for s in stages.values())} in place by the end of the tree stage, "
          f"{sum(s['route'] for s in stages.values())} from routing")
    header = f"{'class':18s} {'mode':5s} {'buffers':>7s} {'share':>6s} {'endpoints':>9s} " \
             f"{'tree':>5s} {'route':>5s} {'FF':>5s} {'SS':>5s} {'both':>5s} {'none':>5s}"
    print(header)
    print("-" * len(header))
    for cls in ORDER + sorted(set(counts) - set(ORDER)):
        if not counts[cls]:
            continue
        print(f"{cls:18s} {MODES.get(cls, 'func'):5s} {counts[cls]:7d} {100.0 * counts[cls] / total:5.1f}% "
              f"{len(endpoints[cls]):9d} {stages[cls]['tree']:5d} {stages[cls]['route']:5d} "
              f"{asked[cls]['FF']:5d} {asked[cls]['SS']:5d} {asked[cls]['both']:5d} {asked[cls]['none']:5d}")
    print("FF, SS, both: the corner at which the endpoint's slack without its hold buffers "
          f"is below the {args.margin:g} ps margin; none: at neither")


if __name__ == "__main__":
    main()
