#!/usr/bin/env python3
"""Change the listed lines of the bench's files in a copy, or check a copy.

The list (e80/bench_lines.txt) gives, for each line that a level changes,
the file, the line number, the text before and the text after.

  bench_copy.py change LIST COPY        changes each listed line in COPY,
                                        which must hold the text before
  bench_copy.py check LIST BASE COPY    holds each listed file of COPY to
                                        the same file of BASE: every line
                                        equal, but the listed lines, which
                                        must read the text after

Exits 1 on any other difference, a missing file or line, or a listed line
that does not read as the list says; 2 on bad arguments.
"""
import os
import sys


def read_list(path):
    changes = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            parts = text.split("|")
            if len(parts) != 4 or not parts[1].isdigit():
                sys.exit(f"bench_copy: {path}:{number}: expected file|line|before|after")
            name, line, before, after = parts
            changes.setdefault(name, {})[int(line)] = (before, after)
    if not changes:
        sys.exit(f"bench_copy: {path} lists no line")
    return changes


def lines_of(path):
    if not os.path.isfile(path):
        print(f"bench_copy: FAIL, {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        return handle.read().split("\n")


def change(changes, copy):
    for name, lines in sorted(changes.items()):
        path = os.path.join(copy, name)
        text = lines_of(path)
        for line, (before, after) in sorted(lines.items()):
            if line > len(text) or text[line - 1] != before:
                print(f"bench_copy: FAIL, {path}:{line} does not read '{before}'")
                sys.exit(1)
            text[line - 1] = after
        with open(path, "w") as handle:
            handle.write("\n".join(text))
        print(f"bench_copy: {path}: {len(lines)} line(s) changed")


def check(changes, base, copy):
    failed = 0
    for name, lines in sorted(changes.items()):
        old = lines_of(os.path.join(base, name))
        new = lines_of(os.path.join(copy, name))
        if len(old) != len(new):
            print(f"bench_copy: FAIL, {name} has {len(new)} lines in the copy, {len(old)} in the base")
            failed += 1
            continue
        differ = [index + 1 for index, (a, b) in enumerate(zip(old, new)) if a != b]
        for line in differ:
            if line not in lines:
                print(f"bench_copy: FAIL, {name}:{line} differs from the base and is not listed: '{new[line - 1]}'")
                failed += 1
        for line, (before, after) in sorted(lines.items()):
            if old[line - 1] != before or new[line - 1] != after:
                print(f"bench_copy: FAIL, {name}:{line} reads '{new[line - 1]}' (base '{old[line - 1]}'), "
                      f"expected '{after}' (base '{before}')")
                failed += 1
        print(f"bench_copy: {name}: {len(differ)} line(s) differ from the base, {len(lines)} listed")
    if failed:
        print(f"bench_copy: FAIL, {failed} difference(s) outside the list")
        sys.exit(1)
    print(f"bench_copy: pass, {sum(len(lines) for lines in changes.values())} listed lines and no other change "
          f"in {len(changes)} files")


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "change":
        change(read_list(args[1]), args[2])
    elif len(args) == 4 and args[0] == "check":
        check(read_list(args[1]), args[2], args[3])
    else:
        print(__doc__, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
