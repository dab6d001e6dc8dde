#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_rows(def_file):
    try:
        text = open(def_file).read()
    except OSError as error:
        sys.exit(f"pin_order: cannot read {def_file}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        sys.exit(f"pin_order: {def_file} has no UNITS, DIEAREA or PINS")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / dbu for v in die.groups())

    # EDGE OF EACH PIN
    rows = []
    for statement in section.group(2).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not name:
            continue
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not place or not layer:
            sys.exit(f"pin_order: pin {name.group(1)} is not placed")
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1).replace("\\", ""), layer.group(1),
                     direction.group(1).lower() if direction else ""))

    if len(rows) != int(section.group(1)) - sum(1 for _ in re.finditer(r"USE\s+(POWER|GROUND)", section.group(2))):
        sys.exit(f"pin_order: pin count of {def_file} does not match the PINS header")
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    return rows


# The order of pins along each edge against another layout's. Positions
# and layers may differ, as on a larger outline with other pin slots.
def compare(rows, reference_rows, reference):
    failed = 0
    for edge in EDGES:
        ours = [row[2] for row in rows if row[0] == edge]
        theirs = [row[2] for row in reference_rows if row[0] == edge]
        if ours == theirs:
            print(f"pin_order: {edge} edge, {len(ours)} pins in the order of {reference}")
            continue
        failed += 1
        first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        print(f"pin_order: FAIL, {edge} edge differs from {reference} at place {first + 1}: "
              f"{ours[first] if first < len(ours) else 'end'} against {theirs[first] if first < len(theirs) else 'end'} "
              f"({len(ours)} pins against {len(theirs)})")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", help="a DEF whose order of pins along each edge must be kept")
    args = parser.parse_args()
    rows = read_rows(args.def_file)

    # ORDER ALONG EACH EDGE
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position_um", "pin", "layer", "direction"])
        for edge, along, name, layer, direction in rows:
            writer.writerow([edge, f"{along:.3f}", name, layer, direction])
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in EDGES}
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f" -> {args.out}")
    if args.reference and compare(rows, read_rows(args.reference), args.reference):
        sys.exit(1)


if __name__ == "__main__":
    main()
