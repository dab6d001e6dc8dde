#!/usr/bin/env python3
"""Find the nets of release 1.3's change in a flat gate netlist, by their
function, from the registers that the RTL names.

The configuration unit's registers (the request's valid, opcode, index and
write data, the uclk reset synchronizer, the counters and the response
queue) are found by name. Every other net is found by what it computes:
the netlist is simulated from those registers, exhaustively over the index
and opcode or on random words, and a net is taken only where its values
equal the function asked for. The result is a Tcl file of roles for
eco/layout_7200.tcl, which checks each net in the database before use.

  eco_find.py NETLIST --liberty-dir DIR --out roles.tcl
"""

import argparse
import collections
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake")

# The ID register before and after the change (48 entries)
ID_OLD = 0x48410130
ID_NEW = 0x48410230
# The response queue packs {op[2:0], data[31:0], socket[1:0], agent[7:0], txn[11:0]}
QUEUE_DATA_LSB = 22
QUEUE_SLOTS = 4
COUNTERS = ("reads", "writebacks", "snoops", "mem_writes", "errors")
READ_INDEX = {1: "snoop_en_reg", 2: "socket_map_reg", 0x10: "reads", 0x11: "writebacks",
              0x12: "snoops", 0x13: "mem_writes", 0x14: "errors"}
OP_READ, OP_WRITE = 8, 9


def fail(message):
    sys.exit(f"eco_find: {message}")


