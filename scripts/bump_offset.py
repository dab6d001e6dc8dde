#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
import tomllib

NETS = ("VDD", "VSS")


def fail(message):
    print(f"bump_offset: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not block:
        fail(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    # M7 STRAPS BY NET
    straps = {}
    net = None
    for line in block.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) M7 (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if not wire or net is None:
            continue
        width, x1, y1, x2, y2 = wire.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        straps.setdefault(net, []).append(tuple(value / dbu for value in box))
    for name in NETS:
        if not straps.get(name):
            fail(f"{path} has no M7 special wire on {name}")
    return die, straps


def read_bumps(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for name in ("bump_pitch", "bump_offset", "bump_pad"):
        found = re.search(rf"^set {name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not found:
            fail(f"{path} does not set {name}")
        values[name] = [float(word) for word in found.group(1).strip("{}").split()]
    if len(values["bump_offset"]) != 2:
        fail(f"bump_offset of {path} is not an x y pair")
    return values["bump_pitch"][0], tuple(values["bump_offset"]), values["bump_pad"][0]


def strap_under(point, boxes):
    x, y = point
    for box in boxes:
        if box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6:
            return box
    return None


def choose(bumps, straps, pad):
    # Each strap of the bump's own rail whose centre lies under the pad, and
    # whose span holds the bump's row, becomes a feed point, as in flow/pdn.tcl.
    chosen = {net: [] for net in NETS}
    empty = []
    for net, x, y in bumps:
        count = 0
        for box in straps[net]:
            centre = (box[0] + box[2]) / 2
            if abs(centre - x) <= pad / 2 + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6:
                chosen[net].append((round(centre, 3), round(y, 3)))
                count += 1
        if count == 0:
            empty.append((net, x, y))
    return chosen, empty


def main():
    parser = argparse.ArgumentParser(description="Shift the bump feed points by an offset of the chip's bump array.")
    parser.add_argument("--along", type=float, default=0.0, help="um along the M7 straps, north positive")
    parser.add_argument("--across", type=float, default=0.0, help="um across the M7 straps, east positive")
    parser.add_argument("--sources", default="signoff/home_agent.power.toml")
    parser.add_argument("--def", dest="def_file", default="build/eco/pnr/final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="signoff/home_agent_bump_offset.power.toml")
    args = parser.parse_args()

    try:
        with open(args.sources, "rb") as handle:
            committed = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the feed points of {args.sources}: {error}")
    (die_x1, die_y1, die_x2, die_y2), straps = read_def(args.def_file)
    pitch, (offset_x, offset_y), pad = read_bumps(args.settings)

    # COMMITTED POINTS
    for net in NETS:
        if not committed.get(net):
            fail(f"{args.sources} lists no feed point for {net}")
        for layer, x, y in committed[net]:
            if layer != "M7":
                fail(f"{net} point ({x:.3f}, {y:.3f}) is on {layer}, not M7")
            if strap_under((x, y), straps[net]) is None:
                fail(f"{net} point ({x:.3f}, {y:.3f}) of {args.sources} is on no {net} strap of {args.def_file}")

    # NOMINAL BUMP ARRAY
    # The block keeps the bumps that the floorplan placed at the nominal
    # offset, and its straps must reproduce the committed feed points.
    columns = int((die_x2 - offset_x) / pitch) + 1
    rows = int((die_y2 - offset_y) / pitch) + 1
    nominal = [(NETS[(column + row) % 2], offset_x + column * pitch, offset_y + row * pitch)
               for column in range(columns) for row in range(rows)]
    expected, _ = choose(nominal, straps, pad)
    for net in NETS:
        listed = [(round(x, 3), round(y, 3)) for _, x, y in committed[net]]
        if sorted(listed) != sorted(expected[net]):
            fail(f"the {net} points of {args.sources} are not those of the bump array of {args.settings} "
                 f"on {args.def_file} ({len(listed)} listed, {len(expected[net])} expected)")

    # SHIFT, CHOOSE AND CHECK
    bumps = [(net, x + args.across, y + args.along) for net, x, y in nominal]
    for net, x, y in bumps:
        if not (die_x1 <= x <= die_x2 and die_y1 <= y <= die_y2):
            fail(f"{net} bump moves to ({x:.3f}, {y:.3f}), off the die ({die_x1:g}, {die_y1:g}) to ({die_x2:g}, {die_y2:g})")
    shifted, empty = choose(bumps, straps, pad)
    for net, x, y in empty:
        fail(f"{net} bump moves to ({x:.3f}, {y:.3f}), where its pad covers no {net} strap")

    # WRITE
    command = " ".join(shlex.quote(word) for word in ["scripts/bump_offset.py"] + sys.argv[1:])
    lines = [f"# Generated by {command}", "[power]"]
    for net in NETS:
        points = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in shifted[net])
        lines.append(f"sources.{net} = [{points}]")
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print(f"bump array at ({offset_x + args.across:.3f}, {offset_y + args.along:.3f}) um, {columns} x {rows} bumps")
    for net in NETS:
        rows_at = sorted({y for _, y in shifted[net]})
        print(f"{net}: {len(shifted[net])} points, rows at {', '.join(f'{y:.3f}' for y in rows_at)} um")
    print(f"written {args.out}")


if __name__ == "__main__":
    main()
