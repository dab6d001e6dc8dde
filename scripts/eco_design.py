#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, or of a
speed grade of it (--period, with the bench's +period_ns as a --plusarg),
with bench files of the project in place of the copy's (--bench-file)."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the released design")
    parser.add_argument("copy", help="folder that holds the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every bench run")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="sets a clock's period and target")
    parser.add_argument("--bench-file", action="append", default=[], metavar="OLD=NEW",
                        help="a bench file of the project in place of one of the copy's")
    parser.add_argument("--add-file", action="append", default=[], metavar="AFTER=NEW",
                        help="a source file of the copy that the design gains, after another")
    parser.add_argument("--add-bench-file", action="append", default=[], metavar="AFTER=NEW",
                        help="a bench file of the project that the bench gains, after one of its files (a project file, as in --bench-file)")
    parser.add_argument("--add-run", action="append", default=[], metavar="PLUSARGS",
                        help="a bench run that the level gains, before the common --plusarg")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro that the design gains")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.exists(copied):
            sys.exit(f"eco_design: {copied} is not in the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    for setting in args.bench_file:
        old, _, new = setting.partition("=")
        if moved(old) not in bench["files"] or not os.path.exists(new):
            sys.exit(f"eco_design: no bench file {old} to replace, or no {new}")
        bench["files"][bench["files"].index(moved(old))] = new
    for setting in args.add_bench_file:
        after, _, new = setting.partition("=")
        if after not in bench["files"] or not os.path.exists(new):
            sys.exit(f"eco_design: no bench file {after} to add after, or no {new}")
        bench["files"].insert(bench["files"].index(after) + 1, new)
    for setting in args.add_file:
        after, _, new = setting.partition("=")
        if moved(after) not in design["files"]:
            sys.exit(f"eco_design: no source file {after} to add after")
        design["files"].insert(design["files"].index(moved(after)) + 1, moved(new))
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = bench["plusargs"] + args.add_run
    if args.plusarg:
        bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    for macro in args.macro:
        if macro not in design["macros"]:
            design["macros"].append(macro)
    for setting in args.period:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks or not period:
            sys.exit(f"eco_design: no clock {port} for --period {setting}")
        for clock in clocks:
            clock["period_ns"] = float(period)
            clock["target_ns"] = float(period)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
