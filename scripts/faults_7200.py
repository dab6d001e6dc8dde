#!/usr/bin/env python3
"""Write the hand-seeded faults of release 1.3's change: each is a patch of
eco/rtl_7200.patch that breaks one changed line, for sign-off's [[fault]]
entries in signoff/home_agent_7200_eco.toml, which the bench must catch.

  faults_7200.py --out tests/cases/faults_7200
"""

import argparse
import difflib
import os
import sys

PATCH = "eco/rtl_7200.patch"

# name: (what breaks, line of the patch, its faulty form)
FAULTS = {
    "id_version": (
        "the ID keeps version 1",
        "+  localparam logic [31:0] ID_VALUE = {16'h4841, 8'h02, 8'(N_ENTRIES)};",
        "+  localparam logic [31:0] ID_VALUE = {16'h4841, 8'h01, 8'(N_ENTRIES)};"),
    "write_strobe": (
        "FREEZE takes the writes of index 0x02 instead of 0x03",
        "+    end else if (write_to(8'h03)) begin",
        "+    end else if (write_to(8'h02)) begin"),
    "reset_term": (
        "urst_n leaves FREEZE as it was",
        "+      control_freeze <= 1'b0;",
        "+      control_freeze <= control_freeze;"),
    "hold_reads": (
        "READS counts while frozen",
        "+                    + (control_freeze ? '0 : 32'(count_reads));",
        "+                    + 32'(count_reads);"),
    "hold_writebacks": (
        "WRITEBACKS counts while frozen",
        "+                    + (control_freeze ? '0 : 32'(count_writebacks));",
        "+                    + 32'(count_writebacks);"),
    "hold_snoops": (
        "SNOOPS counts while frozen",
        "+                    + (control_freeze ? '0 : 32'(count_snoops));",
        "+                    + 32'(count_snoops);"),
    "hold_mem_writes": (
        "MEM_WRITES counts while frozen",
        "+                    + (control_freeze ? '0 : 32'(count_mem_writes));",
        "+                    + 32'(count_mem_writes);"),
    "hold_errors": (
        "ERRORS counts the unknown opcodes while frozen",
        "+                    + (control_freeze ? '0 : 32'(count_errors) + 32'(is_unknown));",
        "+                    + (control_freeze ? '0 : 32'(count_errors)) + 32'(is_unknown);"),
    "read_back": (
        "CONTROL reads FREEZE in bit 31",
        "+      8'h03:   read_value = {31'b0, control_freeze};",
        "+      8'h03:   read_value = {control_freeze, 31'b0};"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(PATCH) as handle:
        original = handle.read().splitlines(keepends=True)
    os.makedirs(args.out, exist_ok=True)
    for name, (what, line, faulty) in FAULTS.items():
        hits = [number for number, text in enumerate(original) if text.rstrip("\n") == line]
        if len(hits) != 1:
            sys.exit(f"faults_7200: {len(hits)} lines of {PATCH} read {line!r}")
        changed = list(original)
        changed[hits[0]] = faulty + "\n"
        diff = difflib.unified_diff(original, changed, f"a/{PATCH}", f"b/{PATCH}", n=2)
        path = os.path.join(args.out, f"{name}.patch")
        with open(path, "w") as handle:
            handle.write(f"deliberate test bug: {what}.\n")
            handle.write("Written by scripts/faults_7200.py; sign-off plants it for a [[fault]] entry.\n")
            handle.writelines(diff)
        print(f"faults_7200: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
