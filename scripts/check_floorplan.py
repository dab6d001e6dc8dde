#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

MACRO_MASTERS = ["fakeregfile_128x64"]
MACRO_GROUPS = ["u_wd:4", "u_rr:4"]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PORT_SIDES = [
    (r"^ring_in_", "west"), (r"^ring_out_", "east"), (r"^fab_", "west"), (r"^(rclk|rrst_n)$", "west"),
    (r"^mc_", "south"), (r"^(uclk|urst_n)$", "south"), (r"^snp_", "north"), (r"^scan_", "north"),
]
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
CHANNEL_RANGE = (8.0, 10.0)
UTILIZATION_RANGE = (0.30, 0.65)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# SETTINGS

def read_settings(paths):
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*(;#.*)?$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    needed = ["core_margin", "core_width", "core_height", "macro_halo", "ring_band_height",
              "scan_chains_uclk", "scan_chains_rclk"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{' '.join(paths)} lack {', '.join(missing)}")
    return settings


# LEF

def read_masters(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": cls.group(1) if cls else "",
                "pins": pins,
            }
    if not masters:
        raise Unreadable("no cell views found")
    return masters


# DEF

def statements(section):
    return [s.strip() for s in re.split(r";\s*\n", section) if s.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": [int(v) / dbu for v in die.groups()], "text": text}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.MULTILINE):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.DOTALL)
        if not match:
            head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            components[unescape(head.group(1))] = {"master": head.group(2), "placed": False}
            continue
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = {"master": master, "placed": True, "status": status,
                                      "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[name] = connections
    design["nets"] = nets
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, label, detail):
        self.lines.append(f"{'ok  ' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failures.append(label)


def check_outline(design, settings, report):
    die = design["die"]
    margin = settings["core_margin"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    want_width = settings["core_width"] + 2 * margin
    want_height = settings["core_height"] + 2 * margin
    report.check(abs(width - want_width) < 1e-3 and abs(height - want_height) < 1e-3, "outline",
                 f"die {width:.3f} x {height:.3f} um, settings give {want_width:.3f} x {want_height:.3f}")
    low_x = min(r[0] for r in design["rows"])
    low_y = min(r[1] for r in design["rows"])
    report.check(abs(low_x - margin) < 1e-3 and abs(low_y - margin) < 1e-3, "core origin",
                 f"rows start at {low_x:.3f}, {low_y:.3f} um")


def placed_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(design, settings, masters, report):
    core = settings["core_width"] * settings["core_height"]
    area = 0.0
    unknown = set()
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if not component["placed"]:
            unplaced.append(name)
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["width"] * master["height"]
    report.check(not unknown, "cell views", f"{len(unknown)} masters without a view {sorted(unknown)[:5]}")
    report.check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:5]}")
    share = area / core
    low, high = UTILIZATION_RANGE
    report.check(low <= share <= high, "utilization", f"{100 * share:.1f}% of the core (range {100 * low:.0f} to {100 * high:.0f}%)")


def check_macros(design, settings, masters, report):
    macros = sorted(((name, c) for name, c in design["components"].items() if c["master"] in MACRO_MASTERS),
                    key=lambda item: item[1].get("x", 0))
    groups = [(group.split(":")[0], int(group.split(":")[1])) for group in MACRO_GROUPS]
    expected = sum(size for _, size in groups)
    report.check(len(macros) == expected, "macro count",
                 f"{len(macros)} of {', '.join(MACRO_MASTERS)}, expected {expected}")
    if not macros or any(not c["placed"] for _, c in macros):
        report.check(False, "macro placement", "a macro is unplaced")
        return
    margin = settings["core_margin"]
    core = (margin, margin, margin + settings["core_width"], margin + settings["core_height"])
    boxes = [placed_box(c, masters) for _, c in macros]

    bad = [name for (name, c), box in zip(macros, boxes)
           if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.check(not bad, "macros inside core", f"{len(bad)} outside {bad[:2]}")
    fixed = [name for name, c in macros if c["status"] != "FIXED"]
    report.check(not fixed, "macros fixed", f"{len(fixed)} not fixed")
    overlaps = [(a, b) for a in range(len(boxes)) for b in range(a + 1, len(boxes))
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, "macro overlap", f"{len(overlaps)} overlapping pairs")
    off_grid = [name for (name, c) in macros
                if round((c["y"] - margin) * 1000) % 48 != 0 or round(c["x"] * 1000) % 54 != 0]
    report.check(not off_grid, "macro grid", f"{len(off_grid)} off the 48 nm track and 54 nm site grid")
    flush = abs(boxes[0][0] - core[0]) < 1e-3 and all(abs(b[1] - core[1]) < 1e-3 for b in boxes)
    report.check(flush, "macro row flush", "first macro at the west core edge, all on the south core edge")

    # MY (FN) then N in each pair, pins facing the channel
    orients = [c["orient"] for _, c in macros]
    pattern = ["FN", "N"] * (expected // 2)
    report.check(orients == pattern[:len(orients)], "macro orientation", " ".join(orients))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(0, len(boxes) - 1, 2)]
    low, high = CHANNEL_RANGE
    report.check(all(low <= c <= high for c in channels), "pair channels",
                 " ".join(f"{c:.3f}" for c in channels) + f" um (range {low} to {high})")
    names = [name for name, _ in macros]
    order = [group for group, size in groups for _ in range(size)]
    grouped = len(names) == expected and all(f".{group}." in name for group, name in zip(order, names))
    report.check(grouped, "buffer order", "west to east: " + " ".join(MACRO_GROUPS))

    # Halo kept free of cells
    halo = settings["macro_halo"]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not component["placed"] or component["master"] in MACRO_MASTERS:
            continue
        box = placed_box(component, masters)
        for macro in boxes:
            if (box[0] < macro[2] + halo - 1e-3 and macro[0] - halo + 1e-3 < box[2]
                    and box[1] < macro[3] + halo - 1e-3 and macro[1] - halo + 1e-3 < box[3]):
                intruders.append(name)
                break
    report.check(not intruders, "macro halo", f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
    return boxes


def pin_side(pin, die):
    tolerance = 1.0
    if pin["x"] <= die[0] + tolerance:
        return "west"
    if pin["x"] >= die[2] - tolerance:
        return "east"
    if pin["y"] <= die[1] + tolerance:
        return "south"
    if pin["y"] >= die[3] - tolerance:
        return "north"
    return "inside"


def check_pins(design, settings, report, macro_boxes):
    die = design["die"]
    pins = design["pins"]
    unplaced = [n for n, p in pins.items() if p["x"] is None and p["net"] not in ("VDD", "VSS")]
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:3]}")
    wrong_side = []
    wrong_layer = []
    counts = defaultdict(int)
    for name, pin in pins.items():
        if pin["x"] is None or name in ("VDD", "VSS"):
            continue
        side = pin_side(pin, die)
        counts[side] += 1
        expected = next((s for pattern, s in PORT_SIDES if re.match(pattern, name)), None)
        if expected is None or side != expected:
            wrong_side.append(f"{name} on {side}, expected {expected}")
        elif pin["layer"] not in SIDE_LAYERS[side]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.check(not wrong_side, "pin sides", f"{len(wrong_side)} misplaced {wrong_side[:3]}")
    report.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} on a wrong layer {wrong_layer[:3]}")
    report.check(True, "pins per edge", " ".join(f"{side} {counts[side]}" for side in ("west", "south", "north", "east")))

    # Ring outputs face their inputs
    skewed = []
    top = die[3] - settings["core_margin"] - settings["ring_band_height"] - 1.0
    for bit in range(320):
        source = pins.get(f"ring_in_data[{bit}]")
        sink = pins.get(f"ring_out_data[{bit}]")
        if not source or not sink or source["y"] is None or sink["y"] is None:
            skewed.append(str(bit))
        elif abs(source["y"] - sink["y"]) > 1e-3 or source["layer"] != sink["layer"] or source["y"] < top:
            skewed.append(str(bit))
    report.check(not skewed, "ring pins", f"{len(skewed)} ring bits not straight across the north band")

    if macro_boxes:
        row_west = macro_boxes[0][0]
        row_east = macro_boxes[-1][2]
        outside = [n for n, p in pins.items() if re.match(r"^mc_(rdat|wdat)_data", n) and p["x"] is not None
                   and not row_west <= p["x"] <= row_east]
        report.check(not outside, "data pins under row", f"{len(outside)} outside the macro row {outside[:3]}")
        command = [n for n, p in pins.items() if n.startswith("mc_cmd_") and p["x"] is not None and p["x"] <= row_east]
        report.check(not command, "command pins east", f"{len(command)} not east of the macro row")


def check_layers(design, report):
    used = set(re.findall(r"\bLAYER\s+(\w+)", design["text"])) | set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|V\d+|Pad)\b", design["text"]))
    above = sorted(used & REMOVED_LAYERS)
    report.check(not above, "routing layers", f"layers above M7 used: {above}" if above else "nothing above M7")


