#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^port_arcs: (block|model) (func|shift) at (\w+), \d+ ports with arcs", re.M)
DONE = re.compile(r"^port_arcs: done in (\d+) s$", re.M)
LINE = re.compile(r"^(arc|none) (\S+) (\S+) (setup|hold)(?: (-?[0-9.]+))?$", re.M)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"port_arcs: cannot read {path}: {error}")
    if "port_arcs: FAIL" in text:
        sys.exit(f"port_arcs: {path} reports a failure")
    header = HEADER.search(text)
    done = DONE.search(text)
    if not header or not done:
        sys.exit(f"port_arcs: {path} has no header or was cut short")
    checks = {}
    for found, port, clock, kind, slack in LINE.findall(text):
        if (found == "arc") != bool(slack):
            sys.exit(f"port_arcs: {path} has a malformed line for {port} {kind}")
        checks[(port, kind)] = (clock, float(slack) if slack else None)
    if not any(slack is not None for _, slack in checks.values()):
        sys.exit(f"port_arcs: {path} holds no arc")
    of, mode, corner = header.groups()
    return (mode, corner), of, checks, int(done.group(1))


def compare(block, model, tolerance, pessimism):
    rows, problems, untimed = [], [], {}
    for key in sorted(set(block) | set(model)):
        port, kind = key
        if key not in block or key not in model:
            problems.append(f"{port} {kind}: timed in one session only")
            continue
        clock, block_slack = block[key]
        view_clock, view_slack = model[key]
        if clock != view_clock:
            problems.append(f"{port} {kind}: clock {clock} in the block, {view_clock} in the view")
        if block_slack is None and view_slack is None:
            untimed.setdefault(port, []).append(kind)
            continue
        if block_slack is None or view_slack is None:
            problems.append(f"{port} {kind}: no path in {'the view' if view_slack is None else 'the block'}")
            continue
        difference = view_slack - block_slack
        if difference > tolerance or difference < -pessimism:
            problems.append(f"{port} {kind}: block {block_slack:.2f}, view {view_slack:.2f}, "
                            f"difference {difference:+.2f} ps")
        rows.append((port, kind, clock, block_slack, view_slack, difference))
    return rows, problems, untimed


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the timing views against the block's own.")
    parser.add_argument("--tolerance", type=float, required=True, help="largest optimism allowed, in ps")
    parser.add_argument("--pessimism", type=float, required=True, help="largest pessimism allowed, in ps")
    parser.add_argument("logs", nargs="+", help="logs of scripts/port_arcs.tcl, a block and a model one per view")
    args = parser.parse_args()

    sessions = {}
    for path in args.logs:
        key, of, checks, seconds = read(path)
        if of in sessions.setdefault(key, {}):
            sys.exit(f"port_arcs: two {of} logs for {' '.join(key)}")
        sessions[key][of] = (checks, seconds)
    for key, pair in sessions.items():
        if set(pair) != {"block", "model"}:
            sys.exit(f"port_arcs: {' '.join(key)} has no {'block' if 'block' not in pair else 'model'} log")

    summary, tables, failures = [], [], []
    worst = None
    for mode, corner in sorted(sessions):
        block, block_seconds = sessions[(mode, corner)]["block"]
        model, model_seconds = sessions[(mode, corner)]["model"]
        rows, problems, untimed = compare(block, model, args.tolerance, args.pessimism)
        failures += [f"{mode} {corner} {problem}" for problem in problems]
        line = f"{mode:6s} {corner:6s} {len({row[0] for row in rows}):5d}"
        for kind in ("setup", "hold"):
            kind_rows = [row for row in rows if row[1] == kind]
            if not kind_rows:
                failures.append(f"{mode} {corner}: no {kind} arc compared")
                line += f" {0:6d} {'-':>8s} {'-':24s}"
                continue
            port, _, _, _, _, difference = max(kind_rows, key=lambda row: abs(row[5]))
            line += f" {len(kind_rows):6d} {difference:+8.2f} {port:24s}"
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{mode} {corner} {kind}, {port}")
        summary.append(line + f" {len(problems):5d} {block_seconds + model_seconds:5d}")
        optimistic = max(rows, key=lambda row: row[5], default=None)
        if optimistic:
            summary.append(f"{'':14s}most optimistic {optimistic[5]:+.2f} ({optimistic[0]} {optimistic[1]})")
        listed = ", ".join(f"{port} ({' and '.join(kinds)})" for port, kinds in untimed.items())
        summary.append(f"{'':14s}no path in either session: {listed or 'none'}")
        tables.append(f"\n{mode} at {corner}")
        tables.append(f"{'port':26s} {'clock':5s} {'check':6s} {'block':>9s} {'view':>9s} {'view-block':>11s}")
        tables += [f"{port:26s} {clock:5s} {kind:6s} {block_slack:9.2f} {view_slack:9.2f} {difference:+11.2f}"
                   for port, kind, clock, block_slack, view_slack, difference in rows]

    print("port slacks of the timing views against the block, in ps, view less block")
    print(f"zero port delays, no driving cell, 5 fF loads, "
          f"optimism up to {args.tolerance:.1f} ps, pessimism up to {args.pessimism:.1f} ps")
    print(f"{'mode':6s} {'corner':6s} {'ports':>5s} {'setup':>6s} {'largest':>8s} {'port':24s} "
          f"{'hold':>6s} {'largest':>8s} {'port':24s} {'fails':>5s} {'s':>5s}")
    print("\n".join(summary))
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"port_arcs: {verdict}, largest difference {worst[0]:+.2f} ps ({worst[1]})"
          if worst else f"port_arcs: {verdict}, no arc compared")
    print("\n".join(tables))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
