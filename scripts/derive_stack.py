#!/usr/bin/env python3
import argparse
import os
import re
import sys

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
EXPECTED_VIAS = {"VIA78", "VIA89", "VIA9Pad"}
EXPECTED_VIARULES = {"M8_M7", "M9_M8", "Pad_M9"}
KEPT_STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
GDS_LAYERS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}


class StackError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise StackError(f"cannot read {path}: {error}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# TECHNOLOGY LEF

def split_lef(text):
    lines = text.splitlines(keepends=True)
    pieces = []
    loose = []
    index = 0
    opener = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$")
    while index < len(lines):
        match = opener.match(lines[index])
        if not match:
            loose.append(lines[index])
            index += 1
            continue
        if loose:
            pieces.append(("text", None, "".join(loose)))
            loose = []
        kind, name = match.group(1), match.group(2)
        closer = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        end = index + 1
        while end < len(lines) and not closer.match(lines[end]):
            end += 1
        if end == len(lines):
            raise StackError(f"{kind} {name} has no END")
        pieces.append((kind, name, "".join(lines[index:end + 1])))
        index = end + 1
    if loose:
        pieces.append(("text", None, "".join(loose)))
    return pieces


def block_layers(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.MULTILINE))


def cut_lef(text):
    pieces = split_lef(text)
    kept = []
    removed = {"LAYER": set(), "VIA": set(), "VIARULE": set()}
    for kind, name, body in pieces:
        if kind == "LAYER" and name in REMOVED_LAYERS:
            removed["LAYER"].add(name)
            continue
        if kind in ("VIA", "VIARULE") and block_layers(body) & REMOVED_LAYERS:
            removed[kind].add(name)
            continue
        kept.append((kind, name, body))

    # Nothing but the listed blocks may go
    if removed["LAYER"] != REMOVED_LAYERS:
        raise StackError(f"layers removed {sorted(removed['LAYER'])}, expected {sorted(REMOVED_LAYERS)}")
    if removed["VIA"] != EXPECTED_VIAS:
        raise StackError(f"vias removed {sorted(removed['VIA'])}, expected {sorted(EXPECTED_VIAS)}")
    if removed["VIARULE"] != EXPECTED_VIARULES:
        raise StackError(f"via rules removed {sorted(removed['VIARULE'])}, expected {sorted(EXPECTED_VIARULES)}")

    result = "".join(body for _, _, body in kept)
    check_lef(text, result, kept)
    return result, removed


def check_lef(original, result, kept):
    # Every kept block is byte for byte the kit's
    for kind, name, body in kept:
        if body not in original:
            raise StackError(f"{kind} {name} differs from the kit")
    again = split_lef(result)
    if [(k, n) for k, n, _ in again if k != "text"] != [(k, n) for k, n, _ in kept if k != "text"]:
        raise StackError("derived LEF does not split back into the kept blocks")

    # Removed layers are named nowhere else
    for kind, name, body in again:
        if kind == "text":
            continue
        named = block_layers(body) if kind != "LAYER" else set()
        if named & REMOVED_LAYERS:
            raise StackError(f"{kind} {name} still names {sorted(named & REMOVED_LAYERS)}")

    # Routing and cut layers alternate from M1 to M7
    stack = [n for k, n, b in again if k == "LAYER" and re.search(r"TYPE\s+(ROUTING|CUT)\s*;", b)]
    stack = [n for n in stack if n != "V0"]
    if stack != KEPT_STACK:
        raise StackError(f"derived stack is {stack}, expected {KEPT_STACK}")
    if result.count("END LIBRARY") != 1:
        raise StackError("derived LEF lost its END LIBRARY")


# RC AND TRACKS

def cut_lines(text, pattern, expected, label):
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        if re.search(pattern, line):
            dropped.append(line.strip())
        else:
            kept.append(line)
    if len(dropped) != expected:
        raise StackError(f"{label}: dropped {len(dropped)} lines, expected {expected}: {dropped}")
    return "".join(kept)


def derive_rc(text):
    return cut_lines(text, r"set_layer_rc\s+(-via\s+V[789]|-layer\s+(M8|M9|Pad))\b", 2, "setRC.tcl")


