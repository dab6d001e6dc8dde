#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n", re.M)
        wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        replacement = "" if wire.search(text) else r"\1wire \3" + port + ";\n"
        text, count = output.subn(replacement, text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text


def rename_instances(text, renames):
    # A spare register that an ECO used keeps its layout name; the checker
    # pairs registers by name, so the copy gives it the RTL register's.
    for rename in renames:
        old, sep, new = rename.partition(":")
        if not sep or not old or not new:
            sys.exit(f"drop_ports: bad rename {rename}")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"drop_ports: {count} instances named {old}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="OLD:NEW")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.port)
    text = rename_instances(text, args.rename)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
