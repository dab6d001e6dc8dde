#!/usr/bin/env python3
"""Run the bench's throughput runs with the occupancy monitor (tb/ha_occupancy.sv)
as a second top, and write each run's figure with the read-return credits,
tracker entries and read-return slots in use over the measurement window.

  occupancy.py --design build/e80/design.json --test readsonly --test wbotoi \
      --seeds 1-8 --csv runs/throughput_e80.csv --target e80-throughput

Each seed is given to the bench (+seed) and to the simulator. Exits 1 when a
run fails, prints no figure or no occupancy, and 2 on bad arguments.
"""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

FIGURES = {
    "readsonly": "reads_only_lines_per_cycle",
    "wbotoi": "reads_wbotoi_lines_per_cycle",
    "workload": "lines_per_cycle",
}
MONITOR = "tb/ha_occupancy.sv"
COLUMNS = ["test", "seed", "round_trip_cycles", "lines_per_cycle", "credits_mean", "credits_max",
           "entries_mean", "entries_max", "slots_mean", "slots_max", "window_cycles"]


def parse_list(text):
    values = []
    for part in text.split(","):
        span, _, step = part.partition(":")
        low, _, high = span.partition("-")
        values.extend(range(int(low), int(high or low) + 1, int(step or 1)))
    return sorted(set(values))


def bench_run(design, test):
    """The design's own plusargs of a bench run, which carry its cases."""
    for plusargs in design["bench"]["plusargs"]:
        if plusargs.split()[0] == f"+test={test}":
            return plusargs
    return None


def run_one(design, out_dir, test, seed, round_trip):
    name = f"{test}-rt{round_trip}-s{seed}"
    plusargs = f"{bench_run(design, test)} +seed={seed} +round_trip={round_trip}"
    files = design["files"] + design["bench"]["files"] + [MONITOR]
    command = [
        "make", "--no-print-directory", "-f", "tools/tools.mk", "sim",
        f"SIM_DIR={out_dir}", f"SIM_NAME={name}", f"SIM_SEED={seed}",
        f"SIM_TOP={design['bench']['top']}", "SIM_MORE_TOPS=ha_occupancy",
        f"SIM_FILES={' '.join(files)}", f"SIM_PLUSARGS={plusargs}",
    ]
    result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    log = os.path.join(out_dir, name, "sim.log")
    text = open(log).read() if os.path.exists(log) else ""
    row = {"test": test, "seed": seed, "round_trip_cycles": round_trip, "log": log}

    figure = re.search(rf"^FIGURE {FIGURES[test]} ([0-9.]+)$", text, re.M)
    echoed = re.search(r"^throughput: memory round trip ([0-9]+) cycles", text, re.M)
    window = re.search(r"^OCCUPANCY window ([0-9]+) cycles", text, re.M)
    counts = {kind: re.search(rf"^OCCUPANCY {kind}_in_use mean ([0-9.]+) max ([0-9]+)$", text, re.M)
              for kind in ("credits", "entries", "slots")}
    passed = result.returncode == 0 and text.rstrip().endswith("BENCH PASS")
    if (not passed or figure is None or echoed is None or int(echoed.group(1)) != round_trip
            or window is None or int(window.group(1)) == 0 or None in counts.values()):
        return row
    row["lines_per_cycle"] = f"{float(figure.group(1)):.4f}"
    row["window_cycles"] = window.group(1)
    for kind, match in counts.items():
        row[f"{kind}_mean"] = f"{float(match.group(1)):.2f}"
        row[f"{kind}_max"] = match.group(2)
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--test", action="append", choices=sorted(FIGURES), required=True)
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--round-trip", type=int, default=128)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--target", required=True, help="make target named in the CSV's first line")
    parser.add_argument("--min-lines", type=float, help="fail on any run below this many lines per cycle")
    args = parser.parse_args()
    try:
        seeds = parse_list(args.seeds)
    except ValueError as error:
        print(f"occupancy: bad list: {error}")
        return 2
    if not os.path.isfile(args.design) or not os.path.isfile(MONITOR):
        print(f"occupancy: {args.design} or {MONITOR} is missing")
        return 2
    with open(args.design) as handle:
        design = json.load(handle)
    for test in args.test:
        if bench_run(design, test) is None:
            print(f"occupancy: {args.design} has no bench run +test={test}")
            return 2

    jobs = [(test, seed) for test in args.test for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(lambda job: run_one(design, args.out_dir, job[0], job[1], args.round_trip), jobs))

    failed = [row for row in rows if "lines_per_cycle" not in row]
    for row in failed:
        print(f"occupancy: {row['test']} seed {row['seed']} failed or printed no figure or occupancy, see {row['log']}")

    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/occupancy.py (make {args.target}); one bench run a row, "
                     f"occupancy over the bench's measurement window.\n")
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row.get(column, "failed") for column in COLUMNS])

    print(f"{'test':10s} {'seed':>4s} {'lines':>7s} {'credits':>13s} {'entries':>13s} {'slots':>13s}")
    for row in rows:
        if row in failed:
            print(f"{row['test']:10s} {row['seed']:4d}  failed")
            continue
        print(f"{row['test']:10s} {row['seed']:4d} {row['lines_per_cycle']:>7s} "
              f"{row['credits_mean']:>7s} {row['credits_max']:>5s} {row['entries_mean']:>7s} {row['entries_max']:>5s} "
              f"{row['slots_mean']:>7s} {row['slots_max']:>5s}")
    print(f"occupancy: {len(rows) - len(failed)} runs written to {args.csv}, {len(failed)} failed")
    slow = [row for row in rows if row not in failed and args.min_lines is not None
            and float(row["lines_per_cycle"]) < args.min_lines]
    for row in slow:
        print(f"occupancy: FAIL, {row['test']} seed {row['seed']} gives {row['lines_per_cycle']} lines per cycle, "
              f"below {args.min_lines}")
    return 1 if failed or slow else 0


if __name__ == "__main__":
    sys.exit(main())