def check_scan(design, settings, masters, report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                return ("inst", inst)
        return None

    def trace(inst, pin):
        for _ in range(64):
            net = pin_net.get((inst, pin))
            if net is None:
                return None
            found = driver(net)
            if found is None or found[0] == "port":
                return found
            inst = found[1]
            master = components[inst]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"^(BUF|INV|HB)", master):
                pin = "A"
            else:
                return found
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}

    # Scan inputs and outputs met from a net through buffers and inverters
    def reach(net, index):
        loads, ends, frontier, visited = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin == f"scan_out[{index}]":
                        ends.append(pin)
                elif pin == "SI" and inst in scan_flops:
                    loads.append((inst, pin))
                elif re.match(r"^(BUF|INV|HB)", components.get(inst, {}).get("master", "")) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return loads, ends
    clocks = {}
    for flop in scan_flops:
        found = trace(flop, "CLK")
        clocks[flop] = found[1] if found and found[0] == "port" else None

    chains = []
    seen = set()
    broken = []
    for index in range(int(settings["scan_chains_uclk"] + settings["scan_chains_rclk"])):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        members = []
        while net is not None:
            loads, ends = reach(net, index)
            if ends and not loads:
                break
            if len(loads) != 1 or loads[0][0] in seen:
                broken.append(index)
                members = None
                break
            flop = loads[0][0]
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if net is None and members is not None:
            broken.append(index)
            members = None
        chains.append(members)
    report.check(not broken, "chains traced", f"{len(chains) - len(broken)} of {len(chains)} from scan_in to scan_out")
    missing = scan_flops - seen
    report.check(not missing, "flops on chains", f"{len(seen)} of {len(scan_flops)} scan flops stitched")

    lengths = [len(c) for c in chains if c]
    if lengths:
        uclk_lengths = [len(c) for c in chains[:int(settings["scan_chains_uclk"])] if c]
        rclk_lengths = [len(c) for c in chains[int(settings["scan_chains_uclk"]):] if c]
        balanced = all(max(group) - min(group) <= max(1, max(group) // 50) for group in (uclk_lengths, rclk_lengths) if group)
        report.check(balanced, "chain balance",
                     f"uclk {min(uclk_lengths, default=0)} to {max(uclk_lengths, default=0)}, "
                     f"rclk {min(rclk_lengths, default=0)} to {max(rclk_lengths, default=0)} flops")

    mixed = []
    first_stage_ends = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        expected = "uclk" if index < settings["scan_chains_uclk"] else "rclk"
        if any(clocks.get(flop) != expected for flop in chain):
            mixed.append(index)
        source = trace(chain[-1], "D")
        if source and ((source[0] == "port" and source[1] in ("urst_n", "rrst_n"))
                       or (source[0] == "inst" and source[1] in clocks and clocks[source[1]] != expected)):
            first_stage_ends.append(index)
    report.check(not mixed, "chain clocks", f"{len(mixed)} chains off their clock {mixed[:4]}")
    report.check(not first_stage_ends, "chain ends", f"{len(first_stage_ends)} end on a synchronizer first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones override")
    parser.add_argument("--macro-masters", nargs="+", default=MACRO_MASTERS)
    parser.add_argument("--macro-groups", nargs="+", default=MACRO_GROUPS,
                        help="instance name and count of each group of macros, west to east (u_wd:4)")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stack", required=True)
    args = parser.parse_args()

    MACRO_MASTERS[:] = args.macro_masters
    MACRO_GROUPS[:] = args.macro_groups
    try:
        settings = read_settings(args.settings)
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.extend(os.path.join(args.lef_dir, f"{master}.lef") for master in MACRO_MASTERS)
        masters = read_masters(lefs)
        read_text(os.path.join(args.stack, "asap7_tech_m7.lef"))
        design = read_def(args.def_file)
    except (Unreadable, AttributeError, ValueError) as error:
        print(f"check_floorplan: FAIL, {error}", file=sys.stderr)
        return 2

    report = Report()
    check_outline(design, settings, report)
    check_utilization(design, settings, masters, report)
    boxes = check_macros(design, settings, masters, report)
    check_pins(design, settings, report, boxes)
    check_layers(design, report)
    check_scan(design, settings, masters, report)

    print("\n".join(report.lines))
    if report.failures:
        print(f"check_floorplan: FAIL, {len(report.failures)} checks failed: {', '.join(report.failures)}")
        return 1
    print(f"check_floorplan: pass, {len(report.lines)} checks on {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
