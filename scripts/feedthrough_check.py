#!/usr/bin/env python3
"""Proves from a gate netlist that every ring bit passes exactly two rclk flops."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (NetlistError, is_buffer, is_clock_gate, is_inverter, is_register,  # noqa: E402
                        read_netlist)

GATES = {"AND": (all, False), "NAND": (all, True), "OR": (any, False), "NOR": (any, True)}
GATE_INPUTS = ("A", "B", "C", "D", "E")


class Trace:
    def __init__(self, kind, name, inversions, fault=None, pin=None):
        self.kind = kind              # "flop", "port" or None on a fault
        self.name = name
        self.inversions = inversions
        self.fault = fault
        self.pin = pin


def gate_kind(cell):
    for prefix in ("NAND", "NOR", "AND", "OR"):
        if cell.startswith(prefix) and cell[len(prefix)].isdigit():
            return prefix
    return None


class Feedthrough:
    def __init__(self, netlist, clock, reset):
        self.netlist = netlist
        self.clock = clock
        self.reset = reset
        self.steady_cache = {}

    # RESET-DERIVED NETS
    def steady(self, net, depth=0):
        """Value of a net while the reset port is inactive, and the flops between."""
        net = self.netlist.net(net)
        if net in self.steady_cache:
            return self.steady_cache[net]
        result = (None, 0)
        driver = self.netlist.driver(net)
        if driver is not None and depth < 64:
            source, pin = driver
            if source is None:
                if pin == self.reset:
                    result = (1, 0)
            else:
                cell = self.netlist.cell(source)
                if is_buffer(cell) or is_inverter(cell):
                    value, flops = self.steady(self.netlist.pin_net(source, "A"), depth + 1)
                    if value is not None:
                        result = (value ^ is_inverter(cell), flops)
                elif is_register(cell) and pin in ("Q", "QN") and self.clock_of(source)[0] == self.clock:
                    value, flops = self.steady(self.netlist.pin_net(source, "D"), depth + 1)
                    if value is not None:
                        result = (value ^ (pin == "QN"), flops + 1)
        self.steady_cache[net] = result
        return result

    def is_synchronized_reset(self, net):
        value, flops = self.steady(net)
        return value is not None and flops >= 2

    # BACKWARD TRACE
    def trace(self, net, allow_reset_gate):
        """Walks back through buffers and inverters, and through reset gates where allowed."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return Trace(None, None, inversions, "open pin")
            driver = self.netlist.driver(net)
            if driver is None:
                return Trace(None, None, inversions, f"net {net} has no driver")
            source, pin = driver
            if source is None:
                return Trace("port", pin, inversions)
            cell = self.netlist.cell(source)
            if is_buffer(cell) or is_inverter(cell):
                inversions += is_inverter(cell)
                net = self.netlist.pin_net(source, "A")
            elif is_register(cell) and pin in ("Q", "QN"):
                return Trace("flop", source, inversions, pin=pin)
            elif allow_reset_gate and gate_kind(cell):
                data, polarity, fault = self.reset_gate(source, cell)
                if fault:
                    return Trace(None, source, inversions, fault)
                inversions += polarity
                net = data
            else:
                return Trace(None, source, inversions, f"reaches {cell} {source}.{pin}")
        return Trace(None, None, inversions, "path too deep")

    def reset_gate(self, instance, cell):
        """Data input of a gate whose other inputs are the synchronized reset, and its polarity."""
        pins = [p for p in GATE_INPUTS if self.netlist.pin_net(instance, p) is not None]
        data = [p for p in pins if not self.is_synchronized_reset(self.netlist.pin_net(instance, p))]
        if len(data) != 1:
            return None, 0, f"{cell} {instance} is no reset gate ({len(data)} data inputs)"
        reduce, inverted = GATES[gate_kind(cell)]
        outputs = []
        for value in (0, 1):
            inputs = [value if p == data[0] else self.steady(self.netlist.pin_net(instance, p))[0] for p in pins]
            outputs.append(int(reduce(inputs)) ^ inverted)
        if outputs[0] == outputs[1]:
            return None, 0, f"{cell} {instance} blocks the data while the reset is inactive"
        return self.netlist.pin_net(instance, data[0]), outputs[0], None

    # CLOCK PATH
    def clock_of(self, flop):
        """Clock port of a flop, its inversion count and the clock gates on the way."""
        net = self.netlist.pin_net(flop, "CLK")
        inversions = 0
        gates = []
        for _ in range(200):
            driver = self.netlist.driver(net) if net else None
            if driver is None:
                return None, inversions, gates
            source, pin = driver
            if source is None:
                return pin, inversions, gates
            cell = self.netlist.cell(source)
            if is_buffer(cell) or is_inverter(cell):
                inversions += is_inverter(cell)
                net = self.netlist.pin_net(source, "A")
            elif is_clock_gate(cell):
                gates.append(source)
                net = self.netlist.pin_net(source, "CLK")
            else:
                return f"{cell} {source}", inversions, gates
        return None, inversions, gates


