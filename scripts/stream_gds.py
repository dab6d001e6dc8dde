#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db

CELL_LEF_PATTERN = "asap7sc7p5t_28_*_1x_220121a.lef"
CELL_GDS_PATTERN = "asap7sc7p5t_28_*_220121a.gds"
MACROS = ["fakeregfile_128x64"]
EMPTY_ALLOWED = ["fakeregfile_*"]
TECH_NAMES = ("asap7_tech_m7.lef", "asap7_m7.lyt")


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def load_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file lists its LEFs relative to the DEF's folder, so the
    # full list is given here with absolute paths.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def kit_cells(gds_files):
    cells = {}
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            cells.setdefault(cell.name, (library, cell.cell_index()))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stack", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--gds-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", help="a macro master whose LEF lies in --lef-dir")
    args = parser.parse_args()

    tech_lef, lyt = (os.path.join(args.stack, name) for name in TECH_NAMES)
    cell_lefs = sorted(glob.glob(os.path.join(args.lef_dir, CELL_LEF_PATTERN)))
    macro_lefs = [os.path.join(args.lef_dir, f"{name}.lef") for name in args.macro or MACROS]
    gds_files = sorted(glob.glob(os.path.join(args.gds_dir, CELL_GDS_PATTERN)))
    for path in [args.def_file, tech_lef, lyt] + macro_lefs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not cell_lefs or not gds_files:
        fail(f"no cell LEF or GDS in {args.lef_dir} and {args.gds_dir}")

    # Every master of the DEF must have a view: the reader only warns and
    # draws a dummy cell for one that has none.
    with open(args.def_file) as handle:
        text = handle.read()
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))
    unknown = sorted(masters - set(lef_macros(cell_lefs + macro_lefs)))
    if not masters or unknown:
        fail(f"DEF masters without a LEF view: {', '.join(unknown[:10]) or 'no components read'}")

    # DEF WITH ABSTRACT CELLS
    layout = db.Layout()
    layout.read(args.def_file, load_options(lyt, [tech_lef] + cell_lefs + macro_lefs))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    # CELL LAYOUTS FROM THE KIT
    # Cells named as LEF macros are swapped for the kit's drawn cells. The
    # rest below the top are the DEF's vias, which stay as read.
    macros = lef_macros(cell_lefs + macro_lefs)
    library = kit_cells(gds_files)
    replaced = 0
    emptied = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if cell.name in library:
            source_layout, source_index = library[cell.name]
            cell.clear()
            cell.copy_tree(source_layout.cell(source_index))
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_ALLOWED):
            # A macro without a drawn layout stays an empty black box.
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"cells with no layout: {', '.join(sorted(missing)[:20])}")
    if replaced == 0:
        fail("no cell of the DEF was found in the kit's GDS")
    print(f"cells from the kit's GDS: {replaced}; empty macros: {', '.join(emptied) or 'none'}")

    # STREAM OUT
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