# LIBERTY FUNCTIONS
def read_functions(liberty_dir):
    functions = {}
    files = sorted(glob.glob(f"{liberty_dir}/*_TT_*.lib*"))
    if not files:
        fail(f"no typical Liberty files in {liberty_dir}")
    cell_re = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_re = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', re.S)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.group(1), match.end()) for match in cell_re.finditer(text)]
        for number, (cell, start) in enumerate(starts):
            end = starts[number + 1][1] if number + 1 < len(starts) else len(text)
            for pin, body in pin_re.findall(text[start:end]):
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if function and re.search(r'direction\s*:\s*"?output', body):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        self.functions = functions
        self.insts = {}
        inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
        for master, name, body in inst_re.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            self.insts[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pin_re.findall(body)})
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in self.insts.items():
            outputs = set(functions.get(master, {})) or OUTPUT_PINS
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def sequential(self, name):
        return self.insts[name][0].startswith(SEQUENTIAL)

    def register(self, pattern):
        found = [name for name in self.insts if re.fullmatch(pattern, name) and self.sequential(name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}, expected one")
        return found[0]

    def registers(self, pattern):
        return sorted(name for name in self.insts if re.fullmatch(pattern, name) and self.sequential(name))

    def inputs(self, name):
        master, pins = self.insts[name]
        return [(pin, net) for pin, net in pins.items() if pin not in self.functions.get(master, {})]

    def outputs(self, name):
        master, pins = self.insts[name]
        return [pins[pin] for pin in self.functions.get(master, {}) if pin in pins]

    def cone(self, net):
        """Combinational cells behind a net, up to registers and ports."""
        cells, stack, seen = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if self.sequential(name):
                continue
            cells.add(name)
            stack.extend(n for _, n in self.inputs(name))
        return cells

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        sources, stack, seen = set(), [net], set()
        while stack:
            x = stack.pop()
            if x in seen:
                continue
            seen.add(x)
            if x in memo:
                sources |= memo[x]
                continue
            if x not in self.driver:
                sources.add(x)
                continue
            name, _ = self.driver[x]
            if self.sequential(name):
                sources.add(name)
                continue
            stack.extend(n for _, n in self.inputs(name))
        memo[net] = frozenset(sources)
        return memo[net]


class Simulator:
    """Bit-parallel evaluation of nets; registers and ports are sources."""

    def __init__(self, netlist, width, fixed, seed):
        self.n = netlist
        self.mask = (1 << width) - 1
        self.fixed = fixed
        self.random = random.Random(seed)
        self.width = width
        self.values = {}

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.fixed:
            value = self.fixed[net]
        elif net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = self.mask
        elif net not in self.n.driver or self.n.sequential(self.n.driver[net][0]):
            value = self.random.getrandbits(self.width)
        else:
            name, pin = self.n.driver[net]
            master, pins = self.n.insts[name]
            env = {p: self(x) for p, x in self.n.inputs(name)}
            value = eval(self.n.functions[master][pin], {}, env) & self.mask
        self.values[net] = value
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    n = Netlist(args.netlist, read_functions(args.liberty_dir))
    roles = {}
    notes = []

    # REGISTERS BY NAME
    valid = n.register(r"u_fab_ingress\.cfg_valid\$.*")
    ops = [n.register(rf"u_fab_ingress\.req_op\[{i}\]\$.*") for i in range(4)]
    index = [n.register(rf"u_fab_ingress\.req_addr\[{i}\]\$.*") for i in range(8)]
    wdata0 = n.register(r"u_fab_ingress\.req_cfg_data\[0\]\$.*")
    reset_sync = n.register(r"u_ureset_sync\.stage2\$.*")
    request = [valid] + ops + index
    qn = lambda reg: n.insts[reg][1]["QN"]

    # DECODE: exhaustive over valid, opcode and index (8,192 words)
    width = 1 << len(request)
    full = (1 << width) - 1

    def pattern(bit):
        word = 0
        run = (1 << (1 << bit)) - 1
        for start in range(1 << bit, width, 1 << (bit + 1)):
            word |= run << start
        return word
    column = {reg: pattern(bit) for bit, reg in enumerate(request)}
    sim = Simulator(n, width, {qn(reg): full & ~column[reg] for reg in request}, 1)

    def literal(reg, value):
        return column[reg] if value else full & ~column[reg]

    def index_is(value, bits=range(8)):
        word = full
        for bit in bits:
            word &= literal(index[bit], (value >> bit) & 1)
        return word

    def op_bits(value):
        word = full
        for bit in range(4):
            word &= literal(ops[bit], (value >> bit) & 1)
        return word

    def op_is(value):
        return column[valid] & op_bits(value)

    request_sources = frozenset(request)
    memo = {}
    decode_nets, front, seen = [], [qn(reg) for reg in request], set()
    while front:
        net = front.pop()
        for cell, _ in n.sinks[net]:
            if n.sequential(cell):
                continue
            for out in n.outputs(cell):
                if out not in seen:
                    seen.add(out)
                    if n.support(out, memo) <= request_sources:
                        decode_nets.append(out)
                        front.append(out)
    decode_nets.extend(qn(reg) for reg in request)

    def nets_equal(word, where=None):
        return sorted(net for net in (where or decode_nets) if sim(net) == word)

    wanted = {
        "is_write": op_is(OP_WRITE),
        "idx0_n": full & ~index_is(0),
        "hi_zero": index_is(0, range(4, 8)),
        "a0": literal(index[0], 1),
        "low_three": index_is(0b0010, range(1, 4)),
        "unknown_op": column[valid] & ~(op_is(OP_READ) | op_is(OP_WRITE)) & full,
        "read_op_n": full & ~op_bits(OP_READ),
    }
    for role, word in wanted.items():
        roles[role] = nets_equal(word)
        if not roles[role]:
            fail(f"no net computes {role}")
    idx3 = index_is(3)
    if (wanted["a0"] & wanted["low_three"] & wanted["hi_zero"]) != idx3:
        fail("a0, low_three and hi_zero do not make index 3")

    # RESET AND WRITE DATA: the register's output and its buffered copies
    def copies(net):
        found, stack = [], [net]
        while stack:
            x = stack.pop()
            found.append(x)
            for cell, _ in n.sinks[x]:
                if n.insts[cell][0].startswith("BUF"):
                    stack.extend(n.outputs(cell))
        return found
    roles["urst"] = copies(qn(reset_sync))          # the synchronizer's QN is the active-high reset
    wdata_n = qn(wdata0)
    roles["wdata0"] = [out for cell, _ in n.sinks[wdata_n] if n.insts[cell][0].startswith("INV")
                       for out in n.outputs(cell)]
    if not roles["wdata0"]:
        fail("no inverter gives the write data's bit 0")

    # READ DATA: random words over the request, counters and registers
    words = 2048
    rng = random.Random(7)
    choices = [0, 1, 2, 3, 0x10, 0x11, 0x12, 0x13, 0x14]
    idx_values = [rng.choice(choices + [rng.randrange(256)]) for _ in range(words)]
    op_values = [rng.choice([OP_READ, OP_WRITE, rng.randrange(16)]) for _ in range(words)]
    valid_values = [rng.randrange(2) for _ in range(words)]

    def pack(bits):
        return sum(1 << k for k, bit in enumerate(bits) if bit)
    mask = (1 << words) - 1
    fixed = {qn(valid): mask & ~pack(valid_values)}
    for bit in range(4):
        fixed[qn(ops[bit])] = mask & ~pack([(v >> bit) & 1 for v in op_values])
    for bit in range(8):
        fixed[qn(index[bit])] = mask & ~pack([(v >> bit) & 1 for v in idx_values])
    rsim = Simulator(n, words, fixed, 11)
    is_read = pack([valid_values[k] and op_values[k] == OP_READ for k in range(words)])

    changed = ID_OLD ^ ID_NEW
    for bit in (0,) + tuple(b for b in range(32) if (changed >> b) & 1):
        stored = {}
        for idx, name in READ_INDEX.items():
            stored[idx] = mask & ~rsim(qn(n.register(rf"u_cfg_regs\.{name}\[{bit}\]\$.*")))
        expected = 0
        for k in range(words):
            idx = idx_values[k]
            value = (ID_OLD >> bit) & 1 if idx == 0 else (stored[idx] >> k) & 1 if idx in stored else 0
            expected |= value << k
        # the net that every queue slot takes for this data bit, right where a read loads it
        slots = [n.register(rf"u_cfg_regs\.queue\[{i}\]\[{QUEUE_DATA_LSB + bit}\]\$.*")
                 for i in range(QUEUE_SLOTS)]
        cones = [n.cone(n.insts[slot][1]["D"]) for slot in slots]
        found = []
        for net in {out for cone in cones for cell in cone for out in n.outputs(cell)}:
            if (rsim(net) & is_read) != (expected & is_read):
                continue
            loads = {cell for cell, _ in n.sinks[net]}
            if all(loads & cone for cone in cones):
                found.append(net)
        if len(found) != 1:
            fail(f"{len(found)} nets carry read-data bit {bit} into all {QUEUE_SLOTS} slots: {found}")
        net = found[0]
        # The slots load it on every request, so it must be 0 on all but a
        # CfgRd, and a term that sets it must hold the read opcode too.
        valid_word = pack(valid_values)
        if rsim(net) & valid_word & ~is_read & mask:
            fail(f"read-data bit {bit} ({net}) is not 0 on a request other than CfgRd")
        roles[f"rd{bit}"] = [net]
        cell, _ = n.driver[net]
        if n.insts[cell][0].startswith("INV"):
            roles[f"rd{bit}_n"] = [n.inputs(cell)[0][1]]
        else:
            roles[f"rd{bit}_n"] = []
        roles[f"rd{bit}_sets"] = [str((ID_NEW >> bit) & 1)] if bit else []
        notes.append(f"read-data bit {bit}: {net}, {len(n.sinks[net])} loads")

    # COUNTER EVENTS
    # A cut net carries events only (its sources are neither the counter,
    # nor the request, nor the reset) and enters a cell that also takes
    # one of those. Gating every cut net gates every event.
    control = set(request) | {reset_sync}
    unknown = roles["unknown_op"]
    cuts = {}
    for counter in COUNTERS:
        flops = n.registers(rf"u_cfg_regs\.{counter}\[\d+\]\$.*")
        if len(flops) != 32:
            fail(f"{len(flops)} registers in counter {counter}")
        own = set(flops)
        cells = set()
        for flop in flops:
            cells |= n.cone(n.insts[flop][1]["D"])

        def kinds(net):
            found = set()
            for source in n.support(net, memo):
                found.add("own" if source in own else "control" if source in control else "event")
            return found
        for cell in cells:
            if all(kinds(out) == {"event"} for out in n.outputs(cell)):
                continue
            for pin, net in n.inputs(cell):
                # the unknown opcode is counted as an error: an event too
                if kinds(net) == {"event"} or (counter == "errors" and net in unknown):
                    cuts.setdefault(net, set()).add((cell, pin))
    # Cells whose every load is a counter, or such a cell: what they
    # compute reaches the counters alone.
    counter_flops = set()
    cone_cells = set()
    for counter in COUNTERS:
        for flop in n.registers(rf"u_cfg_regs\.{counter}\[\d+\]\$.*"):
            counter_flops.add(flop)
            cone_cells |= n.cone(n.insts[flop][1]["D"])
    exclusive = set()
    grown = True
    while grown:
        grown = False
        for cell in cone_cells - exclusive:
            loads = [load for out in n.outputs(cell) for load, _ in n.sinks[out]]
            if loads and all(load in exclusive or load in counter_flops for load in loads):
                exclusive.add(cell)
                grown = True

    def idle_value(net):
        fixed = {}
        for source in n.support(net, memo):
            if source in n.insts:
                fixed[n.insts[source][1]["QN"]] = 1     # register output 0
            else:
                fixed[source] = 0                     # input port 0
        return Simulator(n, 1, fixed, 3)(net)

    def chain(net):
        """Buffers and inverters behind a net: the first multi-input driver
        and the parity up to it, and the nearest net of odd parity."""
        parity, odd = 0, ""
        while net in n.driver:
            cell, _ = n.driver[net]
            master = n.insts[cell][0]
            if n.sequential(cell) or not master.startswith(("BUF", "INV")):
                return cell, parity, odd
            net = n.inputs(cell)[0][1]
            if master.startswith("INV"):
                parity ^= 1
                if parity and not odd:
                    odd = net
        return None, parity, odd

    # For each cut: hold, where it can, a register-side input of the
    # first gate behind it at a value that makes the cut idle (the path
    # from the ready inputs keeps its timing); else the cut itself, at its
    # counter loads, from an inverted copy where one is near.
    actions = {}
    words = 256
    for net in sorted(cuts):
        idle = 0 if net in unknown else idle_value(net)
        loads = sorted(f"{c}/{p}" for c, p in cuts[net])
        gate_cell, parity, odd = chain(net)
        chosen = None
        if gate_cell is not None and gate_cell in exclusive and net not in unknown:
            master, pins = n.insts[gate_cell]
            out_pin = next(iter(n.functions[master]))
            inputs = n.inputs(gate_cell)
            for pin, x in inputs:
                if any(source not in n.insts for source in n.support(x, memo)):
                    continue                          # an input port behind it
                for value in (0, 1):
                    sim = Simulator(n, words, {}, 5)
                    env = {p: sim(y) for p, y in inputs}
                    env[pin] = (1 << words) - 1 if value else 0
                    out = eval(n.functions[master][out_pin], {}, env) & ((1 << words) - 1)
                    if parity:
                        out ^= (1 << words) - 1
                    if out == ((1 << words) - 1 if idle else 0):
                        chosen = (x, value, f"{gate_cell}/{pin}")
                        break
                if chosen:
                    break
        if chosen:
            x, value, load = chosen
            driver = n.driver.get(x, (None, None))[0]
            inverted = n.inputs(driver)[0][1] if driver and n.insts[driver][0].startswith("INV") else ""
            key = (x, load)
            if key not in actions:
                actions[key] = (x, value, inverted, [load])
                notes.append(f"event net {net}: held at {load} (input {x} at {value}), idle {idle}")
            else:
                notes.append(f"event net {net}: held with the one above at {load}")
        else:
            actions[(net, "")] = (net, idle, odd, loads)
            notes.append(f"event net {net}: held at its {len(loads)} counter loads of {len(n.sinks[net])}, idle {idle}"
                         + (f", from the inverted {odd}" if odd else ""))
    for x, value, inverted, loads in actions.values():
        roles.setdefault("cuts", []).append(f"{{{x} {value} {{{inverted}}} {{{' '.join(loads)}}}}}")

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_find.py from {args.netlist}\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("set eco_roles [dict create]\n")
        for role, nets in roles.items():
            quoted = " ".join("{" + net + "}" if not net.startswith("{") else net for net in nets)
            handle.write(f"dict set eco_roles {role} [list {quoted}]\n")
    for role, nets in roles.items():
        print(f"eco_find: {role}: {len(nets)} {' '.join(nets[:4])}")
    print(f"eco_find: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
