#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# GDS numbers of the layers above the cut stack
FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
REQUIRED = {19: "M1", 70: "M7"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_gds_layers: {args.gds} has {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = layout.begin_shapes(top, index)
        count = 0
        while not shapes.at_end() and count < 1000:
            count += 1
            shapes.next()
        if count:
            found.setdefault(info.layer, []).append((info.datatype, count))

    errors = []
    for layer, name in FORBIDDEN.items():
        if layer in found:
            datatypes = ", ".join(f"{layer}/{datatype}" for datatype, _ in found[layer])
            errors.append(f"shapes on {name} ({datatypes})")
    for layer, name in REQUIRED.items():
        if layer not in found:
            errors.append(f"no shape on {name} ({layer}), so the file is not a routed layout")
    for error in errors:
        print(f"check_gds_layers: {args.gds}: {error}", file=sys.stderr)
    if errors:
        return 1
    layers = ", ".join(str(layer) for layer in sorted(found))
    print(f"check_gds_layers: {args.gds}: top cell {top.name}, GDS layers {layers}, none above M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
