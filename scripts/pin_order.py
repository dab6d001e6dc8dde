#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"pin_order: cannot read {args.def_file}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        sys.exit(f"pin_order: {args.def_file} has no UNITS, DIEAREA or PINS")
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
        sys.exit("pin_order: pin count does not match the PINS header")

    # ORDER ALONG EACH EDGE
    edges = ("west", "north", "east", "south")
    rows.sort(key=lambda row: (edges.index(row[0]), row[1]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position_um", "pin", "layer", "direction"])
        for edge, along, name, layer, direction in rows:
            writer.writerow([edge, f"{along:.3f}", name, layer, direction])
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in edges}
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f" -> {args.out}")


if __name__ == "__main__":
    main()
