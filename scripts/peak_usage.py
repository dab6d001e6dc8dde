#!/usr/bin/env python3
"""Run a command and report the peak memory of its whole process tree (the
sum of resident sets, sampled every two seconds) and the peak size of a
folder that it writes, with its exit status. The figures go to stdout and,
with --out, to a file; the command's own output passes through."""

import argparse
import os
import subprocess
import sys
import threading
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def folder_kb(path):
    total = 0
    for base, _, files in os.walk(path):
        for name in files:
            try:
                total += os.lstat(os.path.join(base, name)).st_blocks // 2
            except OSError:
                pass
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", action="append", default=[], help="folders whose peak size is reported")
    parser.add_argument("--out")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("peak_usage: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak = {"memory": 0, "folder": 0}
    done = threading.Event()

    def sample():
        ticks = 0
        while not done.is_set():
            peak["memory"] = max(peak["memory"], tree_rss_kb(process.pid))
            if ticks % 15 == 0:
                peak["folder"] = max(peak["folder"], sum(folder_kb(path) for path in args.folder))
            ticks += 1
            done.wait(2)

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()
    status = process.wait()
    done.set()
    sampler.join()
    peak["folder"] = max(peak["folder"], sum(folder_kb(path) for path in args.folder))
    line = (f"peak_usage: {args.name} exit {status}, {time.time() - start:.0f} s, "
            f"memory {peak['memory'] / 1048576:.1f} GB, folders {peak['folder'] / 1048576:.1f} GB")
    print(line, flush=True)
    if args.out:
        with open(args.out, "a") as handle:
            handle.write(line + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
