#!/usr/bin/env python3
"""Write a copy of a design's RTL, and of the models of its macros and kit
cells, with every module name prefixed, so that it compiles beside another
release of the same design.

  prefix_modules.py build/e7200/design.json --prefix r13_ --out build/b0/verify/r13
"""

import argparse
import json
import os
import re
import sys

DECLARATION = re.compile(r"^(\s*(?:module|macromodule)\s+)([A-Za-z_]\w*)\b")
FIRST_WORD = re.compile(r"^(\s*)([A-Za-z_]\w*)(?=\s*(?:#|[A-Za-z_]\w*\s*[(\[]|[A-Za-z_]\w*\s*$|$))")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="design.json of the release to copy")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # SOURCES
    # The bench's files under rtl/ are the macro and cell models that the
    # RTL instantiates, and they follow it into the copy.
    sources = list(design["files"])
    sources += [path for path in design["bench"]["files"] if "/rtl/" in f"/{path}" and path not in sources]
    root = os.path.commonpath([os.path.dirname(path) for path in sources])

    texts = {}
    modules = set()
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()
        for line in strip_comments(texts[path]).splitlines():
            match = DECLARATION.match(line)
            if match:
                modules.add(match.group(2))
    if not modules:
        sys.exit(f"prefix_modules: no module in {args.design}")

    # RENAME
    # Only a declaration or an instantiation changes. Both begin a line in
    # this RTL, so a module name used as a signal or instance stays as it is.
    os.makedirs(args.out, exist_ok=True)
    written = []
    renamed = 0
    for path in sources:
        code = strip_comments(texts[path]).splitlines(keepends=True)
        lines = texts[path].splitlines(keepends=True)
        for number, line in enumerate(code):
            match = DECLARATION.match(line) or FIRST_WORD.match(line)
            if match and match.group(2) in modules:
                start = match.start(2)
                lines[number] = lines[number][:start] + args.prefix + lines[number][start:]
                renamed += 1
        target = os.path.join(args.out, os.path.relpath(path, root))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.writelines(lines)
        written.append(target)

    # CHECK
    # Any name of the copy that still reads as a bare module name is left
    # behind by the rename and would bind to the other release's module.
    for target in written:
        with open(target) as handle:
            code = strip_comments(handle.read())
        for name in modules:
            left = [number + 1 for number, line in enumerate(code.splitlines())
                    if re.search(rf"(?<![\w$.]){re.escape(name)}\s+(?:#|[A-Za-z_]\w*\s*\()", line)]
            if left:
                sys.exit(f"prefix_modules: {target} line {left[0]} still instantiates {name}")

    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.writelines(f"{target}\n" for target in written)
    print(f"prefix_modules: {len(modules)} modules, {renamed} declarations and instantiations "
          f"renamed with {args.prefix} in {len(written)} files under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
