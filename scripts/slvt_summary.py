#!/usr/bin/env python3
"""Summarise the SLVT cells that scripts/slvt_paths.tcl lists: how many
stand in the input ports' cones, on short paths and at each setup slack."""

import argparse
import csv
import sys

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read(path, column):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"slvt_summary: cannot read {path}: {error}")
    if rows and column not in rows[0]:
        sys.exit(f"slvt_summary: {path} has no column {column}")
    return {row["instance"]: row for row in rows if not row["master"].startswith(PHYSICAL)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="slvt_paths CSV of the slow corner (setup)")
    parser.add_argument("--fast", required=True, help="slvt_paths CSV of the fast corner (hold)")
    parser.add_argument("--short-hold", type=float, default=30.0, help="ps of hold slack that makes a path short")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    slow = read(args.slow, "slack_max_ps")
    fast = read(args.fast, "slack_min_ps")
    if set(slow) != set(fast):
        sys.exit("slvt_summary: the two lists name different cells")

    def value(row, column):
        return float(row[column]) if row[column] else None

    setup = {name: value(row, "slack_max_ps") for name, row in slow.items()}
    hold = {name: value(fast[name], "slack_min_ps") for name in slow}
    cone = [name for name, row in slow.items() if row["input_cone"] == "1"]
    short = [name for name in slow if hold[name] is not None and hold[name] < args.short_hold]
    print(f"SLVT cells {args.label}: {len(slow)}")
    print(f"  in the input ports' cones: {len(cone)}")
    print(f"  on short paths (hold slack at the fast corner under {args.short_hold:g} ps): {len(short)}")
    print(f"  in a cone or on a short path: {len(set(cone) | set(short))}")
    bounds = (25, 50, 100, 200)
    low = 0
    for bound in bounds:
        count = sum(1 for slack in setup.values() if slack is not None and low <= slack < bound)
        print(f"  setup slack at the slow corner {low} to {bound} ps: {count}")
        low = bound
    print(f"  setup slack at the slow corner {low} ps or more: "
          f"{sum(1 for slack in setup.values() if slack is not None and slack >= low)}")
    print(f"  setup slack under 0 or not timed: "
          f"{sum(1 for slack in setup.values() if slack is None or slack < 0)}")


if __name__ == "__main__":
    main()