def derive_tracks(text):
    return cut_lines(text, r"^\s*make_tracks\s+(M8|M9|Pad)\s", 3, "make_tracks.tcl")


# KLAYOUT TECHNOLOGY AND LAYER PROPERTIES

def derive_lyt(text, lef_path, lyp_name):
    block = re.search(r"<layer-map>layer_map\(('BOUNDARY[^<]*)\)</layer-map>", text)
    if not block:
        raise StackError("lyt: LEF/DEF layer map not found")
    entries_before = re.findall(r"'([^']+)'", block.group(1))
    drop = re.compile(r"^(M8|M9|V7|V8|V9)(\.|\s|:)")
    entries = [e for e in entries_before if not drop.match(e)]
    if len(entries_before) - len(entries) != 9:
        raise StackError(f"lyt layer map: dropped {len(entries_before) - len(entries)} entries, expected 9")
    layer_map = "layer_map(" + ";".join(f"'{e}'" for e in entries) + ")"
    text, count = re.subn(r"<layer-map>layer_map\('BOUNDARY[^<]*</layer-map>",
                          lambda m: f"<layer-map>{layer_map}</layer-map>", text)
    if count != 1:
        raise StackError("lyt: LEF/DEF layer map not found")

    lines = text.splitlines(keepends=True)
    connection = re.compile(r"<connection>.*\b(M8|M9|V7|V8|V9)\b.*</connection>")
    symbol = re.compile(r"<symbols>(M8|M9|V7|V8|V9)=.*</symbols>")
    kept = [line for line in lines if not connection.search(line) and not symbol.search(line)]
    if len(lines) - len(kept) != 8:
        raise StackError(f"lyt connectivity: dropped {len(lines) - len(kept)} lines, expected 8")
    text = "".join(kept)

    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    if count != 1:
        raise StackError("lyt: lef-files not found")
    text, count = re.subn(r"<base-path>[^<]*</base-path>",
                          f"<base-path>{os.path.dirname(lef_path)}</base-path>", text)
    if count != 1:
        raise StackError("lyt: base-path not found")
    text, count = re.subn(r"<layer-properties_file>[^<]*</layer-properties_file>",
                          f"<layer-properties_file>{lyp_name}</layer-properties_file>", text)
    if count != 1:
        raise StackError("lyt: layer-properties_file not found")
    return text


def derive_lyp(text):
    blocks = re.split(r"(?<=</properties>\n)", text)
    numbers = "|".join(str(n) for n in GDS_LAYERS.values())
    source = re.compile(r"<source>(" + numbers + r")/\d+@1</source>")
    kept = [b for b in blocks if not (b.lstrip().startswith("<properties>") and source.search(b))]
    if len(blocks) - len(kept) != 19:
        raise StackError(f"lyp: dropped {len(blocks) - len(kept)} entries, expected 19")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/stack")
    args = parser.parse_args()

    platform = args.platform
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    lef_out = os.path.join(out, "asap7_tech_m7.lef")

    try:
        lef, removed = cut_lef(read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")))
        rc = derive_rc(read(os.path.join(platform, "setRC.tcl")))
        tracks = derive_tracks(read(os.path.join(platform, "openRoad", "make_tracks.tcl")))
        lyt = derive_lyt(read(os.path.join(platform, "KLayout", "asap7.lyt")), lef_out, "asap7_m7.lyp")
        lyp = derive_lyp(read(os.path.join(platform, "KLayout", "asap7.lyp")))
    except StackError as error:
        print(f"derive_stack: {error}", file=sys.stderr)
        return 1

    write(lef_out, lef)
    write(os.path.join(out, "setRC.tcl"), rc)
    write(os.path.join(out, "make_tracks.tcl"), tracks)
    write(os.path.join(out, "asap7_m7.lyt"), lyt)
    write(os.path.join(out, "asap7_m7.lyp"), lyp)
    for kind in ("LAYER", "VIA", "VIARULE"):
        print(f"derive_stack: removed {kind.lower()}s {' '.join(sorted(removed[kind]))}")
    print(f"derive_stack: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
