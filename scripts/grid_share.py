#!/usr/bin/env python3
import argparse
import re
import sys

LIMITS = {"M6": 0.20, "M7": 0.30}
# The axis along which each layer's tracks are spaced: X for vertical layers.
DIRECTIONS = {"M1": "X", "M2": "Y", "M3": "X", "M4": "Y", "M5": "X", "M6": "Y", "M7": "X"}


class Unreadable(Exception):
    pass


def read_rules(path):
    """Least width and the spacing table of each routing layer, from the technology LEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rules = {}
    for layer, body in re.findall(r"^LAYER\s+(M\d)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        body = re.sub(r"#.*", "", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
        if not width or not spacing:
            raise Unreadable(f"{path}: no WIDTH or SPACING on {layer}")
        table = [(0.0, float(spacing.group(1)))]
        found = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)((?:\s*WIDTH\s+[\d.\s]+)+);", body)
        if found:
            if len(found.group(1).split()) != 1:
                raise Unreadable(f"{path}: the spacing table of {layer} has more than one run length")
            table = [(float(row_width), float(row_spacing)) for row_width, row_spacing
                     in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", found.group(2))]
        elif "SPACINGTABLE" in body:
            raise Unreadable(f"{path}: unread spacing table on {layer}")
        rules[layer] = (float(width.group(1)), sorted(table))
    return rules


def spacing_to(rules, layer, width):
    """Spacing that a least-width wire keeps to a wire of the given width."""
    spacing = None
    for row_width, row_spacing in rules[layer][1]:
        if width >= row_width:
            spacing = row_spacing
    return spacing


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not units or not special:
        raise Unreadable(f"{path} has no UNITS or SPECIALNETS")
    dbu = float(units.group(1))

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                                      text, re.MULTILINE):
        if DIRECTIONS.get(layer) == axis:
            tracks.setdefault(layer, []).extend((int(start) + i * int(step)) / dbu for i in range(int(count)))

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.MULTILINE)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    core = (min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / dbu, max(int(r[1]) for r in rows) / dbu + 0.27)

    # Straight supply wires: layer, width and both ends
    wires = []
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for layer, width, x1, y1, x2, y2 in pattern.findall(special.group(1)):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        wires.append((layer, int(width) / dbu, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
    return tracks, core, wires


def shares(tracks, core, wires, rules):
    result = {}
    for layer, coords in sorted(tracks.items()):
        if layer not in rules:
            continue
        width_min = rules[layer][0]
        horizontal = DIRECTIONS[layer] == "Y"
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        span = (core[2] - core[0]) if horizontal else (core[3] - core[1])
        inside = [c for c in coords if low <= c <= high]
        blocked = 0.0
        for wire_layer, width, x1, y1, x2, y2 in wires:
            if wire_layer != layer:
                continue
            # The wider the supply wire, the wider the spacing that the table asks.
            reach = width / 2 + spacing_to(rules, layer, max(width, width_min)) + width_min / 2
            if horizontal and y1 == y2:
                centre, length = y1, abs(x2 - x1)
            elif not horizontal and x1 == x2:
                centre, length = x1, abs(y2 - y1)
            else:
                # Across the tracks, as the rows' M1 rails: each track that
                # the wire crosses loses the wire's width and a spacing on
                # both sides.
                low_end, high_end = (min(y1, y2), max(y1, y2)) if horizontal else (min(x1, x2), max(x1, x2))
                crossed = sum(1 for c in inside if low_end <= c <= high_end)
                blocked += crossed * 2 * reach
                continue
            blocked += length * sum(1 for c in inside if abs(c - centre) < reach)
        result[layer] = blocked / (len(inside) * span) if inside else 0.0
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF of the stack")
    args = parser.parse_args()
    try:
        rules = read_rules(args.lef)
        tracks, core, wires = read_def(args.def_file)
    except Unreadable as error:
        print(f"grid_share: FAIL, {error}", file=sys.stderr)
        return 2
    missing = [layer for layer in LIMITS if layer not in tracks or layer not in rules]
    if missing or not wires:
        print(f"grid_share: FAIL, no tracks on {missing} or no supply wires", file=sys.stderr)
        return 2

    failed = []
    for layer, share in shares(tracks, core, wires, rules).items():
        limit = LIMITS.get(layer)
        verdict = "" if limit is None else (" (limit %.0f%%)" % (100 * limit))
        if limit is not None and share > limit:
            failed.append(layer)
            verdict += " FAIL"
        print(f"{layer}: {100 * share:5.1f}% of the tracks under supply wires{verdict}")
    if failed:
        print(f"grid_share: FAIL on {', '.join(failed)}")
        return 1
    print("grid_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
