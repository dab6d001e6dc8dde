#!/usr/bin/env python3
"""Table of a timing view's port slacks against the block's own.

Reads the two logs of scripts/port_arcs.tcl (the routed block, then its
Liberty view in a wrapper, both under the same bare constraints) and
prints, for each port and check, both slacks and their difference (view
less block). Exits 1 when a log is missing, failed, or lacks a port that
the other has.
"""
import re
import sys


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"port_arcs: cannot read {path}: {error}")
    if "port_arcs: FAIL" in text:
        sys.exit(f"port_arcs: {path} reports a failure")
    header = re.search(r"^port_arcs: (\w+) at (\w+)", text, re.M)
    arcs = {(port, kind): float(slack)
            for port, kind, slack in re.findall(r"^arc (\S+) (setup|hold) (-?[0-9.]+)$", text, re.M)}
    if not header or not arcs:
        sys.exit(f"port_arcs: {path} holds no arc")
    return header.groups(), arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_arcs.py BLOCK_LOG MODEL_LOG")
    (block_of, corner), block = read(sys.argv[1])
    (model_of, model_corner), model = read(sys.argv[2])
    if (block_of, model_of) != ("block", "model") or corner != model_corner:
        sys.exit("port_arcs: the logs are not a block and a model run at one corner")
    if set(block) != set(model):
        sys.exit(f"port_arcs: the logs differ in ports: {sorted(set(block) ^ set(model))}")
    print(f"port slacks at {corner}, func, zero port delay, no driver, 5 fF loads (ps)")
    print(f"{'port':22s} {'check':6s} {'block':>9s} {'view':>9s} {'view-block':>11s}")
    worst = 0.0
    for port, kind in sorted(block):
        difference = model[(port, kind)] - block[(port, kind)]
        worst = max(worst, abs(difference))
        print(f"{port:22s} {kind:6s} {block[(port, kind)]:9.1f} {model[(port, kind)]:9.1f} {difference:11.1f}")
    print(f"largest difference {worst:.1f} ps")


if __name__ == "__main__":
    main()
