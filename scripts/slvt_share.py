#!/usr/bin/env python3
"""Share of SLVT instances in a netlist or DEF, against the specification's limit."""

import argparse
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = text.split("END COMPONENTS")[0].split("COMPONENTS", 1)[1]
        return [cell for _, cell in DEF_COMPONENT.findall(section)]
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [cell for cell, _ in VERILOG_INSTANCE.findall(text) if cell not in KEYWORDS]


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF, optionally gzipped")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        cells = read_cells(args.design)
    except OSError as error:
        sys.exit(f"slvt: cannot read {args.design}: {error}")

    # COUNT
    # Taps, fillers and decaps carry no logic and macros have no threshold
    # flavour, so both stay out of the denominator.
    counts = Counter()
    for cell in cells:
        if PHYSICAL.match(cell):
            counts["physical"] += 1
        else:
            counts[flavour(cell) or "macro or other"] += 1
    logic = sum(counts[name] for _, name in FLAVOURS)
    if logic == 0:
        sys.exit(f"slvt: no standard cells found in {args.design}")

    print(f"{'flavour':<16} {'instances':>9} {'share':>7}")
    for _, name in FLAVOURS:
        print(f"{name:<16} {counts[name]:>9} {100.0 * counts[name] / logic:>6.1f}%")
    for name in ("macro or other", "physical"):
        print(f"{name:<16} {counts[name]:>9} {'':>7}")

    share = 100.0 * counts["SLVT"] / logic
    verdict = "over" if share > args.limit_pct else "within"
    print(f"slvt: {share:.1f}% of {logic} logic instances in {args.design}, {verdict} the {args.limit_pct:g}% limit")
    if share > args.limit_pct:
        sys.exit(1)


if __name__ == "__main__":
    main()
