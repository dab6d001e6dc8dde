#!/usr/bin/env python3
"""Plain report of the power grid's track share and the static drop.

- Track share of every layer from M1 to M7 under supply wires (rails and
  straps), from the routed DEF, against the limits of 20% on M6 and 30% on
  M7 (scripts/grid_share.py's measure).
- The static drop of each rail from a whole sign-off run: the worst drop
  and its place, read from the run's node voltages, the supply, the power
  and the activity that the run used, and the feed points, from the
  configuration's power sources.
Each figure names the run or the file that made it. Exits 1 when an input
is missing or unreadable, or a share is over its limit.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_share  # noqa: E402


def fail(message):
    print(f"grid_ir_report: FAIL, {message}")
    sys.exit(1)


def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit: {error}")
    return head + ("+changes" if dirty else "")


def find_report(signoff_dir):
    for root, _, files in os.walk(signoff_dir):
        if "report.json" in files:
            return os.path.join(root, "report.json")
    fail(f"no report.json under {signoff_dir}")


def rail_figures(signoff_dir, net):
    log = os.path.join(signoff_dir, "ir", f"{net}.log")
    voltages = os.path.join(signoff_dir, "ir", f"{net}.voltage.csv")
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    power = re.search(r"Total power\s*:\s*(\S+)\s*W", text)
    drop = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    pct = re.search(r"Percentage drop\s*:\s*(\S+)\s*%", text)
    if not supply or not power or not drop or not pct:
        fail(f"{log} lacks the supply, power, worst drop or percentage")
    ground = float(supply.group(1)) == 0.0
    worst = None
    try:
        with open(voltages) as handle:
            for row in csv.DictReader(handle):
                value = float(row["Voltage"])
                if worst is None or (value > worst[0] if ground else value < worst[0]):
                    worst = (value, row["Instance"], float(row["X location"]), float(row["Y location"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {voltages}: {error}")
    if worst is None:
        fail(f"{voltages} holds no node")
    return {"supply": float(supply.group(1)), "power": float(power.group(1)), "drop": float(drop.group(1)),
            "pct": float(pct.group(1)), "ground": ground, "worst": worst}


def solved_power(signoff_dir, net):
    script = os.path.join(signoff_dir, "ir", f"{net}.tcl")
    try:
        text = open(script).read()
    except OSError as error:
        fail(f"cannot read {script}: {error}")
    line = re.search(r"^set ::so::watts \[list (.*)\]\s*$", text, re.M)
    words = re.findall(r'"([^"]*)"', line.group(1)) if line else []
    if not words or len(words) % 2:
        fail(f"{script} sets no instance power")
    try:
        return {name.replace("\\", ""): float(value) for name, value in zip(words[::2], words[1::2])}
    except ValueError as error:
        fail(f"{script} holds an unreadable power: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--sources", required=True, help="the configuration's power sources (TOML)")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--lef", required=True, help="technology LEF of the stack, for the spacing rules")
    parser.add_argument("--name", default="home_agent", help="configuration name of the record's rows")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--macro", nargs="+", default=["fakeregfile_128x64"], help="register-file masters")
    args = parser.parse_args()

    commit = git_commit()
    print("Power grid and static IR drop of home_agent")
    print("=" * 44)
    print(f"written by scripts/grid_ir_report.py at commit {commit}")
    print()

    # TRACK SHARE
    try:
        tracks, core, wires = grid_share.read_def(args.def_file)
    except grid_share.Unreadable as error:
        fail(str(error))
    try:
        rules = grid_share.read_rules(args.lef)
    except grid_share.Unreadable as error:
        fail(str(error))
    shares = grid_share.shares(tracks, core, wires, rules)
    missing = [f"M{n}" for n in range(1, 8) if f"M{n}" not in shares]
    if missing:
        fail(f"no tracks on {', '.join(missing)} in {args.def_file}")
    print(f"Track share under supply wires ({args.def_file}, layout of commit {commit})")
    over = []
    for layer in sorted(shares):
        limit = grid_share.LIMITS.get(layer)
        note = "" if limit is None else f"  limit {100 * limit:.0f}%"
        if limit is not None and shares[layer] > limit:
            over.append(layer)
            note += "  OVER"
        print(f"  {layer}: {100 * shares[layer]:5.1f}%{note}")
    print("  M1 and M2 hold the rails along the rows, M5 to M7 the straps; M3 and M4 only via landings.")
    print()

    # SIGN-OFF RUN
    report_path = find_report(args.signoff)
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    text = json.dumps(report)
    verdict = report.get("verdict")
    if verdict is None:
        fail(f"{report_path} has no verdict")
    kind = "release run" if report.get("release") else "run"
    figures = {}
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw", "workload_ns"):
        match = re.search(rf'"{key}"\s*:\s*(-?[0-9.eE+-]+)', text)
        if match:
            figures[key] = float(match.group(1))
    if "ir_drop_pct" not in figures or "power_mw" not in figures:
        fail(f"{report_path} lacks ir_drop_pct or power_mw")
    print(f"Static drop (sign-off {kind} in {args.signoff}, verdict {verdict})")
    print(f"  power {figures['power_mw']:.1f} mW at the typical corner, from the activity of the bench's")
    print(f"  workload run on the final netlist without cell delays"
          + (f" ({figures['workload_ns']:.0f} ns)" if "workload_ns" in figures else "") + ".")
    liberty = {}
    instances = os.path.join(args.signoff, "power", "instances.tsv")
    try:
        with open(instances) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"] in args.macro:
                    liberty[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {instances}: {error}")
    if not liberty:
        fail(f"{instances} lists no {' or '.join(args.macro)}")

    # The power table holds Liberty's figure alone. The drop adds the
    # specification's power per macro on top, so read what it was solved at.
    solved = solved_power(args.signoff, "VDD")
    if solved_power(args.signoff, "VSS") != solved:
        fail("the drop of VDD and VSS was solved at different instance powers")
    missing = [name for name in liberty if name not in solved]
    if missing:
        fail(f"the drop has no power for {missing[0]}")
    added = [solved[name] - liberty[name] for name in liberty]
    macros = sum(solved[name] for name in liberty)
    total = sum(solved.values())
    if abs(1000 * total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"the drop was solved at {1000 * total:.2f} mW, not at the {figures['power_mw']:.2f} mW of the power check")
    span = (f"{1000 * min(added):.2f}" if max(added) - min(added) < 1e-6 else
            f"{1000 * min(added):.2f} to {1000 * max(added):.2f}")
    print(f"  The {len(liberty)} register files draw {1000 * min(liberty.values()):.2f} to "
          f"{1000 * max(liberty.values()):.2f} mW each by their Liberty view on the workload.")
    print(f"  The drop adds {span} mW to each, as the specification asks for an SRAM macro, so it is solved")
    print(f"  at {1000 * min(solved[name] for name in liberty):.2f} to {1000 * max(solved[name] for name in liberty):.2f} mW "
          f"each: {1000 * macros:.2f} mW for the macros and {1000 * (total - macros):.2f} mW for the rest, "
          f"{1000 * total:.2f} mW in all.")
    for net in ("VDD", "VSS"):
        rail = rail_figures(args.signoff, net)
        value, instance, x, y = rail["worst"]
        pct = rail["pct"]
        state = "within" if pct <= args.limit_pct else "OVER"
        print(f"  {net}: worst {1000 * rail['drop']:.2f} mV, {pct:.2f}% of the supply, {state} the "
              f"{args.limit_pct:g}% limit; at {instance} ({x:.1f}, {y:.1f}) um")
        if pct > args.limit_pct:
            over.append(net)
    print(f"  worst of both rails: {figures['ir_drop_pct']:.2f}% "
          + (f"({figures['ir_drop_mv']:.1f} mV)" if "ir_drop_mv" in figures else ""))

    # FEED POINTS
    try:
        sources = open(args.sources).read()
    except OSError as error:
        fail(f"cannot read {args.sources}: {error}")
    print(f"Feed points ({args.sources}): each bump of the 25 um array lands on the M7 straps of its rail")
    for net in ("VDD", "VSS"):
        line = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", sources, re.M)
        if not line:
            fail(f"{args.sources} lists no sources for {net}")
        points = re.findall(r'\["M7",\s*([0-9.]+),\s*([0-9.]+)\]', line.group(1))
        if not points:
            fail(f"{args.sources} lists no M7 point for {net}")
        print(f"  {net}: {len(points)} points on M7, first at ({points[0][0]}, {points[0][1]}) um")

    # RECORD
    try:
        record = {row[1]: row[2] for row in csv.reader(open(args.record)) if len(row) == 3 and row[0] == args.name}
    except OSError as error:
        fail(f"cannot read {args.record}: {error}")
    if "power_mw" not in record:
        fail(f"{args.record} has no power_mw of {args.name}")
    print(f"Recorded figures ({args.record}, {args.name}): power {float(record['power_mw']):.1f} mW")
    if over:
        fail(f"over the limit: {', '.join(over)}")


if __name__ == "__main__":
    main()
