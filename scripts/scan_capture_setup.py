#!/usr/bin/env python3
"""Scan chains and clock gate of a final netlist, for the scan capture bench"""

import argparse
import re
import sys
from collections import Counter, defaultdict

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)^endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
SLICE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
CHECK_LINE = re.compile(r"^PASS  scan chain (\d+) on \w+: (\d+) flops from scan_in\[\d+\] to scan_out\[\d+\]$")


def fail(message):
    print(f"scan capture setup: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction
        self.widths = {}
        for _, msb, lsb, port in PORT.findall(body):
            self.widths[port] = (int(msb), int(lsb)) if msb else None
        self.instances = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances[net_name(instance)] = (cell, {pin: net for pin, net in PIN.findall(pins)})
        self.assigns = defaultdict(list)
        for target, source in ASSIGN.findall(body):
            self.assigns[net_name(source)].append(net_name(target))


def load_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, body in MODULE.findall(text):
            modules[name] = Module(name, body)
    return modules


class Design:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)
        self.outputs = {}
        for instance, (cell, pins) in self.module.instances.items():
            for pin, text in pins.items():
                for bit, net in self.pin_bits(cell, pin, text):
                    if self.is_output(cell, bit):
                        self.outputs[(instance, bit)] = net
                    elif net:
                        self.loads[net].append((instance, bit))

    # Split a connection into port bits of the instance, MSB first for buses
    def pin_bits(self, cell, pin, text):
        if cell not in self.modules:
            return [(pin, net_name(text))]
        width = self.modules[cell].widths.get(pin)
        if width is None:
            return [(pin, net_name(text))]
        bits = list(range(width[0], width[1] - 1, -1)) if width[0] >= width[1] else list(range(width[0], width[1] + 1))
        nets = []
        text = text.strip()
        parts = re.split(r",\s*", text[1:-1]) if text.startswith("{") else [text]
        for part in parts:
            name = net_name(part)
            found = SLICE.match(name)
            if found:
                high, low = int(found.group(2)), int(found.group(3))
                step = -1 if high >= low else 1
                nets.extend(f"{found.group(1)}[{index}]" for index in range(high, low + step, step))
            elif name in self.module.widths and self.module.widths[name]:
                high, low = self.module.widths[name]
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                nets.append(name)
        if len(nets) != len(bits):
            fail(f"{pin} of a {cell} connects {len(nets)} nets to {len(bits)} bits")
        return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]

    def is_output(self, cell, bit):
        if cell in self.modules:
            return self.modules[cell].ports.get(bit) == "output"
        return bit in CELL_OUTPUTS or bit.startswith("A_DOUT")

    def cell(self, instance):
        return self.module.instances[instance][0]

    def output_net(self, instance, bit):
        return self.outputs.get((instance, bit))

    # Follow a net through repeaters to what it reaches
    def reached(self, net):
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            if self.module.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current))
            nets.extend(self.module.assigns.get(current, []))
            for instance, bit in self.loads.get(current, []):
                cell = self.cell(instance)
                if REPEATER.match(cell):
                    following = self.output_net(instance, "X") or self.output_net(instance, "Y")
                    if following:
                        nets.append(following)
                else:
                    found.append((instance, bit))
        return found


def chain_length(design, start, visited, inner_lengths):
    net = start
    length = 0
    while True:
        loads = [load for load in design.reached(net) if load[0] == "port" or load[1] == "SCD" or load[1].startswith("scan_in[")]
        if len(loads) != 1:
            fail(f"{design.module.name}: the chain from {start} forks or ends open after {length} flops ({len(loads)} loads)")
        instance, bit = loads[0]
        if instance == "port":
            return length, bit
        if instance in visited and not bit.startswith("scan_in["):
            fail(f"{design.module.name}: the chain from {start} loops at {instance}")
        visited.add(instance)
        if bit == "SCD":
            length += 1
            net = design.output_net(instance, "Q")
        else:
            inner = Design(design.modules, design.cell(instance))
            inner_length, end = chain_length(inner, bit, set(), inner_lengths)
            inner_lengths[inner.module.name][int(bit[8:-1])] = inner_length
            length += inner_length
            net = design.output_net(instance, end)
        if not net:
            fail(f"{design.module.name}: the chain from {start} is open after {instance}")


