#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]  # V1 to V6
WINDOW_UM = 10.0

# The deck's clip keeps every shape that touches a tile grown by about 0.6 um,
# so a window's vias reach a little past its tile. Cell layers are left out
# because a touching cell comes in whole.
MARGIN_UM = 0.7


class Unreadable(Exception):
    pass


def window_number(path):
    match = re.fullmatch(r"window(\d+)\.gds", os.path.basename(path))
    if not match:
        raise Unreadable(f"{path}: not a window file name")
    return int(match.group(1))


def check_command(gds):
    command = gds[:-len(".gds")] + ".log.cmd"
    try:
        with open(command) as handle:
            lines = [line for line in handle.read().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {command}: {error}")
    if len(lines) != 1:
        raise Unreadable(f"{command}: expected one command line, found {len(lines)}")
    match = re.search(r"-rd input=(\S+)", lines[0])
    if not match or "klayout" not in lines[0]:
        raise Unreadable(f"{command}: cannot parse line: {lines[0][:120]}")
    if os.path.basename(match.group(1)) != os.path.basename(gds):
        raise Unreadable(f"{command}: runs on {match.group(1)}, not on {os.path.basename(gds)}")

    log = gds[:-len(".gds")] + ".log"
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {log}: {error}")
    if "DECK FINISHED" not in text:
        raise Unreadable(f"{log}: the deck did not finish")


def read_extents(gds):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate([BOUNDARY] + VIAS):
        layer_map.map(db.LayerInfo(layer, datatype), number)
    options.layer_map = layer_map
    options.create_other_layers = False

    layout = db.Layout()
    try:
        layout.read(gds, options)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells")
    top = tops[0]

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.dbbox_per_layer(boundary).empty():
        raise Unreadable(f"{gds}: no die boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    die = top.dbbox_per_layer(boundary)

    vias = db.DBox()
    for layer, datatype in VIAS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            vias += top.dbbox_per_layer(index)
    if vias.empty():
        raise Unreadable(f"{gds}: no vias, so the window cannot be placed")
    return die, vias


# The die is split evenly, so a window is a little under 10 um on each side
class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width(), 6) / WINDOW_UM)
        self.rows = math.ceil(round(die.height(), 6) / WINDOW_UM)
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    def box(self, column, row):
        x0 = self.die.left + column * self.pitch_x
        y0 = self.die.bottom + row * self.pitch_y
        return db.DBox(x0, y0, x0 + self.pitch_x, y0 + self.pitch_y)

    def tile_of(self, point):
        return (int((point.x - self.die.left) // self.pitch_x), int((point.y - self.die.bottom) // self.pitch_y))

    def tiles(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def place(self, vias, gds):
        fitting = [tile for tile in self.tiles() if vias.inside(self.box(*tile).enlarged(MARGIN_UM, MARGIN_UM))]
        centre = vias.center()
        for tile in fitting:
            if self.box(*tile).contains(centre):
                return tile
        if len(fitting) == 1:
            return fitting[0]
        raise Unreadable(f"{gds}: vias over {vias} fit {len(fitting)} tiles")


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bCLASS\s+BLOCK\b", body):
                size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                sizes[name] = (float(size.group(1)), float(size.group(2)))

    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    boxes = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for _, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append(db.DBox(x0, y0, x0 + width, y0 + height))
    return boxes


def changed_tiles(def_path, nets_path, grid):
    """Tiles that hold a wire or via of the named nets in the DEF."""
    with open(nets_path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise Unreadable(f"{nets_path} names no net")
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{def_path}: no NETS section")
    tiles, found = set(), set()
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1).replace("\\", "") not in names:
            continue
        found.add(head.group(1).replace("\\", ""))
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else int(x) / scale
                py = last[1] if y == "*" else int(y) / scale
                points.append((px, py))
            for start, end in zip(points, points[1:] or points):
                box = db.DBox(min(start[0], end[0]), min(start[1], end[1]),
                              max(start[0], end[0]), max(start[1], end[1]))
                for tile in grid.tiles():
                    if grid.box(*tile).touches(box):
                        tiles.add(tile)
    missing = names - found
    if missing:
        raise Unreadable(f"{def_path}: {len(missing)} changed nets are not in it, such as {sorted(missing)[0]}")
    return tiles


def check_markers(drc, grid, tiles):
    path = os.path.join(drc, "violations.txt")
    if not os.path.exists(path):
        return
    grown = [grid.box(*tile).enlarged(MARGIN_UM, MARGIN_UM) for tile in tiles]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
            except ValueError:
                fields = []
            if len(fields) != 5:
                raise Unreadable(f"{path}:{number}: cannot parse line: {line.strip()[:120]}")
            centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
            if grid.tile_of(centre) not in tiles and not any(box.contains(centre) for box in grown):
                raise Unreadable(f"{path}:{number}: marker at {centre} lies in no window of the draw")


def draw_folder(folder):
    if os.path.isdir(os.path.join(folder, "drc")):
        return os.path.join(folder, "drc")
    return folder


def read_verdict(drc_folder):
    path = os.path.join(os.path.dirname(os.path.abspath(drc_folder)), "report.json")
    if not os.path.exists(path):
        return "no report.json"
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc", {})
    figures = check.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    markers = figures.get("drc_stock_markers", {}).get("value")
    return f"{report.get('verdict')}, drc {check.get('status')}, {violations} violations, {markers} stock markers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc result folders, or run folders that hold drc/")
    parser.add_argument("--csv", help="windows of every draw")
    parser.add_argument("--def", dest="def_path", help="placed design, to mark macro tiles")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--changed-nets", help="nets that an ECO changed, one a line; every window with "
                        "their wires must be drawn, or the script fails")
    parser.add_argument("--changed-csv", help="the changed windows and how often each was drawn")
    args = parser.parse_args()

    # WINDOWS PER DRAW
    draws = []
    grid = None
    try:
        for folder in args.folders:
            drc = draw_folder(folder)
            files = sorted(glob.glob(os.path.join(drc, "window*.gds")), key=window_number)
            if not files:
                raise Unreadable(f"{folder}: no window*.gds files")
            windows = []
            for gds in files:
                check_command(gds)
                die, vias = read_extents(gds)
                if grid is None:
                    grid = Grid(die)
                elif die != grid.die:
                    raise Unreadable(f"{gds}: die {die} differs from {grid.die}")
                column, row = grid.place(vias, gds)
                windows.append((window_number(gds), column, row))
            tiles = [(column, row) for _, column, row in windows]
            if len(set(tiles)) != len(tiles):
                raise Unreadable(f"{folder}: a tile is drawn twice")
            check_markers(drc, grid, set(tiles))
            draws.append((folder, drc, windows))
    except Unreadable as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1

    macros = read_macros(args.def_path, args.lef) if args.def_path else []

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/drc_windows.py from {' '.join(drc for _, drc, _ in draws)}\n")
            writer = csv.writer(handle)
            writer.writerow(["draw", "window", "index", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um"])
            for folder, _, windows in draws:
                for number, column, row in windows:
                    box = grid.box(column, row)
                    writer.writerow([folder, number, row * grid.columns + column, column, row,
                                     f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}"])

    total = grid.columns * grid.rows
    print(f"die {grid.die.width():.3f} x {grid.die.height():.3f} um, {grid.columns} x {grid.rows} = {total} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")
    for folder, drc, windows in draws:
        print(f"{folder}: {len(windows)} windows ({read_verdict(drc)})")

    # UNION
    hits = {tile: 0 for tile in grid.tiles()}
    for _, _, windows in draws:
        for _, column, row in windows:
            hits[(column, row)] += 1
    drawn = sum(1 for count in hits.values() if count)
    print(f"union of {len(draws)} draws: {drawn} of {total} windows ({100.0 * drawn / total:.1f}%), "
          f"{total - drawn} never drawn")

    # NEVER DRAWN
    def kind(tile):
        box = grid.box(*tile)
        if any(box.overlaps(macro) for macro in macros):
            return "macro"
        column, row = tile
        if column in (0, grid.columns - 1) or row in (0, grid.rows - 1):
            return "edge"
        return "core"

    marks = {"macro": "m", "edge": "e", "core": "."}
    print("map, top row first: draws that hit each window, or never drawn on a macro (m), "
          "in the outer ring (e) or in the core (.)")
    for row in reversed(range(grid.rows)):
        line = "".join(str(min(hits[(column, row)], 9)) if hits[(column, row)] else marks[kind((column, row))]
                       for column in range(grid.columns))
        print(f"  row {row:2d}  {line}")
    print(f"          {''.join(str(column % 10) for column in range(grid.columns))}")

    never = [tile for tile in grid.tiles() if not hits[tile]]
    for name in ("macro", "edge", "core"):
        group = [tile for tile in never if kind(tile) == name]
        places = " ".join(f"c{column}r{row}" for column, row in group)
        print(f"never drawn, {name}: {len(group)} {places}".rstrip())

    # WINDOWS OF THE CHANGE
    status = 0
    if args.changed_nets:
        try:
            changed = changed_tiles(args.def_path, args.changed_nets, grid)
        except Unreadable as error:
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
        undrawn = sorted(tile for tile in changed if not hits[tile])
        print(f"windows with changed wires: {len(changed)}, drawn {len(changed) - len(undrawn)}, "
              f"never drawn {len(undrawn)} {' '.join(f'c{c}r{r}' for c, r in undrawn)}".rstrip())
        if args.changed_csv:
            with open(args.changed_csv, "w", newline="") as handle:
                handle.write(f"# Generated by scripts/drc_windows.py: the windows that hold a wire of the nets in "
                             f"{args.changed_nets}, and the draws that hit each\n")
                writer = csv.writer(handle)
                writer.writerow(["index", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "draws"])
                for column, row in sorted(changed, key=lambda tile: (tile[1], tile[0])):
                    box = grid.box(column, row)
                    writer.writerow([row * grid.columns + column, column, row, f"{box.left:.3f}",
                                     f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}", hits[(column, row)]])
        if undrawn:
            print("drc_windows: FAIL, a window with changed wires was never drawn")
            status = 1

    # HITS AGAINST AN EVEN DRAW
    for name in ("macro", "edge", "core"):
        group = [tile for tile in grid.tiles() if kind(tile) == name]
        if not group:
            continue
        drawn_here = sum(1 for tile in group if hits[tile])
        taken = sum(hits[tile] for tile in group)
        even = sum(len(windows) for _, _, windows in draws) * len(group) / total
        print(f"{name}: {len(group)} windows, {drawn_here} drawn, {taken} hits where an even draw gives {even:.1f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
