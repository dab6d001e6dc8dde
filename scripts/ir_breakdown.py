#!/usr/bin/env python3
"""Where a supply net's static drop is spent, from scripts/ir_map.tcl's files.

Reads the node voltages of the first solution (STEM.csv) and of each layer
sweep (STEM_M5.csv and so on), and prints:
- the worst drop and its place, and the worst drop in the macro row
  against the logic above it;
- for each layer, the worst drop with that layer's resistance cut to a
  hundredth, and the part of the worst drop that this removes.
The layer parts overlap (the straps spread the current together), so they
do not add up to the whole.

With --locations-only it reads one map alone (the sign-off run's own,
for example) and prints the places.

Exits 1 when a file is missing or holds no node.
"""
import argparse
import csv
import glob
import os
import re
import sys


def read_nodes(path):
    nodes = []
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                              float(row["Voltage"])))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_breakdown: cannot read {path}: {error}")
    if not nodes:
        sys.exit(f"ir_breakdown: {path} holds no node")
    return nodes


def worst(nodes, supply, ground):
    if ground:
        return max(nodes, key=lambda n: n[3])
    return min(nodes, key=lambda n: n[3])


def drop(node, supply, ground):
    return node[3] if ground else supply - node[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("stem", help="path of the first solution without .csv")
    parser.add_argument("--supply", type=float, required=True, help="volts at the bumps of VDD")
    parser.add_argument("--ground", action="store_true", help="the net is the ground rail")
    parser.add_argument("--row-top", type=float, required=True, help="top of the macro row, um")
    parser.add_argument("--macro", default="u_macro", help="name part of the macros")
    parser.add_argument("--locations-only", action="store_true",
                        help="a map with no layer sweep, such as the sign-off run's")
    args = parser.parse_args()

    base = read_nodes(args.stem + ".csv")
    w = worst(base, args.supply, args.ground)
    base_drop = drop(w, args.supply, args.ground)
    row = [n for n in base if n[2] < args.row_top]
    logic = [n for n in base if n[2] >= args.row_top]
    macros = [n for n in base if args.macro in n[0]]
    print(f"worst drop {1000 * base_drop:.2f} mV ({100 * base_drop / args.supply:.2f}% of {args.supply} V) "
          f"at {w[0]} ({w[1]:.1f}, {w[2]:.1f}) um")
    for label, group in (("macro row", row), ("logic above the row", logic), ("macros", macros)):
        if group:
            g = worst(group, args.supply, args.ground)
            print(f"  {label:20s} worst {1000 * drop(g, args.supply, args.ground):6.2f} mV at "
                  f"({g[1]:.1f}, {g[2]:.1f}) um, {len(group)} nodes")
        else:
            print(f"  {label:20s} no node")

    if args.locations_only:
        return
    variants = {}
    for path in glob.glob(glob.escape(args.stem) + "_*.csv"):
        layer = re.match(r".*_([A-Z]+\d+)\.csv$", path)
        if layer:
            variants[layer.group(1)] = path
    if not variants:
        sys.exit(f"ir_breakdown: no layer sweep beside {args.stem}.csv")
    print(f"{'layer':6s} {'worst with the layer at 1/100':>30s} {'part of the drop':>17s}")
    order = sorted(variants, key=lambda name: (name[0] != "M", int(name[1:])))
    for layer in order:
        nodes = read_nodes(variants[layer])
        d = drop(worst(nodes, args.supply, args.ground), args.supply, args.ground)
        print(f"{layer:6s} {1000 * d:27.2f} mV {100 * (base_drop - d) / base_drop:16.1f}%")


if __name__ == "__main__":
    main()
