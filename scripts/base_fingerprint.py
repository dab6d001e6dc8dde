#!/usr/bin/env python3
"""Fingerprint of a layout's base: the sorted instance list of its DEF
(name, master, place, orientation) and the GDS's base layers (every layer
below V0: well, fin, gate, active, selects and local interconnect, with
the instances that place them).

  base_fingerprint.py --def D --gds G --out F     write the fingerprint
  base_fingerprint.py --def D --gds G --check F   compare; exit 1 on a difference
"""

import argparse
import hashlib
import re
import sys

import klayout.db as db

# GDS layers of metal and vias, V0 and up, and of the layers above the stack
METAL_AND_VIAS = {18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_instances(path):
    rows = []
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise SystemExit(f"base_fingerprint: unread component line in {path}: {line.strip()}")
            name, master, _, x, y, orient = match.groups()
            rows.append(f"{name} {master} {x} {y} {orient}")
    if expected is None or len(rows) != expected:
        raise SystemExit(f"base_fingerprint: {path} lists {expected} components, {len(rows)} read")
    rows.sort()
    digest = hashlib.sha256("\n".join(rows).encode()).hexdigest()
    return digest, len(rows), rows


def gds_base(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"base_fingerprint: {path} has {len(tops)} top cells")
    base_layers = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer not in METAL_AND_VIAS]
    if not base_layers:
        raise SystemExit(f"base_fingerprint: {path} has no base layer")

    def cell_base(cell):
        lines = []
        for index in base_layers:
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                lines.append(f"{info.layer}/{info.datatype} {shape}")
        lines.sort()
        return lines

    # Each cell's own base shapes, then where the top places each cell.
    digest = hashlib.sha256()
    shapes = 0
    used = set()
    top = tops[0]
    placed = []
    has_base = {}
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        index = child.cell_index()
        if index not in has_base:
            # via cells hold metal and cuts only, and are left out
            has_base[index] = any(not child.begin_shapes_rec(layer).at_end() for layer in base_layers)
        if has_base[index]:
            used.add(index)
            placed.append(f"{child.name} {inst.cplx_trans} {inst.na} {inst.nb}")
    placed.sort()
    cells = sorted((layout.cell(index) for index in used), key=lambda cell: cell.name)
    for cell in cells:
        region_lines = []
        for index in base_layers:
            info = layout.get_info(index)
            region = db.Region(cell.begin_shapes_rec(index))
            region.merge()
            for polygon in region.each():
                region_lines.append(f"{info.layer}/{info.datatype} {polygon}")
        region_lines.sort()
        shapes += len(region_lines)
        digest.update(f"cell {cell.name}\n".encode())
        digest.update("\n".join(region_lines).encode())
    top_lines = cell_base(top)
    shapes += len(top_lines)
    digest.update(b"top\n")
    digest.update("\n".join(top_lines).encode())
    digest.update(b"placed\n")
    digest.update("\n".join(placed).encode())
    layers = sorted({f"{layout.get_info(i).layer}/{layout.get_info(i).datatype}" for i in base_layers})
    return digest.hexdigest(), len(placed), shapes, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out")
    action.add_argument("--check")
    args = parser.parse_args()

    inst_digest, inst_count, _ = def_instances(args.def_path)
    gds_digest, placed, shapes, layers = gds_base(args.gds)
    found = {
        "instances": f"{inst_digest} {inst_count}",
        "gds_base_layers": f"{gds_digest} {placed} {shapes}",
    }

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# Fingerprint of release 1.2's base, written by scripts/base_fingerprint.py\n")
            handle.write("# from the grade's routed DEF and GDS (make e7200-fingerprint).\n")
            handle.write("# instances: sha256 of the sorted 'name master x y orient' lines, count\n")
            handle.write("# gds_base_layers: sha256 of the base layers' merged shapes by cell and\n")
            handle.write(f"#   of the top's placements, placements, shapes; layers {' '.join(layers)}\n")
            for key, value in found.items():
                handle.write(f"{key} {value}\n")
        print(f"base_fingerprint: wrote {args.out}")
        return 0

    expected = {}
    with open(args.check) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.strip().partition(" ")
            expected[key] = value
    status = 0
    for key in ("instances", "gds_base_layers"):
        if key not in expected:
            print(f"base_fingerprint: {args.check} has no {key} line")
            status = 1
        elif expected[key] != found[key]:
            print(f"base_fingerprint: {key} differ: {found[key]} against {expected[key]} in {args.check}")
            status = 1
        else:
            print(f"base_fingerprint: {key} equal ({found[key]})")
    return status


if __name__ == "__main__":
    sys.exit(main())
