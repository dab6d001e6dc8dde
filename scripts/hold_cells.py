#!/usr/bin/env python3
"""Count the hold cells of a routed layout and their area, and fail when
either passes its bound. A hold cell is an instance that hold repair named
hold<N>, or any instance of the library's hold buffers (HB*). A miss that
stands as a row of signoff/pending under --pending-key is reported as open
and passes, and a listed row with no miss fails, so that it is removed."""

import argparse
import glob
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"hold_cells: FAIL, {message}")
    sys.exit(1)


def master_areas(patterns):
    areas = {}
    files = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    if not files:
        fail(f"no LEF matches {' '.join(patterns)}")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, globs allowed")
    parser.add_argument("--max-count", type=int, help="none: report only")
    parser.add_argument("--max-area", type=float, help="um2")
    parser.add_argument("--pending", help="the project's list of open items")
    parser.add_argument("--pending-key", help="the row's key in that list")
    args = parser.parse_args()

    areas = master_areas(args.lef)
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {args.def_file}")

    by_master = {}
    for line in section.group(1).splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.groups()
        if re.fullmatch(r"hold\d+", name) or master.startswith("HB"):
            if master not in areas:
                fail(f"{name} is a {master}, which no LEF gives")
            by_master[master] = by_master.get(master, 0) + 1

    count = sum(by_master.values())
    area = sum(areas[master] * number for master, number in by_master.items())
    for master in sorted(by_master):
        print(f"hold_cells: {master:24s} {by_master[master]:6d} {areas[master] * by_master[master]:9.2f} um2")
    if count == 0:
        fail("no hold cell found, so the layout cannot be judged")
    if args.max_count is None or args.max_area is None:
        print(f"hold_cells: {count} cells, {area:.2f} um2")
        return
    print(f"hold_cells: {count} cells, {area:.2f} um2 (bound {args.max_count} cells, {args.max_area:.2f} um2)")
    missed = count > args.max_count or area > args.max_area
    listed = False
    if args.pending_key:
        try:
            rows = [line.split(None, 1) for line in open(args.pending) if line.strip()]
        except (OSError, TypeError) as error:
            fail(f"cannot read the pending list {args.pending}: {error}")
        listed = any(row[0] == args.pending_key for row in rows)
    if missed and listed:
        print(f"hold_cells: OPEN, the hold cells pass their bound, listed as {args.pending_key} in {args.pending}")
    elif missed:
        fail("the hold cells pass their bound")
    elif listed:
        fail(f"the bound is met, but {args.pending_key} still stands in {args.pending}")
    else:
        print("hold_cells: pass")


if __name__ == "__main__":
    main()
