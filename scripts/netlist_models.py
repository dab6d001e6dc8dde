#!/usr/bin/env python3
"""Write the models that a netlist run needs beyond the kit's cell models:
a wrapper around the hand-written clock gate for every other gate size, and
an empty module for every tap, filler and decap cell.

  netlist_models.py NETLIST --model FILE [--model FILE ...] --out FILE

Exits 1 when a cell of the netlist still has no model.
"""
import argparse
import os
import re
import sys
import time

from scan_shift import NetlistError, is_clock_gate, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        netlist = read_netlist(args.netlist)
    except NetlistError as error:
        sys.exit(f"netlist_models: {error}")
    used = {cell for cell, _ in netlist.instances.values()}

    defined = set()
    for path in args.model:
        if not os.path.isfile(path):
            sys.exit(f"netlist_models: missing model {path}")
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # WRAPPERS
    # Every size of clock gate has the function of the hand-written model.
    gates = sorted(name for name in defined if is_clock_gate(name))
    wrappers = []
    for cell in sorted(used - defined):
        if is_clock_gate(cell) and gates:
            wrappers.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  {gates[0]} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            "endmodule\n")
            defined.add(cell)
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            wrappers.append(f"module {cell};\nendmodule\n")
            defined.add(cell)

    missing = used - defined
    if missing:
        sys.exit("netlist_models: no model for cells: " + " ".join(sorted(missing)))
    with open(args.out, "w") as handle:
        handle.writelines(wrappers)
    print(f"netlist_models: {args.netlist}: {len(netlist.instances)} instances of {len(used)} cells, "
          f"{len(wrappers)} written to {args.out}, read in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
