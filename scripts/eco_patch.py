#!/usr/bin/env python3
"""Functional ECO patch from a base netlist and a resynthesized one"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
EXACT_LEAVES = 18

# A base net deeper than its patched twin by more than this comes late, behind repair
# buffers, so the cone is copied instead
DEPTH_SLACK = 2


# Liberty reading

def liberty_cells(paths):
    """Pins, directions, functions and sequential groups of each cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = re.finditer(r'([A-Za-z_][\w]*)\s*\(([^(){};]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);', text)
        stack = []
        for token in tokens:
            group, name, close, key, value = token.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name.strip()] = {"pins": {}, "seq": None}
                elif group in ("ff", "latch", "statetable") and stack_cell(stack):
                    cell = cells[stack_cell(stack)]
                    if cell["seq"] is None:
                        cell["seq"] = {"kind": group}
                elif group in ("pin", "bus") and stack_cell(stack) and len(stack) == 3:
                    cells[stack_cell(stack)]["pins"].setdefault(name.strip(), {"bus": group == "bus"})
            elif close:
                if stack:
                    stack.pop()
            elif key and stack_cell(stack):
                cell = cells[stack_cell(stack)]
                value = value.strip().strip('"')
                top = stack[-1]
                if top[0] in ("pin", "bus") and len(stack) == 3:
                    pin = cell["pins"][top[1]]
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock":
                        pin["clock"] = value == "true"
                elif top[0] == "ff" and len(stack) == 3:
                    cell["seq"][key] = value
    return cells


def lef_macros(paths):
    """Pin directions of macros, which are boxes to the patch."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"pins": {}, "seq": None}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro]["pins"][pin] = {"bus": False}
            elif words[0] == "DIRECTION" and macro and pin:
                cells[macro]["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1] == "CLOCK":
                cells[macro]["pins"][pin]["clock"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


def stack_cell(stack):
    return stack[1][1] if len(stack) > 1 and stack[1][0] == "cell" else None


def compile_function(text):
    """Liberty Boolean function to a Python lambda over a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"p[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    expression = parse_or()
    return eval(f"lambda p, M: {expression}", {})


