#!/usr/bin/env python3
"""Hold buffers by class and master, slacks and cell totals of two layouts.

Writes one CSV row a figure, release 1.2's value beside the trial's, from
each layout's DEF of the tree and ECO stages, the FF class files that
scripts/hold_classes.tcl wrote for those stages, the ECO stage's timing
reports and the cell areas of the LEF views.
"""
import argparse
import collections
import csv
import glob
import os
import re
import sys

STAGES = ["6_cts", "8_eco"]
CLASSES = ["scan SI", "scan enable", "register-file in", "port-input D", "feed-through D",
           "functional D", "clock-gate enable", "output port", "other", "unloaded"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"^hold\d+$")
SLACK = re.compile(r"^(\w+) (setup|hold) (\w+): WNS (-?[\d.]+) ps")


def read_areas(lef_dir):
    areas = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    areas.setdefault(master, float(words[1]) * float(words[3]))
                    master = None
    if not areas:
        sys.exit(f"hold_cells_table: no cell sizes in {lef_dir}")
    return areas


def read_components(path):
    components = {}
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+ (PLACED|FIXED)", line)
                    if match:
                        components[match.group(1)] = match.group(2)
    except OSError as error:
        sys.exit(f"hold_cells_table: cannot read {path}: {error}")
    if not components:
        sys.exit(f"hold_cells_table: {path} holds no placed instance")
    return components


def read_classes(path):
    try:
        with open(path) as handle:
            return {row["buffer"]: row["class"] for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        sys.exit(f"hold_cells_table: cannot read {path}: {error}")


def read_slacks(pnr_dir):
    slacks = {}
    with open(os.path.join(pnr_dir, "8_eco_timing.rpt")) as handle:
        for line in handle:
            match = SLACK.match(line)
            if match:
                clock, kind, corner, value = match.groups()
                slacks[f"{clock} {kind} {corner}"] = float(value)
    with open(os.path.join(pnr_dir, "8_eco_summary.rpt")) as handle:
        for line in handle:
            match = re.match(r"(setup|hold) (-?[\d.]+) ps before, (-?[\d.]+) ps after", line)
            if match:
                slacks[f"worst {match.group(1)}"] = float(match.group(3))
    if not slacks:
        sys.exit(f"hold_cells_table: no slacks in {pnr_dir}")
    return slacks


def figures(pnr_dir, class_dir, areas):
    rows = collections.OrderedDict()

    def add(stage, figure, item, value, unit):
        rows[(stage, figure, item, unit)] = value

    for stage in STAGES:
        components = read_components(os.path.join(pnr_dir, f"{stage}.def"))
        missing = sorted({master for master in components.values() if master not in areas})
        if missing:
            sys.exit(f"hold_cells_table: no LEF size for {missing[:5]}")
        buffers = {name: master for name, master in components.items() if HOLD.match(name)}
        classes = read_classes(os.path.join(class_dir, f"hold_{stage}.csv"))
        if set(classes) != set(buffers):
            sys.exit(f"hold_cells_table: {class_dir}/hold_{stage}.csv and {pnr_dir}/{stage}.def "
                     "list different hold buffers")

        count = collections.Counter()
        area = collections.Counter()
        for name, master in buffers.items():
            for key in (("class", classes[name]), ("master", master)):
                count[key] += 1
                area[key] += areas[master]
        for cls in CLASSES + sorted({name for kind, name in count if kind == "class"} - set(CLASSES)):
            if not count[("class", cls)]:
                continue
            add(stage, "hold buffers", cls, count[("class", cls)], "count")
            add(stage, "hold buffers", cls, area[("class", cls)], "um2")
        add(stage, "hold buffers", "all", len(buffers), "count")
        add(stage, "hold buffers", "all", sum(areas[master] for master in buffers.values()), "um2")
        for master in sorted({name for kind, name in count if kind == "master"}):
            add(stage, "hold masters", master, count[("master", master)], "count")
            add(stage, "hold masters", master, area[("master", master)], "um2")

        standard = [master for master in components.values() if not PHYSICAL.match(master)
                    and not master.startswith("fakeregfile")]
        add(stage, "instances", "all placed", len(components), "count")
        add(stage, "instances", "standard cells without tap and fill", len(standard), "count")
        add(stage, "cell area", "standard cells without tap and fill", sum(areas[m] for m in standard), "um2")
        add(stage, "cell area", "standard cells and macros without tap and fill",
            sum(areas[m] for m in components.values() if not PHYSICAL.match(m)), "um2")

    for item, value in read_slacks(pnr_dir).items():
        add("8_eco", "slack", item, value, "ps")
    return rows


FIGURES = ["hold buffers", "hold masters", "instances", "cell area", "slack"]


def value(rows, key):
    # A class or master that one layout lacks counts as none; a slack stays blank.
    return rows.get(key, None if key[3] == "ps" else 0)


def number(value, unit):
    if value is None:
        return ""
    return f"{value:.3f}" if unit == "um2" else f"{value:.1f}" if unit == "ps" else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--release", nargs=2, required=True, metavar=("PNR_DIR", "CLASS_DIR"))
    parser.add_argument("--trial", nargs=2, required=True, metavar=("PNR_DIR", "CLASS_DIR"))
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lef_dir)
    release = figures(*args.release, areas)
    trial = figures(*args.trial, areas)
    keys = list(release) + [key for key in trial if key not in release]
    order = {key: index for index, key in enumerate(keys)}
    keys.sort(key=lambda key: (STAGES.index(key[0]), FIGURES.index(key[1]),
                               key[2] if key[1] == "hold masters" else "", order[key]))

    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by runs/trials/hold_cells_table.py (hold-cells-table in runs/trials/hold_cells_7200.mk)\n"
                     f"# from {args.release[0]} (release 1.2) and {args.trial[0]} (hold cells open to hold repair).\n")
        handle.write("# Classes at FF, the tree stage on placement parasitics; areas from the LEF views.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["stage", "figure", "item", "unit", "release_1_2", "trial"])
        for key in keys:
            stage, figure, item, unit = key
            before = number(value(release, key), unit)
            after = number(value(trial, key), unit)
            writer.writerow([stage, figure, item, unit, before, after])
            print(f"{stage:6s} {figure:13s} {item:47s} {unit:5s} {before:>10s} {after:>10s}")
    print(f"hold_cells_table: {len(keys)} rows written to {args.csv}")


if __name__ == "__main__":
    main()
