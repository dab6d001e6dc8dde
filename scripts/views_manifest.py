#!/usr/bin/env python3
"""Plain manifest of the hand-off views.

Lists every file under the views folder with its size, sha256, the mode
and corner it belongs to (read from its name), and the commit that built
it: the checkout's commit, with "+changes" when the working tree differs
from it. Exits 1 when a file that the hand-off needs is missing.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys

# What each file is, by name pattern; mode and corner come from the name.
KINDS = [
    (r"\.lib$", "Liberty timing view"),
    (r"_(func|shift)\.sdc$", "constraints of the mode"),
    (r"\.spef$", "parasitics of the corner"),
    (r"\.lef$", "LEF abstract on the M1 to M7 stack"),
    (r"^home_agent\.v$", "netlist"),
    (r"\.odb$", "routed database"),
    (r"\.def$", "routed DEF"),
    (r"\.gds$", "GDS on the M1 to M7 stack"),
    (r"\.pins\.csv$", "pin order by edge"),
    (r"\.scan_chains\.txt$", "scan chains: chain, place from scan_in, flop"),
    (r"grid_ir\.txt$", "grid track share and static drop"),
    (r"^stack/", "stack derivation output"),
    (r"readback\.txt$", "read-back of the views"),
    (r"port_arcs\.txt$", "port arcs of a timing view against the block"),
    (r"^port_margins_", "worst slack through each interface's ports"),
    (r"^clocks_", "clock arrival at the registers and register files"),
    (r"^port_arcs_wrapper\.v$", "wrapper used to time the Liberty view"),
]
NEEDED = ["home_agent_func_SS.lib", "home_agent_func_TT.lib", "home_agent_func_FF.lib",
          "home_agent_shift_SS.lib", "home_agent_shift_FF.lib", "home_agent_func.sdc",
          "home_agent_shift.sdc", "home_agent_SS.spef", "home_agent_TT.spef", "home_agent_FF.spef",
          "home_agent.v", "home_agent.lef", "home_agent.odb", "home_agent.def", "home_agent.gds",
          "home_agent.pins.csv", "home_agent.scan_chains.txt", "grid_ir.txt"]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"views_manifest: no commit: {error}")
    return head + ("+changes" if dirty else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("views_dir")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [name for name in NEEDED if not os.path.isfile(os.path.join(args.views_dir, name))]
    if missing:
        sys.exit(f"views_manifest: missing {', '.join(missing)}")
    built_by = commit()
    rows = []
    for root, _, files in os.walk(args.views_dir):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.views_dir)
            if relative == os.path.basename(args.out) or name.endswith(".log"):
                continue
            kind = next((label for pattern, label in KINDS if re.search(pattern, relative)), "other")
            mode = re.search(r"_(func|shift)[_.]", relative)
            corner = re.search(r"_(SS|TT|FF)\.", relative)
            rows.append((relative, kind, mode.group(1) if mode else "-", corner.group(1) if corner else "-",
                         os.path.getsize(path), sha256(path)))
    with open(args.out, "w") as handle:
        handle.write(f"# Hand-off views of home_agent, written by scripts/views_manifest.py\n")
        handle.write(f"# built from commit {built_by}\n")
        handle.write("# file, what it is, mode, corner, bytes, sha256\n")
        for row in sorted(rows):
            handle.write("{}, {}, {}, {}, {}, {}\n".format(*row))
    print(f"views_manifest: {len(rows)} files, commit {built_by}, written to {args.out}")


if __name__ == "__main__":
    main()
