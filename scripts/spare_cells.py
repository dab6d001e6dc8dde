#!/usr/bin/env python3
"""List the spare cell groups of a routed layout, where each stands and what
it holds, against the list that the placement stage wrote when it added them.

Fails when a group or cell that the placement stage added is missing or has
another master in the layout, when a spare gate's input is on any net but
its group's tie net, or when a spare flop's clock is not on the uclk tree
(its net name is not checked, only that it is not the tie net). With
--used, the cells that an ECO took must instead have left the tie net, on
every input and on D, and drive a net."""

import argparse
import csv
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^(spare_\d+_\d+)_(tie|g\d+|f\d+)$")


def fail(message):
    print(f"spare_cells: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} lacks UNITS, COMPONENTS or NETS")
    dbu = int(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        if not GROUP.match(name):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"spare cell {name} is not placed")
        cells[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    # Pins of the spare cells, by net.
    pins = defaultdict(list)
    for entry in nets.group(1).split(";"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not found:
            continue
        net, rest = found.groups()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+ ROUTED")[0]):
            if GROUP.match(inst):
                pins[(inst, pin)].append(net)
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--added", required=True, help="spares.csv of the placement stage")
    parser.add_argument("--csv", help="table of groups to write")
    parser.add_argument("--used", help="the ECO's list of the spare cells it used (first column: cell)")
    args = parser.parse_args()

    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                used = {row["cell"] for row in csv.DictReader(handle)}
        except (OSError, KeyError) as error:
            fail(f"cannot read the used cells in {args.used}: {error}")
        if not used:
            fail(f"{args.used} lists no cell")

    try:
        with open(args.added) as handle:
            added = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {args.added}: {error}")
    if not added:
        fail(f"{args.added} lists no group")
    cells, pins = read_def(args.def_file)

    groups = defaultdict(dict)
    for name, entry in cells.items():
        groups[GROUP.match(name).group(1)][name] = entry

    problems = []
    rows = []
    for entry in added:
        group = entry["group"]
        masters = entry["cells"].split()
        members = groups.get(group, {})
        found = sorted(members.items())
        have = sorted(master.split("_")[0] for master, _, _ in members.values())
        if have != sorted(masters):
            problems.append(f"{group} holds {' '.join(have) or 'nothing'}, added as {' '.join(masters)}")
            continue
        tie_net = f"{group}_lo"
        for name, (master, _, _) in found:
            kind = GROUP.match(name).group(2)
            if name in used:
                inputs = [pin for (inst, pin) in pins if inst == name and pin not in ("Y", "QN", "CLK", "SE", "SI")]
                tied = [pin for pin in inputs if tie_net in pins[(name, pin)]]
                if tied or not inputs:
                    problems.append(f"{name} is used but {', '.join(tied) or 'no input'} on {tie_net}")
                if kind.startswith("g") and not pins.get((name, "Y")):
                    problems.append(f"{name} is used but drives no net")
                continue
            if kind.startswith("g"):
                inputs = [pin for (inst, pin) in pins if inst == name and pin not in ("Y",)]
                for pin in inputs:
                    if pins[(name, pin)] != [tie_net]:
                        problems.append(f"{name}/{pin} is on {pins[(name, pin)]}, not {tie_net}")
            elif kind.startswith("f"):
                if pins.get((name, "D")) != [tie_net]:
                    problems.append(f"{name}/D is on {pins.get((name, 'D'))}, not {tie_net}")
                clock = pins.get((name, "CLK"))
                if not clock or clock == [tie_net]:
                    problems.append(f"{name}/CLK is on {clock}")
        xs = [x for _, x, _ in members.values()]
        ys = [y for _, _, y in members.values()]
        rows.append({"group": group, "x_um": f"{min(xs):.3f}", "y_um": f"{min(ys):.3f}",
                     "width_um": f"{max(xs) - min(xs):.3f}", "height_um": f"{max(ys) - min(ys):.3f}",
                     "cells": len(members), "masters": " ".join(masters),
                     **({"used": " ".join(sorted(name for name in members if name in used))} if args.used else {})})
    extra = sorted(set(groups) - {entry["group"] for entry in added})
    problems += [f"{group} is in the layout but was not added" for group in extra]

    total = sum(row["cells"] for row in rows)
    flops = sum(row["masters"].split().count("SDFHx1") for row in rows)
    print(f"spare_cells: {len(rows)} groups, {total} cells ({flops} scan flops) in {args.def_file}")
    if args.used:
        missing = sorted(used - set(cells))
        problems += [f"used cell {name} is not a spare cell of the layout" for name in missing]
        print(f"spare_cells: {len(used)} used by the ECO, {total - len(used)} left on their tie nets")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/spare_cells.py from {args.def_file}: each spare group's\n"
                         "# lower left cell corner, spread and cells, in um"
                         + (", and the cells that the ECO used.\n" if args.used else ".\n"))
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["group"])
            writer.writeheader()
            writer.writerows(rows)
    for problem in problems[:30]:
        print(f"spare_cells: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("spare_cells: pass")


if __name__ == "__main__":
    main()