def gate_loads(design, gate):
    flops = []
    gates = 0
    nets = [design.output_net(gate, "GCLK")]
    while nets:
        current = nets.pop()
        nets.extend(design.module.assigns.get(current, []))
        for instance, bit in design.loads.get(current, []):
            cell = design.cell(instance)
            if REPEATER.match(cell):
                nets.append(design.output_net(instance, "X") or design.output_net(instance, "Y"))
            elif CLOCK_GATE.match(cell) and bit == "CLK":
                gates += 1
                nets.append(design.output_net(instance, "GCLK"))
            elif FLOP.match(cell) and bit == "CLK":
                flops.append(instance)
    return flops, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--gate", required=True, help="clock gate instance in the module under test")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--check", nargs="*", default=[], help="floorplan check reports whose chain lengths must agree")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the netlists
    modules = load_netlists(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    design = Design(modules, args.top)
    print(f"scan capture setup: {args.top} with {len(design.module.instances)} instances from {' '.join(args.netlists)}")

    # Trace every chain from its scan input
    chains = sorted(int(port[8:-1]) for port in design.module.ports if port.startswith("scan_in["))
    if chains != list(range(len(chains))) or not chains:
        fail(f"scan inputs {chains} are not numbered from 0")
    lengths = []
    visited = set()
    inner_lengths = defaultdict(dict)
    for chain in chains:
        length, end = chain_length(design, f"scan_in[{chain}]", visited, inner_lengths)
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        print(f"scan capture setup: chain {chain}: {length} flops from scan_in[{chain}] to {end}")
        lengths.append(length)

    # Compare with the floorplan checks, each of which reports the chains of one level
    for report in args.check:
        reported = {}
        for line in open(report):
            found = CHECK_LINE.match(line.strip())
            if found:
                reported[int(found.group(1))] = int(found.group(2))
        if not reported:
            fail(f"no chain lengths in {report}")
        for chain, expected in sorted(reported.items()):
            traced = [lengths[chain]] if chain < len(lengths) else []
            traced += [inner[chain] for inner in inner_lengths.values() if chain in inner]
            if expected not in traced:
                fail(f"the floorplan check reports {expected} flops on chain {chain}, the netlist has {traced or 'no such chain'}")
        print(f"scan capture setup: chains {sorted(reported)} agree with {report}")

    # Check the gate and the flops that its clock reaches
    if args.gate not in design.module.instances:
        fail(f"no instance {args.gate} in {args.top}")
    cell = design.cell(args.gate)
    if not CLOCK_GATE.match(cell):
        fail(f"{args.gate} is a {cell}, not a clock gate")
    flops, gates = gate_loads(design, args.gate)
    if not flops:
        fail(f"the GCLK of {args.gate} reaches no flop")
    groups = Counter(re.split(r"[/.]", flop)[0] for flop in flops)
    listed = ", ".join(f"{count} in {group}" for group, count in groups.most_common(4))
    print(f"scan capture setup: {args.gate} is a {cell} whose GCLK clocks {len(flops)} flops ({listed}), "
          f"through {gates} further gates")

    # Copy the module with the gate's enable pin tied low
    text = None
    for netlist in args.netlists:
        found = re.search(rf"^module\s+{re.escape(args.top)}\s*\(.*?^endmodule\n?", open(netlist).read(), re.S | re.M)
        if found:
            text = found.group(0)
            break
    name = re.escape("\\" + args.gate) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", args.gate) else re.escape(args.gate)
    pin = re.compile(rf"(^\s*sg13g2_slgcp_\w+\s+{name}\s*\([^;]*?\.GATE\()((?:\\\S+\s|[^()\\])*?)(\))", re.S | re.M)
    stuck, count = pin.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text)
    if count != 1:
        fail(f"{count} GATE pins of {args.gate} found in the text of {args.top}")
    driver = net_name(pin.search(text).group(2))
    if driver.startswith("1'b"):
        fail(f"the GATE pin of {args.gate} is tied to {driver}, so no fault can show")
    stuck = re.sub(rf"^module\s+{re.escape(args.top)}\b", f"module {args.top}_stuck", stuck, count=1, flags=re.M)

    # Write the bench's setup and the faulty copy
    table = ", ".join(str(length) for length in lengths)
    with open(args.output, "w") as output:
        output.write(f"// Scan capture setup of {args.top}\n\n")
        if args.top == "xeng":
            output.write("`define SCAN_CAPTURE_XENG\n\n")
        output.write("package scan_capture_setup;\n")
        output.write(f"    localparam int    CHAINS   = {len(lengths)};\n")
        output.write(f"    localparam int    LONGEST  = {max(lengths)};\n")
        output.write(f"    localparam int    PATTERNS = {args.patterns};\n")
        output.write(f"    localparam int    SEED     = {args.seed};\n")
        output.write(f"    localparam string GATE     = \"{args.gate}\";\n")
        output.write(f"    localparam int    GATED    = {len(flops)};\n")
        output.write(f"    localparam int    CHAIN_LENGTH [CHAINS] = '{{{table}}};\n")
        output.write("endpackage\n\n")
        output.write(f"// {args.top} with the GATE pin of {args.gate} stuck at 0\n\n")
        output.write(stuck)
    print(f"scan capture setup: {args.output} with chains {lengths}, and {args.top}_stuck with the GATE pin of "
          f"{args.gate} tied to 1'b0 in place of {driver}")


if __name__ == "__main__":
    main()