# Netlist reading

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = split_statements(body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                range_match = re.match(r"\w+\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in range_match.group(4).split(",")]
                bits = []
                for name in names:
                    name = unescape(name)
                    if range_match.group(1):
                        high, low = int(range_match.group(2)), int(range_match.group(3))
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits.append(name)
                (self.inputs if head == "input" else self.outputs).extend(bits)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[unescape(left.strip())] = unescape(right.strip())
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"eco_patch: cannot read '{statement[:80]}'")
                master, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", ports, re.S):
                    net = net.strip()
                    if not net:
                        continue
                    if net.startswith("{"):
                        parts = [unescape(part.strip()) for part in split_concat(net[1:-1])]
                        width = len(parts)
                        for position, part in enumerate(parts):
                            pins[f"{pin}[{width - 1 - position}]"] = part
                    else:
                        pins[pin] = unescape(net)
                self.insts[name] = (master, pins)


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    return statements


def split_concat(text):
    parts = []
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character in " \t\n":
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == ",":
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


# Evaluation

class Design:
    """A netlist with the drivers and loads of each net, evaluated over random leaves."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_of_net = {}
        self.functions = {}
        self.supports = {}
        self.depths = {}
        for net in netlist.inputs:
            self.leaf_of_net[net] = ("port", net)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: {label}: no library cell {master} for {name}")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if self.is_leaf_cell(master):
                        self.leaf_of_net[net] = ("pin", f"{name}/{pin}")
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin].get("direction")
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins:
            return pins[base].get("direction")
        raise SystemExit(f"eco_patch: {self.label}: cell {master} has no pin {pin}")

    def is_leaf_cell(self, master):
        cell = self.cells[master]
        if cell["seq"] is not None:
            return True
        outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
        return any("function" not in pin for pin in outputs)

    def evaluate(self, leaf_values, mask=MASK):
        values = {}
        functions = self.functions
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net in self.netlist.aliases:
                result = value(self.netlist.aliases[net])
            elif net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = mask
            elif net in self.leaf_of_net:
                result = leaf_values(self.leaf_of_net[net])
            elif net in self.driver:
                name, pin = self.driver[net]
                master, pins = self.netlist.insts[name]
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(self.cells[master]["pins"][pin]["function"])
                inputs = {}
                for input_pin in self.cells[master]["pins"]:
                    if self.cells[master]["pins"][input_pin].get("direction") == "input":
                        inputs[input_pin] = value(pins[input_pin]) if input_pin in pins else 0
                result = functions[key](inputs, mask)
            else:
                result = 0
            values[net] = result
            return result

        return value

    def depth(self, net):
        """Cells between a net and the registers and ports, buffers included."""
        if net in self.depths:
            return self.depths[net]
        self.depths[net] = 0
        if net in self.netlist.aliases:
            result = self.depth(self.netlist.aliases[net])
        elif net in self.leaf_of_net or net not in self.driver:
            result = 0
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            result = 1 + max([self.depth(input_net) for input_pin, input_net in pins.items()
                              if self.direction(master, input_pin) == "input"] or [0])
        self.depths[net] = result
        return result

    def support(self, net, limit):
        """Leaves of a net's cone, or None beyond the limit."""
        if net in self.supports:
            return self.supports[net]
        self.supports[net] = None
        if net in self.netlist.aliases:
            result = self.support(self.netlist.aliases[net], limit)
        elif net in self.leaf_of_net:
            result = frozenset([self.leaf_of_net[net]])
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            result = frozenset()
            for input_pin, input_net in pins.items():
                if self.direction(master, input_pin) != "input":
                    continue
                part = self.support(input_net, limit)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
        else:
            result = frozenset()
        self.supports[net] = result
        return result


def random_leaves(seed):
    """Leaf values by name, the same in both designs, with a random bias for each 64-bit lane."""
    cache = {}

    def leaf(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key[1]}")
            word = 0
            for lane in range(WIDTH // 64):
                draws = [generator.getrandbits(64) for _ in range(4)]
                kind = generator.randrange(6)
                if kind < 2:
                    bits = draws[0]
                elif kind == 2:
                    bits = draws[0] & draws[1] & draws[2] & draws[3]
                elif kind == 3:
                    bits = draws[0] | draws[1] | draws[2] | draws[3]
                elif kind == 4:
                    bits = draws[0] & draws[1]
                else:
                    bits = draws[0] | draws[1]
                word |= bits << (64 * lane)
            cache[key] = word
        return cache[key]

    return leaf


# Targets: data pins of registers and macros, and output ports

def targets(design):
    points = {}
    cells = design.cells
    for name, (master, pins) in design.netlist.insts.items():
        cell = cells[master]
        if cell["seq"] is None and not is_macro(cell):
            continue
        for pin, net in pins.items():
            if design.direction(master, pin) != "input":
                continue
            if pin in ("SCD", "SCE"):
                continue
            points[("pin", name, pin)] = net
    for port in design.netlist.outputs:
        points[("port", port)] = port
    return points


def is_macro(cell):
    return cell["seq"] is None and all("function" not in pin for pin in cell["pins"].values()
                                       if pin.get("direction") == "output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="standard cell Liberty")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--patched", required=True, help="resynthesized patched netlist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--differs", help="points that the equivalence checker found to differ, one a line")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports that scan insertion drives")
    parser.add_argument("--seed", default="eco")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    cells.update(lef_macros(arguments.lef))
    print(f"eco_patch: {len(cells)} library cells")
    base = Design(Netlist(arguments.base), cells, "base")
    patched = Design(Netlist(arguments.patched), cells, "patched")
    print(f"eco_patch: base {len(base.netlist.insts)} cells, patched {len(patched.netlist.insts)} cells")

    leaves = random_leaves(arguments.seed)
    base.value = base.evaluate(leaves)
    patched.value = patched.evaluate(leaves)

    def same_function(patched_net, base_net):
        """Exhaustive comparison over the joint support, which must be small."""
        left = patched.support(patched_net, EXACT_LEAVES)
        right = base.support(base_net, EXACT_LEAVES)
        if left is None or right is None or len(left | right) > EXACT_LEAVES:
            return False
        names = sorted(left | right)
        size = 1 << len(names)
        mask = (1 << size) - 1
        patterns = {}
        for index, name in enumerate(names):
            block = (1 << (1 << index)) - 1
            word = 0
            period = 1 << (index + 1)
            for start in range(1 << index, size, period):
                word |= block << start
            patterns[name] = word
        lookup = lambda key: patterns.get(key, 0)
        return patched.evaluate(lookup, mask)(patched_net) == base.evaluate(lookup, mask)(base_net)

    # Compare the targets by their random signatures
    base_points = targets(base)
    patched_points = targets(patched)
    changed = []
    new_registers = sorted({key[1] for key in patched_points
                            if key[0] == "pin" and key[1] not in base.netlist.insts})
    listed = set()
    if arguments.differs:
        for line in open(arguments.differs):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, kind = line.rpartition(":")
            if not name:
                listed.add(("port", kind))
            elif kind == "data":
                listed.add(("pin", name, "D"))
            elif kind in ("reset", "clear"):
                listed.add(("pin", name, "RESET_B"))
            else:
                raise SystemExit(f"eco_patch: cannot place the point '{line}'")
        unknown = [key for key in listed if key not in patched_points]
        if unknown:
            raise SystemExit(f"eco_patch: listed points that the patched netlist lacks: {unknown[:5]}")
    new_leaves = {("pin", f"{register}/{pin}") for register in new_registers
                  for pin in patched.netlist.insts[register][1]}
    reaches_new = {}

    def reaches(net):
        """The patched net depends on a new register."""
        if net in reaches_new:
            return reaches_new[net]
        reaches_new[net] = False
        if net in patched.netlist.aliases:
            result = reaches(patched.netlist.aliases[net])
        elif net in patched.leaf_of_net:
            result = patched.leaf_of_net[net] in new_leaves
        elif net in patched.driver:
            name, pin = patched.driver[net]
            master, pins = patched.netlist.insts[name]
            result = any(reaches(input_net) for input_pin, input_net in pins.items()
                         if patched.direction(master, input_pin) == "input")
        else:
            result = False
        reaches_new[net] = result
        return result

    reasons = {}
    for key, net in sorted(patched_points.items()):
        if key[0] == "pin" and key[1] in new_registers:
            continue
        if key[0] == "port" and any(fnmatch.fnmatch(key[1], pattern) for pattern in arguments.skip_port):
            continue
        if key not in base_points:
            raise SystemExit(f"eco_patch: target {key} is not in the base")
        if key[0] == "pin" and patched.cells[patched.netlist.insts[key[1]][0]]["pins"][key[2]].get("clock"):
            continue
        why = []
        if key in listed:
            why.append("checker")
        if reaches(net):
            why.append("new register")
        if patched.value(net) != base.value(base_points[key]):
            why.append("simulation")
        if why:
            changed.append(key)
            reasons[key] = why
    removed_registers = [name for name in base.netlist.insts
                         if base.cells[base.netlist.insts[name][0]]["seq"] is not None
                         and base.cells[base.netlist.insts[name][0]]["seq"].get("kind") == "ff"
                         and name not in patched.netlist.insts]
    if removed_registers:
        raise SystemExit(f"eco_patch: registers gone from the patched netlist: {removed_registers[:5]}")
    print(f"eco_patch: {len(changed)} changed targets, {len(new_registers)} new registers")

    # Index the base nets by signature
    by_signature = defaultdict(list)
    base_ports = set(base.netlist.inputs)
    base_outputs = set(base.netlist.outputs)
    for net in sorted(set(base.driver) | set(base.leaf_of_net)):
        if net in base_ports:
            continue
        signature = base.value(net)
        ones = bin(signature).count("1")
        if WIDTH * 0.02 < ones < WIDTH * 0.98:
            by_signature[signature].append(net)
    # Loads that the reconnection and the sweep take off the base nets, as the ECO stage does:
    # each target is cut in front of the buffers that serve it alone, and gates left with no
    # load die in turn
    loads = {net: set(pins) for net, pins in base.loads.items()}
    cut = []
    for key in changed:
        if key[0] == "pin":
            net = base.netlist.insts[key[1]][1][key[2]]
            pin = (key[1], key[2])
        else:
            driver = base.driver.get(key[1])
            if not driver or not re.match(r"sg13g2_buf_", base.netlist.insts[driver[0]][0]):
                raise SystemExit(f"eco_patch: output {key[1]} has no buffer to take the new logic")
            pin = (driver[0], "A")
            net = base.netlist.insts[driver[0]][1]["A"]
        while net in base.driver and len(loads.get(net, ())) == 1:
            name = base.driver[net][0]
            if not re.match(r"sg13g2_(buf_|dlygate)", base.netlist.insts[name][0]):
                break
            pin = (name, "A")
            net = base.netlist.insts[name][1]["A"]
        loads[net].discard(pin)
        cut.append(net)
    cut_loads = {net: set(pins) for net, pins in loads.items()}
    outputs = set(base.netlist.outputs)
    final_dead = None

    # Two passes: the first finds the gates that die once the patch is in; the second gives
    # their loads back to the nets that they hang on and reuses none of them, so that no
    # reused net takes more loads than it has room for
    for attempt in (1, 2):
        loads = {net: set(pins) for net, pins in cut_loads.items()}
        outputs = set(base.netlist.outputs)
        dead = set()
        queue = list(cut) if final_dead is None else []
        if final_dead is not None:
            dead = set(final_dead)
            for name in dead:
                master, pins = base.netlist.insts[name]
                for pin, other in pins.items():
                    if base.direction(master, pin) == "input":
                        loads[other].discard((name, pin))
        while queue:
            net = queue.pop()
            if loads.get(net) or net in outputs or net not in base.driver or net in base.leaf_of_net:
                continue
            name = base.driver[net][0]
            master, pins = base.netlist.insts[name]
            if name in dead or base.cells[master]["seq"] is not None or is_macro(base.cells[master]):
                continue
            if any(loads.get(other) or other in outputs for pin, other in pins.items()
                   if base.direction(master, pin) == "output"):
                continue
            dead.add(name)
            for pin, other in pins.items():
                if base.direction(master, pin) == "input":
                    loads[other].discard((name, pin))
                    queue.append(other)
        base_loads = {net: len(pins) for net, pins in loads.items()}

        def revive(net):
            """A dying gate that the patch reuses stays, with the loads that it puts on its inputs."""
            if net not in base.driver or base.driver[net][0] not in dead:
                return
            if final_dead is not None:
                raise SystemExit(f"eco_patch: the second pass revived {base.driver[net][0]}")
            name = base.driver[net][0]
            dead.discard(name)
            master, pins = base.netlist.insts[name]
            for pin, other in pins.items():
                if base.direction(master, pin) == "input":
                    base_loads[other] = base_loads.get(other, 0) + 1
                    revive(other)
        print(f"eco_patch: {len(dead)} base gates would die with the old cones")
        added_loads = defaultdict(int)

        # Build the patch from the targets back
        new_cells = []
        new_nets = []
        connections = []
        reused = {}
        resolved = {}
        proven = {}
        counter = [0]
        refused = [0]

        def fresh(prefix):
            counter[0] += 1
            return f"eco_{prefix}_{counter[0]}"

        def attach(net):
            added_loads[net] += 1
            return net

        def room(net):
            return MAX_FANOUT - base_loads.get(net, 0) - added_loads[net]

        def resolve(net):
            """Base net that carries the patched net's signal, with a free load."""
            if net in patched.netlist.aliases:
                return resolve(patched.netlist.aliases[net])
            if net in resolved:
                return attach(resolved[net])
            leaf = patched.leaf_of_net.get(net)
            if leaf and leaf[0] == "pin":
                owner = leaf[1].split("/")[0]
                if owner in new_registers:
                    resolved[net] = register_net(owner, leaf[1].split("/")[1])
                    return attach(resolved[net])

            # Base nets proved to carry the signal, each taken while it has a load to spare
            if net not in proven:
                signature = patched.value(net)
                proven[net] = [candidate for candidate in by_signature.get(signature, [])
                               if same_function(net, candidate)
                               and base.depth(candidate) <= patched.depth(net) + DEPTH_SLACK]
                if by_signature.get(signature) and not proven[net]:
                    refused[0] += 1
            # A register or port keeps one load in hand on its copies, for a buffer when they are full
            keep = 1 if leaf else 0
            candidates = [candidate for candidate in proven[net] if room(candidate) > keep
                          and not (final_dead is not None and candidate in base.driver
                                   and base.driver[candidate][0] in final_dead)]
            if candidates:
                # An output port's net last, since a load on it changes the antenna figures of
                # the block's LEF (scan_out[19] carried a register that the patch needed)
                best = max(candidates, key=lambda candidate: (candidate not in base_outputs, room(candidate)))
                reused.setdefault(net, set()).add(best)
                revive(best)
                return attach(best)
            if leaf:
                # A leaf whose near copies are full gets a buffer of its own off the shallowest
                # copy with a load to spare
                spare = [candidate for candidate in by_signature.get(patched.value(net), [])
                         if room(candidate) > 0 and same_function(net, candidate)
                         and not (final_dead is not None and candidate in base.driver
                                  and base.driver[candidate][0] in final_dead)]
                if leaf[0] == "port" and room(leaf[1]) > 0:
                    spare.append(leaf[1])
                if not spare:
                    raise SystemExit(f"eco_patch: no base net with room carries leaf {leaf}")
                # The port's own net only as a last resort, since a load on it changes the
                # antenna figures of the block's LEF
                source = min(spare, key=lambda candidate: (candidate in base_ports, base.depth(candidate),
                                                           -room(candidate)))
                revive(source)
                instance = fresh("cell")
                output = fresh("net")
                new_cells.append((instance, "sg13g2_buf_2", f"buffer of {leaf[1]}"))
                new_nets.append(output)
                connections.append((instance, "X", output))
                connections.append((instance, "A", attach(source)))
                reused.setdefault(net, set()).add(source)
                resolved[net] = output
                return attach(output)
            if net not in patched.driver:
                raise SystemExit(f"eco_patch: patched net {net} has no driver")
            name, pin = patched.driver[net]
            master, pins = patched.netlist.insts[name]
            instance = fresh("cell")
            output = fresh("net")
            new_cells.append((instance, master, name))
            new_nets.append(output)
            connections.append((instance, pin, output))
            resolved[net] = output
            for input_pin, input_net in pins.items():
                if patched.direction(master, input_pin) == "input":
                    connections.append((instance, input_pin, resolve(input_net)))
            return attach(output)

        register_nets = {}

        def register_net(register, pin):
            key = (register, pin)
            if key not in register_nets:
                register_nets[key] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{register}_{pin}")
                new_nets.append(register_nets[key])
            return register_nets[key]

        # New registers first, so that their outputs have names
        register_masters = {}
        for register in new_registers:
            master, pins = patched.netlist.insts[register]
            register_masters[register] = master
            for pin, net in pins.items():
                if patched.direction(master, pin) == "output":
                    register_net(register, pin)
        reconnects = []
        clock_pins = []
        for register in new_registers:
            master, pins = patched.netlist.insts[register]
            for pin, net in pins.items():
                direction = patched.direction(master, pin)
                if direction == "output":
                    connections.append((register, pin, register_net(register, pin)))
                elif cells[master]["pins"][pin].get("clock"):
                    clock_port = trace_clock(patched, net)
                    clock_pins.append((register, pin, clock_port))
                else:
                    connections.append((register, pin, resolve(net)))
        for key in changed:
            if key[0] == "pin":
                net = patched_points[key]
                reconnects.append((key[1], key[2], resolve(net)))
            else:
                reconnects.append(("port", key[1], resolve(key[1])))

        print(f"eco_patch: pass {attempt}: {len(new_cells)} new gates, {len(dead)} base gates left to die")
        final_dead = set(dead)
        over = [net for net in added_loads if room(net) < 0 and net in base.driver]
        if over and attempt == 2:
            raise SystemExit(f"eco_patch: pass {attempt} puts too many loads on {over[:5]}")
    print(f"eco_patch: {len(dead)} base gates left to die once the patch is in")
    # Report and Tcl
    with open(arguments.report, "w") as report:
        report.write("# ECO patch, written by scripts/eco_patch.py\n")
        report.write(f"changed_targets {len(changed)}\n")
        for key in changed:
            report.write(f"changed {' '.join(key[1:])} by {','.join(reasons[key])}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        for register in new_registers:
            report.write(f"new_register {register} {register_masters[register]}\n")
        report.write(f"new_cells {len(new_cells)}\n")
        for instance, master, origin in new_cells:
            report.write(f"new_cell {instance} {master} from {origin}\n")
        report.write(f"reused_nets {len(set().union(*reused.values()))}\n")
        for net, base_nets in sorted(reused.items()):
            report.write(f"reused {net} -> {' '.join(sorted(base_nets))}\n")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# ECO patch data, written by scripts/eco_patch.py\n")
        tcl.write("set eco_new_registers {\n")
        for register in new_registers:
            tcl.write(f"    {{{{{register}}} {register_masters[register]}}}\n")
        tcl.write("}\nset eco_new_cells {\n")
        for instance, master, origin in new_cells:
            tcl.write(f"    {{{instance} {master}}}\n")
        tcl.write("}\nset eco_new_nets {\n")
        for net in new_nets:
            tcl.write(f"    {{{net}}}\n")
        tcl.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            tcl.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        tcl.write("}\nset eco_reconnects {\n")
        for instance, pin, net in reconnects:
            tcl.write(f"    {{{{{instance}}} {{{pin}}} {{{net}}}}}\n")
        tcl.write("}\nset eco_clock_pins {\n")
        for register, pin, port in clock_pins:
            tcl.write(f"    {{{{{register}}} {pin} {port}}}\n")
        tcl.write("}\n")
    print(f"eco_patch: {len(changed)} targets, {len(new_registers)} registers, {len(new_cells)} new gates, "
          f"{len(set().union(*reused.values()))} base nets reused, {refused[0]} matches refused as unproved, late or full")


def trace_clock(design, net):
    for depth in range(50):
        if net in design.netlist.inputs:
            return net
        if net in design.netlist.aliases:
            net = design.netlist.aliases[net]
            continue
        if net not in design.driver:
            break
        name, pin = design.driver[net]
        master, pins = design.netlist.insts[name]
        if not re.match(r"sg13g2_(buf|inv)", master):
            break
        net = pins["A"]
    raise SystemExit(f"eco_patch: clock net {net} does not trace to a port")


if __name__ == "__main__":
    main()
