#!/usr/bin/env python3
"""Write the hand-seeded faults of release 2.0's change: each is a patch of
b0/rtl.patch that breaks the clock gating of the register-file ports, for
sign-off's [[fault]] entries in signoff/home_agent_7200_b0.toml, which the
bench must catch.

  faults_b0.py --out tests/cases/faults_b0
"""

import argparse
import difflib
import os
import re
import sys

PATCH = "b0/rtl.patch"

# name: (what breaks, {line of the patch: its faulty lines})
FAULTS = {
    "rr_read_gate_off": (
        "pair 1's read-return read gate never opens",
        {"+      .enable    (rr_read),":
            ["+      .enable    (p == 1 ? 1'b0 : rr_read),"]}),
    "wd_write_gate_off": (
        "pair 0's write-data write gate never opens",
        {"+      .enable    (wdat_valid),":
            ["+      .enable    (p == 0 ? 1'b0 : wdat_valid),"]}),
    "rr_write_gate_late": (
        "the read-return write gates open a cycle after their writes",
        {"+  logic [1:0]    wd_write_clk;":
            ["+  logic [1:0]    wd_write_clk;",
             "+  logic          rr_write_late;",
             "+",
             "+  always_ff @(posedge clk) begin",
             "+    rr_write_late <= rr_write;",
             "+  end"],
         "+      .enable    (rr_write),":
            ["+      .enable    (rr_write_late),"]}),
    "wd_gates_swapped": (
        "pair 1's write-data macros take the read gate's clock on the write pin and the reverse",
        {"+      .read_clk      (wd_read_clk[m / 2]),":
            ["+      .read_clk      (m / 2 == 1 ? wd_write_clk[1] : wd_read_clk[m / 2]),"],
         "+      .write_clk     (wd_write_clk[m / 2]),":
            ["+      .write_clk     (m / 2 == 1 ? wd_read_clk[1] : wd_write_clk[m / 2]),"]}),
    "wd_read_gate_enable": (
        "the write-data read gates open on the read-return read enable",
        {"+      .enable    (wd_read),":
            ["+      .enable    (rr_read),"]}),
}

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@(.*)$")


def recount(lines):
    """Set every hunk header of a patch to the lines that its hunk holds."""
    out = []
    index = 0
    shift = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            shift = 0
        match = HUNK.match(line.rstrip("\n"))
        if not match:
            out.append(line)
            index += 1
            continue
        body = []
        index += 1
        while index < len(lines) and lines[index][:1] in (" ", "+", "-", "\\") \
                and not lines[index].startswith("--- "):
            body.append(lines[index])
            index += 1
        old = sum(1 for text in body if text[:1] in (" ", "-"))
        new = sum(1 for text in body if text[:1] in (" ", "+"))
        start = int(match.group(1))
        out.append(f"@@ -{start},{old} +{int(match.group(3)) + shift},{new} @@{match.group(5)}\n")
        out.extend(body)
        shift += new - int(match.group(4) or 1)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(PATCH) as handle:
        original = handle.read().splitlines(keepends=True)
    os.makedirs(args.out, exist_ok=True)
    for name, (what, changes) in FAULTS.items():
        changed = list(original)
        for line, faulty in changes.items():
            hits = [number for number, text in enumerate(changed) if text.rstrip("\n") == line]
            if len(hits) != 1:
                sys.exit(f"faults_b0: {len(hits)} lines of {PATCH} read {line!r}")
            changed[hits[0]:hits[0] + 1] = [text + "\n" for text in faulty]
        changed = recount(changed)
        diff = difflib.unified_diff(original, changed, f"a/{PATCH}", f"b/{PATCH}", n=2)
        path = os.path.join(args.out, f"{name}.patch")
        with open(path, "w") as handle:
            handle.write(f"deliberate test bug: {what}.\n")
            handle.write("Written by scripts/faults_b0.py; sign-off plants it for a [[fault]] entry.\n")
            handle.writelines(diff)
        print(f"faults_b0: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