def check_bit(feed, out_bit, in_bit, is_valid):
    """Two flops of one bit, the inversions ahead of stage 1's D, and the faults found."""
    netlist = feed.netlist
    faults = []
    flops = []
    inversions = 0
    net = netlist.net(out_bit)
    for stage in (2, 1):
        trace = feed.trace(net, is_valid)
        if trace.kind != "flop":
            if trace.kind == "port":
                faults.append(f"stage {stage} missing, {out_bit} reaches port {trace.name} after {2 - stage} flops")
            else:
                faults.append(f"stage {stage}: {trace.fault}")
            return flops, 0, faults
        flops.insert(0, trace.name)
        inversions += trace.inversions + (trace.pin == "QN")
        net = netlist.pin_net(trace.name, "D")
    trace = feed.trace(net, is_valid)
    if trace.kind == "flop":
        faults.append(f"a third flop {trace.name} ahead of stage 1 {flops[0]}")
        return flops, 0, faults
    if trace.kind != "port" or trace.name != in_bit:
        faults.append(f"stage 1 input {trace.fault or 'reaches port ' + str(trace.name)}, not {in_bit}")
        return flops, 0, faults
    inversions += trace.inversions
    if inversions % 2:
        faults.append("inverted between input and output")

    # CLOCKS
    for stage, flop in enumerate(flops, 1):
        clock, clock_inversions, gates = feed.clock_of(flop)
        if clock != feed.clock or clock_inversions % 2:
            faults.append(f"stage {stage} flop {flop} is clocked from {clock}, {clock_inversions} inversions")
        if is_valid and gates:
            faults.append(f"stage {stage} valid flop {flop} is behind clock gate {gates[0]}")
        if not is_valid and len(gates) != 1:
            faults.append(f"stage {stage} data flop {flop} is behind {len(gates)} clock gates, not one")
    return flops, trace.inversions, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="home_agent")
    parser.add_argument("--clock", default="rclk")
    parser.add_argument("--reset", default="rrst_n")
    parser.add_argument("--width", type=int, default=320)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        sys.exit(f"feedthrough: {error}")
    feed = Feedthrough(netlist, args.clock, args.reset)

    # BITS
    bits = [("ring_out_valid", "ring_in_valid", True)]
    bits += [(f"ring_out_data[{i}]", f"ring_in_data[{i}]", False) for i in range(args.width)]
    faults = []
    stages = {}
    owners = {}
    valid_inversions = 0
    for out_bit, in_bit, is_valid in bits:
        flops, input_inversions, bit_faults = check_bit(feed, out_bit, in_bit, is_valid)
        faults += [f"{out_bit}: {fault}" for fault in bit_faults]
        stages[out_bit] = flops
        if is_valid:
            valid_inversions = input_inversions
        for flop in flops:
            if flop in owners:
                faults.append(f"{out_bit}: flop {flop} also carries {owners[flop]}")
            owners[flop] = out_bit

    # DATA GATES
    # Stage 1 data is gated by ring_in_valid and stage 2 by the stage 1 valid
    # flop. That flop holds QN, so its enable needs one inversion more than
    # the path from ring_in_valid to its D.
    valid_flops = stages["ring_out_valid"]
    enables = set()
    for out_bit, _, _ in bits[1:]:
        for stage, flop in enumerate(stages[out_bit], 1):
            gates = feed.clock_of(flop)[2]
            if len(gates) == 1:
                enables.add((stage, gates[0]))
    # The data gates also close while the synchronized reset is active, so
    # their enables may pass a reset gate like the valid path.
    for stage, gate in sorted(enables):
        trace = feed.trace(netlist.pin_net(gate, "ENA"), True)
        expected = "ring_in_valid" if stage == 1 else (valid_flops[0] if valid_flops else None)
        if trace.name != expected:
            faults.append(f"stage {stage} gate {gate} is enabled from {trace.name or trace.fault}, not {expected}")
        elif (trace.inversions + (stage == 2) * ((trace.pin == "QN") + valid_inversions)) % 2:
            faults.append(f"stage {stage} gate {gate} is enabled by the inverse of {expected}")

    count = len(owners)
    print(f"feedthrough: {args.netlist}: {len(bits)} bits, {count} flops, "
          f"{len(enables)} data clock gates, stage 1 valid {valid_flops[0] if valid_flops else '-'}")
    for fault in faults[:40]:
        print(f"feedthrough: {fault}")
    if len(faults) > 40:
        print(f"feedthrough: {len(faults) - 40} more faults")
    if faults or count != 2 * len(bits):
        sys.exit(f"feedthrough: FAIL, {len(faults)} faults")
    print(f"feedthrough: PASS, every bit passes exactly two {args.clock} flops")


if __name__ == "__main__":
    main()
