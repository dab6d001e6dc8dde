#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and shifts a pattern through them in Verilator."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Netlist:
    """Flat structural netlist: ports, instances and the driver of every bit."""

    def __init__(self):
        self.module = None
        self.ports = {}        # name -> (direction, [bit names])
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [nets]})
        self.alias = {}
        self.drivers = {}      # net -> (instance or None, pin or port bit)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return self.net(nets[0]) if nets else None

    def driver(self, net):
        return self.drivers.get(self.net(net))

    def cell(self, instance):
        return self.instances[instance][0]


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        binary = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in binary]


def read_netlist(path, top=None):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", "\\" + escaped))
        elif word is not None:
            tokens.append(("kw" if word in KEYWORDS else "id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("op", other))

    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == ("kw", "module"):
            end = position
            while tokens[end] != ("kw", "endmodule"):
                end += 1
            modules.append((tokens[position + 1][1], position, end))
            position = end
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    chosen = [m for m in modules if top is None or m[0] == top]
    if not chosen:
        raise NetlistError(f"{path}: no module {top}")
    name, start, end = chosen[-1]
    netlist = Netlist()
    netlist.module = name
    _parse_module(netlist, tokens[start:end])
    return netlist


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def _parse_module(netlist, tokens):
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}' near token {position}, found '{token[1]}'")
        position += 1
        return token

    def range_spec():
        if peek()[1] != "[":
            return None
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def expression():
        token = take()
        if token[1] == "{":
            result = []
            while True:
                result += expression()
                if take()[1] == "}":
                    return result
        if token[0] == "const":
            return constant_bits(token[1])
        name = token[1]
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
                take("]")
                return bits(name, msb, lsb)
            take("]")
            return [f"{name}[{msb}]"]
        if name in netlist.widths:
            return bits(name, *netlist.widths[name])
        return [name]

    # HEADER
    take("module")
    take()
    if peek()[1] == "(":
        while take()[1] != ")":
            pass
    take(";")

    # BODY
    assigns = []
    while position < len(tokens):
        kind, word = take()
        if kind == "kw" and word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = range_spec()
            while True:
                name = take()[1]
                if width:
                    netlist.widths[name] = width
                if word in ("input", "output", "inout"):
                    names = bits(name, *width) if width else [name]
                    netlist.ports[name] = (word, names)
                if take()[1] == ";":
                    break
        elif kind == "kw" and word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            assigns += zip(left, right)
        elif kind == "id":
            cell = word
            if peek()[1] == "#":
                depth = 0
                while True:
                    token = take()[1]
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            instance = take()[1].lstrip("\\")
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (cell, pins)
        elif word == ";":
            continue
        else:
            raise NetlistError(f"unexpected '{word}' in module body")

    # NETS
    # An assign joins two names into one net, and a port's name is kept.
    port_bits = {bit for _, names in netlist.ports.values() for bit in names}
    for left, right in assigns:
        left, right = netlist.net(left), netlist.net(right)
        if left == right:
            continue
        if right in port_bits and not right.startswith("1'b"):
            left, right = right, left
        netlist.alias[right] = left
    for name, (direction, names) in netlist.ports.items():
        if direction == "input":
            for bit in names:
                netlist.drivers[netlist.net(bit)] = (None, bit)
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("_out"):
                for net in nets:
                    netlist.drivers[netlist.net(net)] = (instance, pin)


# CELL CLASSES
def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_register(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def trace_clock(netlist, instance, pin="CLK"):
    """Port that clocks a pin, through the clock tree and clock gates, with its inversion count."""
    net = netlist.pin_net(instance, pin)
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, inversions
        driver = netlist.driver(net)
        if driver is None:
            return None, inversions
        source, driver_pin = driver
        if source is None:
            return driver_pin, inversions
        cell = netlist.cell(source)
        if is_buffer(cell):
            net = netlist.pin_net(source, "A")
        elif is_inverter(cell):
            inversions += 1
            net = netlist.pin_net(source, "A")
        elif is_clock_gate(cell):
            net = netlist.pin_net(source, "CLK")
        else:
            return f"{cell} {source}", inversions
    return None, inversions


# CHAIN TRACE
def trace_chain(netlist, index):
    """Walks from scan_out[index] back to scan_in[index] through QN/SI and buffers."""
    out_bit = f"scan_out[{index}]"
    net = netlist.net(out_bit)
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inverters, f"loop at net {net}"
        seen.add(net)
        if net.startswith("1'b"):
            where = f"SI of {flops[-1]}" if flops else out_bit
            return flops, inverters, f"{where} is tied to {net}"
        driver = netlist.driver(net)
        if driver is None:
            return flops, inverters, f"net {net} has no driver"
        source, pin = driver
        if source is None:
            if pin == f"scan_in[{index}]":
                flops.reverse()
                return flops, inverters, None
            return flops, inverters, f"reaches input port {pin}"
        cell = netlist.cell(source)
        if is_buffer(cell):
            net = netlist.pin_net(source, "A")
        elif is_inverter(cell):
            inverters += 1
            net = netlist.pin_net(source, "A")
        elif is_scan_flop(cell) and pin in ("QN", "Q"):
            flops.append(source)
            inverters += pin == "QN"
            net = netlist.pin_net(source, "SI")
        else:
            return flops, inverters, f"net {net} is driven by {cell} {source}.{pin}"
        if net is None:
            return flops, inverters, f"{source} has an open input"


def parse_chain_clocks(text, count):
    clocks = [None] * count
    for part in text.split(","):
        span, clock = part.split(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            clocks[index] = clock
    return clocks


def check_chains(netlist, count, chain_clocks, scan_enable):
    problems = []
    chains = []
    owner = {}
    port_bits = {bit for _, names in netlist.ports.values() for bit in names}
    for index in range(count):
        if f"scan_out[{index}]" not in port_bits:
            problems.append(f"chain {index}: no port scan_out[{index}]")
            chains.append(([], 0))
            continue
        flops, inverters, fault = trace_chain(netlist, index)
        if fault:
            problems.append(f"chain {index}: broken after {len(flops)} flops from scan_out, {fault}")
        for flop in flops:
            if flop in owner:
                problems.append(f"chain {index}: {flop} is also on chain {owner[flop]}")
            owner[flop] = index
            clock, _ = trace_clock(netlist, flop)
            if clock != chain_clocks[index]:
                problems.append(f"chain {index}: {flop} is clocked from {clock}, not {chain_clocks[index]}")
        chains.append((flops, inverters))

    # EVERY REGISTER ON A CHAIN
    unchained = [name for name, (cell, _) in netlist.instances.items()
                 if is_register(cell) and name not in owner]
    for name in unchained[:10]:
        problems.append(f"{name} ({netlist.cell(name)}) is on no chain")
    if unchained:
        problems.append(f"{len(unchained)} registers are on no chain")

    # SCAN ENABLE
    wrong_enable = []
    for name in owner:
        net = netlist.pin_net(name, "SE")
        inversions = 0
        while net is not None:
            driver = netlist.driver(net)
            if driver is None or driver[0] is None:
                break
            cell = netlist.cell(driver[0])
            if not (is_buffer(cell) or is_inverter(cell)):
                break
            inversions += is_inverter(cell)
            net = netlist.pin_net(driver[0], "A")
        if net != netlist.net(scan_enable) or inversions % 2:
            wrong_enable.append(name)
    for name in wrong_enable[:10]:
        problems.append(f"{name}: SE is not buffered from {scan_enable}")
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops take SE from elsewhere")
    return chains, problems


# SHIFT CONE
def write_shift_cone(netlist, path):
    """Netlist of the cells that can reach a scan output while scan_en is 1.

    D of a scan flop and ENA of a clock gate are cut and tied low, because the
    scan enable masks them in shift. A fault on SE or in the clock path still
    shows, since those cones are kept.
    """
    port_bits = {bit: name for name, (_, names) in netlist.ports.items() for bit in names}
    outputs = [bit for name, (direction, names) in netlist.ports.items() if direction == "output" for bit in names]
    keep = set()
    followed = {}
    stack = [netlist.net(bit) for bit in outputs if bit.startswith("scan_out")]
    while stack:
        driver = netlist.driver(stack.pop())
        if driver is None or driver[0] is None or driver[0] in keep:
            continue
        instance = driver[0]
        keep.add(instance)
        cell, pins = netlist.instances[instance]
        cut = {"D"} if is_register(cell) else {"ENA"} if is_clock_gate(cell) else set()
        followed[instance] = cut
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("_out") or pin in cut:
                continue
            stack += [netlist.net(net) for net in nets]

    names = {}

    def name(net):
        net = netlist.net(net)
        if net.startswith("1'b"):
            return net if net[-1] in "01" else "1'b0"
        if net in port_bits:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    body = []
    for instance in sorted(keep):
        cell, pins = netlist.instances[instance]
        connections = []
        for pin, nets in pins.items():
            if pin in followed[instance]:
                connections.append(f".{pin}(1'b0)")
            else:
                joined = ", ".join(name(net) for net in nets)
                connections.append(f".{pin}({{{joined}}})" if len(nets) > 1 else f".{pin}({joined})")
        body.append(f"  {cell} \\{instance} ({', '.join(connections)});")
    for bit in outputs:
        if bit.startswith("scan_out") and name(bit) != bit:
            body.append(f"  assign {bit} = {name(bit)};")

    with open(path, "w") as handle:
        handle.write(f"module {netlist.module} (\n")
        handle.write(",\n".join(f"  {direction} {_width(netlist, port)}{port}"
                                 for port, (direction, _) in netlist.ports.items()))
        handle.write("\n);\n")
        handle.writelines(f"  wire {wire};\n" for wire in names.values())
        handle.write("\n".join(body) + "\nendmodule\n")
    return len(keep)


def _width(netlist, port):
    if port in netlist.widths:
        return f"[{netlist.widths[port][0]}:{netlist.widths[port][1]}] "
    return ""


# CELL MODELS
def write_cell_models(liberty, extra_models, out_dir, used_cells):
    """Zero-delay cell models from Liberty; clock gates and macros come from own models."""
    script = os.path.join(out_dir, "cells.ys")
    models = os.path.join(out_dir, "cells_liberty.v")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise NetlistError(f"cell models from Liberty failed:\n{result.stderr[-2000:]}")

    defined = set()
    for path in [models] + extra_models:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # Every size and flavour of clock gate shares the function of the
    # hand-written model, so each gets a wrapper around it.
    wrappers = []
    gate_models = sorted(name for name in defined if is_clock_gate(name))
    for cell in sorted(used_cells - defined):
        twins = gate_models if is_clock_gate(cell) else []
        if not twins:
            continue
        wrappers.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                        f"  {twins[0]} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                        "endmodule\n")
        defined.add(cell)
    for cell in sorted(used_cells - defined):
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            wrappers.append(f"module {cell};\nendmodule\n")
            defined.add(cell)
    missing = used_cells - defined
    if missing:
        raise NetlistError("no model for cells: " + " ".join(sorted(missing)))
    extra = os.path.join(out_dir, "cells_extra.v")
    with open(extra, "w") as handle:
        handle.writelines(wrappers)
    return [models, extra] + extra_models


# TESTBENCH PARAMETERS
def write_chain_header(netlist, chains, chain_clocks, path, margin):
    lengths = [len(flops) for flops, _ in chains]
    depth = 2 * max(max(lengths), 1) + margin
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int DEPTH = {depth};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(i % 2) for _, i in chains) + "};",
        "localparam bit RCLK_CHAIN [CHAINS] = '{" + ", ".join(str(int(c == "rclk")) for c in chain_clocks) + "};",
        "",
    ]
    driven = {"uclk", "rclk", "urst_n", "rrst_n", "scan_en", "scan_in"}
    for name, (direction, names) in sorted(netlist.ports.items()):
        width = _width(netlist, name)
        if direction == "input" and name not in driven:
            lines.append(f"logic {width}{name} = '0;")
        else:
            lines.append(f"logic {width}{name};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--top", default="home_agent")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(__file__), "..", "tests", "scan", "scan_shift_tb.sv"))
    parser.add_argument("--chains", type=int, default=18)
    parser.add_argument("--chain-clocks", default="0-15:uclk,16-17:rclk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--liberty", nargs="*", default=None,
                        help="Liberty files for the cell models (default: the kit's SS views of every Vt)")
    parser.add_argument("--model", action="append", default=[],
                        help="hand-written model of a clock gate or macro")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--spares", default="spare_*",
                        help="name pattern of spare flops, each of which must be on a chain")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        netlist = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        sys.exit(f"scan-sim: {error}")
    print(f"scan-sim: {args.netlist}: {len(netlist.instances)} instances, read in {time.time() - started:.0f} s")

    # TRACE
    chain_clocks = parse_chain_clocks(args.chain_clocks, args.chains)
    chains, problems = check_chains(netlist, args.chains, chain_clocks, args.scan_enable)
    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'inversions':>10}  first / last")
    for index, (flops, inverters) in enumerate(chains):
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{index:>5} {chain_clocks[index]:>5} {len(flops):>6} {inverters:>10}  {ends}")
    # SPARE FLOPS
    # Spare scan flops are counted in the chains like any other, and one
    # left off a chain is a problem.
    chained = {flop for flops, _ in chains for flop in flops}
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if fnmatch.fnmatchcase(name, args.spares) and cell.startswith("SDF"))
    missing = [name for name in spares if name not in chained]
    print(f"scan-sim: spare flops ({args.spares}): {len(spares) - len(missing)} of {len(spares)} on the chains, "
          f"{len(chained)} flops on the chains in all")
    problems = list(problems) + [f"spare flop {name} is on no chain" for name in missing[:20]]
    for problem in problems:
        print(f"scan-sim: {problem}")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, (flops, _) in enumerate(chains):
            handle.writelines(f"{index} {position} {flop}\n" for position, flop in enumerate(flops))
    if not any(flops for flops, _ in chains):
        sys.exit(f"scan-sim: FAIL, no chain holds a flop in {args.netlist}")

    # MODELS
    liberty = args.liberty
    if liberty is None:
        lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        liberty = [f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}"
                   for vt in ("LVT", "RVT", "SLVT")
                   for group, stamp in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"),
                                        ("SIMPLE", "211120.lib.gz"), ("AO", "211120.lib.gz"),
                                        ("OA", "211120.lib.gz"))]
    for path in liberty + args.model:
        if not os.path.isfile(path):
            sys.exit(f"scan-sim: missing input {path}")
    simulated = os.path.abspath(args.netlist)
    if not args.whole:
        simulated = os.path.join(args.out, "shift_cone.v")
        kept = write_shift_cone(netlist, simulated)
        print(f"scan-sim: shift cone holds {kept} of {len(netlist.instances)} instances")
    used = {cell for cell, _ in netlist.instances.values()}
    try:
        sources = write_cell_models(liberty, args.model, args.out, used)
    except NetlistError as error:
        sys.exit(f"scan-sim: {error}")

    # BENCH
    if not os.path.isfile(args.bench):
        sys.exit(f"scan-sim: missing bench {args.bench}")
    write_chain_header(netlist, chains, chain_clocks, os.path.join(args.out, "scan_chains.svh"), 16)
    build = os.path.join(args.out, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--x-assign", "unique", "--x-initial", "unique", "-O1",
        f"-GHALF_PERIOD={args.period_ns / 2}", f"+incdir+{args.out}", "--Mdir", build,
        "-MAKEFLAGS", "OPT_FAST=-O0", *sources, simulated, args.bench,
    ]
    compile_start = time.time()
    with open(os.path.join(args.out, "verilator.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"scan-sim: Verilator build failed, see {args.out}/verilator.log")
    print(f"scan-sim: bench built in {time.time() - compile_start:.0f} s")

    # SHIFT
    run_start = time.time()
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                             "+verilator+seed+7"], capture_output=True, text=True)
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(result.stdout.rstrip())
    print(f"scan-sim: shift run in {time.time() - run_start:.1f} s, all in {time.time() - started:.0f} s")
    if result.returncode != 0 or "FAIL" in result.stdout or problems:
        sys.exit(f"scan-sim: FAIL ({len(problems)} netlist problems, bench exit {result.returncode})")
    print("scan-sim: PASS")


if __name__ == "__main__":
    main()
