#!/usr/bin/env python3
"""Write the hand-seeded faults of release 3.0's second read-return bank:
each is a patch of e80/rtl.patch, for sign-off's [[fault]] entries in
signoff/home_agent_e80.toml, which the bench must catch.

  faults_e80.py --out tests/cases/faults_e80 [--patch e80/rtl.patch]

Exits 1 when a line to be changed is missing from the patch or found more
than once, so the faults are written again whenever the patch changes.
"""

import argparse
import difflib
import os
import sys

from faults_b0 import recount

# name: (what breaks, {line of the patch: its faulty lines})
FAULTS = {
    "rr_bank_inverted": (
        "slot bit 6 picks the read-return banks the wrong way round, for both ports and the read data",
        {"+  assign rr_read_lo  = rr_read && !rr_read_addr[7];":
            ["+  assign rr_read_lo  = rr_read && rr_read_addr[7];"],
         "+  assign rr_read_hi  = rr_read && rr_read_addr[7];":
            ["+  assign rr_read_hi  = rr_read && !rr_read_addr[7];"],
         "+  assign rr_write_lo = rr_write && !rr_write_addr[7];":
            ["+  assign rr_write_lo = rr_write && rr_write_addr[7];"],
         "+  assign rr_write_hi = rr_write && rr_write_addr[7];":
            ["+  assign rr_write_hi = rr_write && !rr_write_addr[7];"],
         "+      rr_read_bank <= rr_read_addr[7];":
            ["+      rr_read_bank <= !rr_read_addr[7];"]}),
    "rh_read_gate_off": (
        "the second bank's read gates never open",
        {"+      .enable    (rr_read_hi),":
            ["+      .enable    (1'b0),"]}),
    "rh_write_enable_off": (
        "the second bank's macros never see a write enable, though their write gates open",
        {"+      .write_enable  (rr_write_hi),":
            ["+      .write_enable  (1'b0),"]}),
    "rr_slot_6_bits": (
        "the read-return slot taken from the free list is cut to 6 bits, so slots 64 to 95 alias 0 to 31",
        {"+  logic [6:0]    r0_slot;":
            ["+  logic [5:0]    r0_slot;"]}),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", default="e80/rtl.patch")
    args = parser.parse_args()

    if not os.path.isfile(args.patch):
        sys.exit(f"faults_e80: {args.patch} is missing")
    with open(args.patch) as handle:
        original = handle.read().splitlines(keepends=True)

    # Every line is looked up before any patch is written, to avoid leaving
    # a half-written set behind.
    for name, (_, changes) in FAULTS.items():
        for line in changes:
            hits = sum(1 for text in original if text.rstrip("\n") == line)
            if hits != 1:
                sys.exit(f"faults_e80: {name}: {hits} lines of {args.patch} read {line!r}")

    os.makedirs(args.out, exist_ok=True)
    for name, (what, changes) in FAULTS.items():
        changed = list(original)
        for line, faulty in changes.items():
            index = next(number for number, text in enumerate(changed) if text.rstrip("\n") == line)
            changed[index:index + 1] = [text + "\n" for text in faulty]
        changed = recount(changed)
        diff = difflib.unified_diff(original, changed, f"a/{args.patch}", f"b/{args.patch}", n=2)
        path = os.path.join(args.out, f"{name}.patch")
        with open(path, "w") as handle:
            handle.write(f"deliberate test bug: {what}.\n")
            handle.write("Written by scripts/faults_e80.py; sign-off plants it for a [[fault]] entry.\n")
            handle.writelines(diff)
        print(f"faults_e80: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
