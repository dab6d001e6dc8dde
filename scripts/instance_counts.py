#!/usr/bin/env python3
"""Logic instances at each stage of a layout run.

Counts the standard cells of the synthesized netlist and of each stage's
DEF, apart from tap, fill and decap cells and the macros, which are
counted on their own, and splits off the cells that the stages added
(port buffers, hold buffers, repair buffers, clock-tree cells).

Exits 1 when a file is missing or holds no instance.
"""
import argparse
import collections
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clknet)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^(rebuffer|remap|fanout|load_slew|split|wire|max_length|gate_sizing)\d*")),
]


def count_def(path, macro):
    counts = collections.Counter()
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not inside:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not match:
                    continue
                name, master = match.groups()
                if PHYSICAL.match(master):
                    counts["physical"] += 1
                elif master in macro:
                    counts["macros"] += 1
                else:
                    counts["logic"] += 1
                    for label, pattern in ADDED:
                        if pattern.match(name):
                            counts[label] += 1
                            break
    except OSError as error:
        sys.exit(f"instance_counts: cannot read {path}: {error}")
    if counts["logic"] == 0:
        sys.exit(f"instance_counts: {path} holds no logic instance")
    return counts


def count_netlist(path, macro):
    counts = collections.Counter()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"instance_counts: cannot read {path}: {error}")
    for master in re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif master in macro:
            counts["macros"] += 1
        else:
            counts["logic"] += 1
    if counts["logic"] == 0:
        sys.exit(f"instance_counts: {path} holds no instance")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--pnr-dir", required=True, help="folder with the stages' DEF files")
    parser.add_argument("--macro", nargs="+", default=["fakeregfile_128x64"], help="register-file masters")
    args = parser.parse_args()

    stages = [("synthesis", None), ("floorplan, scan flops swapped", "2_floorplan.def"),
              ("placed, chains stitched and repaired", "4_place.def"), ("clock tree and its repair", "6_cts.def"),
              ("routed", "7_route.def"), ("final (after ECO)", "final.def")]
    print(f"{'stage':38s} {'logic':>7s} {'macros':>6s} {'tree':>6s} {'hold':>6s} {'ports':>6s} {'repair':>6s} {'tap/fill':>8s}")
    for label, name in stages:
        if name is None:
            counts = count_netlist(args.netlist, args.macro)
        else:
            counts = count_def(os.path.join(args.pnr_dir, name), args.macro)
        print(f"{label:38s} {counts['logic']:7d} {counts['macros']:6d} {counts['clock tree']:6d} "
              f"{counts['hold buffers']:6d} {counts['port buffers']:6d} {counts['repair']:6d} {counts['physical']:8d}")


if __name__ == "__main__":
    main()
