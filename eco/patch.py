#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEGMENTS = 8


class EcoError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        cell_depth = pin_depth = group_depth = type_depth = -1
        bus_type = None
        types = {}
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                type_match = re.match(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if type_match and cell is None:
                    bus_type = {"name": type_match.group(1)}
                    types[bus_type["name"]] = bus_type
                    type_depth = depth
                elif bus_type is not None and cell is None:
                    attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if attribute:
                        bus_type[attribute.group(1)] = attribute.group(2).strip()
                if match:
                    cell = {"pins": {}, "ff": None, "icg": False, "latch": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                    if match and pin is None and group is None:
                        pin = {"direction": None, "function": None, "clock": False}
                        if match.group(1) == "bus":
                            pin["bus"] = True
                        cell["pins"][match.group(2)] = pin
                        pin_depth = depth
                    elif re.match(r'ff\s*\(', text) and group is None:
                        names = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', text)
                        group = {"kind": "ff", "vars": [names.group(1), names.group(2)]}
                        cell["ff"] = group
                        group_depth = depth
                    elif re.match(r'(latch|statetable)\s*\(', text) and group is None and pin is None:
                        cell["latch"] = True
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["icg"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                        if attribute:
                            key, value = attribute.groups()
                            if key == "direction":
                                pin["direction"] = value.strip()
                            elif key == "function":
                                pin["function"] = value.strip()
                            elif key == "clock" and value.strip() == "true":
                                pin["clock"] = True
                            elif key == "bus_type":
                                pin["bus_type"] = value.strip()
                            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                         "clock_gate_out_pin") and value.strip() == "true":
                                pin[key] = True
                    elif group is not None and depth == group_depth + 1:
                        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                        if attribute:
                            group[attribute.group(1)] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if bus_type is not None and depth <= type_depth:
                    bus_type = None
                if pin is not None and depth <= pin_depth:
                    pin = None
                if group is not None and depth <= group_depth:
                    group = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        for cell in cells.values():
            for name, pin in list(cell["pins"].items()):
                if pin.get("bus") and pin.get("bus_type") in types:
                    bounds = types[pin["bus_type"]]
                    low, high = sorted((int(bounds["bit_from"]), int(bounds["bit_to"])))
                    for bit in range(low, high + 1):
                        cell["pins"][f"{name}[{bit}]"] = dict(pin, bus=False)
                    del cell["pins"][name]
    return cells


# boolean functions of liberty, as trees

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, parse_unary())
            elif token is not None and (token == "!" or token == "(" or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise EcoError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return "~" + verilog_expression(tree[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + verilog_expression(tree[1], names) + operator + verilog_expression(tree[2], names) + ")"


def tree_variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    for part in tree[1:]:
        if isinstance(part, tuple):
            tree_variables(part, found)
    return found


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.trees = {}

    def cell(self, master):
        if master not in self.cells:
            raise EcoError(f"no Liberty cell {master}")
        return self.cells[master]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cell(master)["pins"][pin]["function"]
            self.trees[key] = parse_function(function) if function else None
        return self.trees[key]

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "box"
        if cell["icg"]:
            return "icg"
        if cell["ff"]:
            return "ff"
        if cell["latch"]:
            return "box"
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        if outputs and all(cell["pins"][name]["function"] for name in outputs):
            return "comb"
        return "box"

    def outputs(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return None
        return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]


# verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def bit_name(tokens, index):
    name = tokens[index]
    if name.startswith("\\"):
        name = name[1:]
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self.ports = {}
        self.cells = {}
        self.aliases = []
        self.path = path
        index = tokens.index("module")
        index = tokens.index(";", index) + 1
        while index < len(tokens):
            word = tokens[index]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", index)
                body = tokens[index + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if word in ("input", "output", "inout"):
                        if width is None:
                            self.ports[name] = word
                        else:
                            low, high = sorted(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = word
                index = end + 1
            elif word == "assign":
                left, index = bit_name(tokens, index + 1)
                if tokens[index] != "=":
                    raise EcoError(f"{path}: unparsed assign to {left}")
                right = tokens[index + 1]
                if re.match(r"\d+'[bB][01]$", right):
                    index += 2
                else:
                    right, index = bit_name(tokens, index + 1)
                if tokens[index] != ";":
                    raise EcoError(f"{path}: unparsed assign to {left}")
                self.aliases.append((left, right))
                index += 1
            else:
                master = word
                instance, index = tokens[index + 1], index + 2
                instance = instance[1:] if instance.startswith("\\") else instance
                if tokens[index] != "(":
                    raise EcoError(f"{path}: unparsed instance {master} {instance}")
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        raise EcoError(f"{path}: {instance}: positional or unparsed connection")
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        index += 1
                        continue
                    if tokens[index] == "{":
                        index += 1
                        bits = []
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                            elif re.match(r"\d+'[bB][01]$", tokens[index]):
                                bits.append(tokens[index])
                                index += 1
                            else:
                                net, index = bit_name(tokens, index)
                                bits.append(net)
                        index += 1
                        for position, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                        if tokens[index] != ")":
                            raise EcoError(f"{path}: {instance}.{pin}: unparsed concatenation")
                        index += 1
                        continue
                    if re.match(r"\d+'[bB][01]$", tokens[index]):
                        net = tokens[index]
                        index += 1
                    else:
                        net, index = bit_name(tokens, index)
                    if tokens[index] != ")":
                        raise EcoError(f"{path}: {instance}.{pin}: unparsed connection")
                    index += 1
                    pins[pin] = net
                index += 1
                if tokens[index] != ";":
                    raise EcoError(f"{path}: {instance}: missing semicolon")
                index += 1
                self.cells[instance] = (master, pins)

    def index(self, library):
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for instance, (master, pins) in self.cells.items():
            outputs = library.outputs(master)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    if net in self.drivers:
                        raise EcoError(f"{self.path}: net {net} has several drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for left, right in self.aliases:
            self.drivers[left] = ("alias", right)
            self.loads.setdefault(right, []).append(("alias", left))


# random signatures

def source_signature(name, salt):
    seed = int.from_bytes(hashlib.blake2b(f"{salt}:{name}".encode(), digest_size=8).digest(), "big")
    generator = random.Random(seed)
    words = [generator.getrandbits(WIDTH) for _ in range(4)]
    size = WIDTH // SEGMENTS
    biased = [
        words[0], words[1], words[0] & words[1], words[0] | words[1],
        words[0] & words[1] & words[2] & words[3], words[0] | words[1] | words[2] | words[3],
        words[2] & words[3], words[2] | words[3],
    ]
    value = 0
    for segment, word in enumerate(biased):
        value |= word & (((1 << size) - 1) << (segment * size))
    return value


class Simulation:
    def __init__(self, netlist, library, salt, held=None, register_names=None):
        self.netlist = netlist
        self.library = library
        self.salt = salt
        self.held = held or {}
        self.register_names = register_names or {}
        self.values = {}
        self.undriven = set()
        self.polarity = {}

    def register_name(self, instance):
        return self.register_names.get(instance, instance)

    def state(self, instance, master):
        group = self.library.cell(master)["ff"]
        stored = source_signature("register:" + self.register_name(instance), self.salt)
        positive = self.positive(master)
        first = stored if positive else stored ^ MASK
        return {group["vars"][0]: first, group["vars"][1]: first ^ MASK}

    def positive(self, master):
        if master not in self.polarity:
            group = self.library.cell(master)["ff"]
            tree = parse_function(group["next_state"])
            values = {name: 0 for name in tree_variables(tree, set())}
            data = [name for name in values if name in ("D", "d")]
            if not data:
                raise EcoError(f"{master}: no data pin in next_state")
            values[data[0]] = MASK
            self.polarity[master] = evaluate(tree, values) == MASK
        return self.polarity[master]

    def net(self, name):
        if name in self.values:
            return self.values[name]
        active = set()
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if expanded:
                self.values[current] = self.compute(current)
                active.discard(current)
                continue
            if current in active:
                raise EcoError(f"{self.netlist.path}: combinational loop through {current}")
            active.add(current)
            stack.append((current, True))
            for net in self.inputs_of(current):
                if net not in self.values:
                    if net in active:
                        raise EcoError(f"{self.netlist.path}: combinational loop through {net}")
                    stack.append((net, False))
        return self.values[name]

    def inputs_of(self, name):
        if re.match(r"\d+'[bB][01]$", name):
            return []
        driver = self.netlist.drivers.get(name)
        if driver is None:
            return []
        instance, pin = driver
        if instance == "port":
            return []
        if instance == "alias":
            return [pin]
        master, pins = self.netlist.cells[instance]
        if self.library.kind(master) != "comb":
            return []
        tree = self.library.tree(master, pin)
        return [pins[variable] for variable in tree_variables(tree, set()) if variable in pins]

    def compute(self, name):
        if re.match(r"\d+'[bB][01]$", name):
            return MASK if name.endswith("1") else 0
        driver = self.netlist.drivers.get(name)
        if driver is None:
            self.undriven.add(name)
            return 0
        instance, pin = driver
        if instance == "port":
            if name in self.held:
                return MASK if self.held[name] else 0
            return source_signature("port:" + name, self.salt)
        if instance == "alias":
            return self.values[pin]
        master, pins = self.netlist.cells[instance]
        kind = self.library.kind(master)
        if kind == "comb":
            tree = self.library.tree(master, pin)
            values = {}
            for variable in tree_variables(tree, set()):
                values[variable] = self.values[pins[variable]] if variable in pins else 0
            return evaluate(tree, values)
        if kind == "ff":
            tree = self.library.tree(master, pin)
            return evaluate(tree, self.state(instance, master))
        return source_signature(f"box:{instance}/{pin}", self.salt)

    def next_state(self, instance):
        master, pins = self.netlist.cells[instance]
        group = self.library.cell(master)["ff"]
        tree = parse_function(group["next_state"])
        values = {}
        for variable in tree_variables(tree, set()):
            values[variable] = self.net(pins[variable]) if variable in pins else 0
        value = evaluate(tree, values)
        return value if self.positive(master) else value ^ MASK

    def clock(self, instance):
        # root of the clock and the enable of the gates on the way, through buffers and inverters
        master, pins = self.netlist.cells[instance]
        clock_pins = [pin for pin, data in self.library.cell(master)["pins"].items()
                      if data.get("clock") or pin == self.library.cell(master)["ff"].get("clocked_on")]
        net = pins.get(clock_pins[0]) if clock_pins else None
        enable = MASK
        gates = []
        for _ in range(200):
            if net is None:
                return None, enable, gates
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, enable, gates
            source, pin = driver
            if source == "port":
                return net, enable, gates
            if source == "alias":
                net = pin
                continue
            master, pins = self.netlist.cells[source]
            kind = self.library.kind(master)
            if kind == "icg":
                cell = self.library.cell(master)
                terms = 0
                clock_in = None
                for name, data in cell["pins"].items():
                    if data.get("clock_gate_enable_pin") or data.get("clock_gate_test_pin"):
                        terms |= self.net(pins[name]) if name in pins else 0
                    if data.get("clock_gate_clock_pin"):
                        clock_in = pins.get(name)
                enable &= terms
                gates.append(source)
                net = clock_in
                continue
            if kind == "comb":
                tree = self.library.tree(master, pin)
                variables = [name for name in tree_variables(tree, set()) if name in pins]
                if len(variables) == 1:
                    net = pins[variables[0]]
                    continue
            return f"{source}/{pin}", enable, gates
        raise EcoError(f"clock of {instance} is too deep")


# placement

def read_def_places(path):
    places = {}
    masters = {}
    scale = 1000.0
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
                continue
            elif line.startswith("PINS"):
                section = "pins"
                continue
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            if section is None:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry, pending = pending, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                    masters[name] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places["port:" + name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places, masters


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# the functional difference

def endpoint_signatures(simulation, netlist, library, registers):
    result = {}
    for instance in registers:
        root, enable, _ = simulation.clock(instance)
        state = source_signature("register:" + simulation.register_name(instance), simulation.salt)
        following = simulation.next_state(instance)
        result[instance] = (root, enable, (enable & following) | ((enable ^ MASK) & state))
    return result


def registers_of(netlist, library, skip=()):
    return sorted(name for name, (master, _) in netlist.cells.items()
                  if library.kind(master) == "ff" and not any(re.match(pattern, name) for pattern in skip))


def box_inputs(netlist, library):
    pins = []
    for name, (master, connections) in netlist.cells.items():
        if library.kind(master) != "box" or library.cells.get(master) is None:
            continue
        for pin, data in library.cell(master)["pins"].items():
            if data["direction"] == "input" and not data["clock"] and pin in connections:
                pins.append((name, pin))
    return sorted(pins)


def is_constant(netlist, library, net):
    if re.match(r"\d+'[bB][01]$", net):
        return True
    driver = netlist.drivers.get(net)
    if driver is None:
        return True
    if driver[0] in ("port", "alias"):
        return False
    master, _ = netlist.cells[driver[0]]
    if library.kind(master) != "comb":
        return False
    return not tree_variables(library.tree(master, driver[1]), set())


def load_inputs(args):
    library = Library(args.liberty)
    base = Netlist(args.base_netlist)
    base.index(library)
    new = Netlist(args.new_netlist)
    new.index(library)
    return library, base, new


def extract(args):
    library, base, new = load_inputs(args)
    spare = re.compile(args.spare_pattern)
    held = {name: 0 for name in args.hold}
    base_simulation = Simulation(base, library, "eco", held)
    new_simulation = Simulation(new, library, "eco", held)
    places, _ = read_def_places(args.base_def)
    report = []

    base_registers = [name for name in registers_of(base, library) if not spare.match(name)]
    new_registers = registers_of(new, library)
    shared = sorted(set(base_registers) & set(new_registers))
    added = sorted(set(new_registers) - set(base_registers))
    dropped = sorted(set(base_registers) - set(new_registers))
    report.append(f"registers: {len(new_registers)} in the new netlist, {len(shared)} also in the base, "
                  f"{len(added)} new, {len(dropped)} of the base not in the new netlist")
    if len(added) > args.max_new_registers:
        raise EcoError(f"{len(added)} registers of the new netlist are not in the base (at most "
                       f"{args.max_new_registers}): register names differ")

    # changed registers: root clock, enable and next state compared
    base_ends = endpoint_signatures(base_simulation, base, library, shared)
    new_ends = endpoint_signatures(new_simulation, new, library, shared + added)
    changed = []
    for name in shared:
        base_root, base_enable, base_value = base_ends[name]
        new_root, new_enable, new_value = new_ends[name]
        if base_root != new_root:
            raise EcoError(f"{name}: clock root {base_root} in the base, {new_root} in the new netlist")
        if base_value != new_value:
            if base_enable != new_enable:
                raise EcoError(f"{name}: its clock enable changed, which needs a spare clock gate")
            changed.append(name)
    report.append(f"changed registers: {len(changed)}")
    for name in changed:
        report.append(f"  {name}")
    for name in added:
        report.append(f"  new: {name} ({new.cells[name][0]})")

    # macro inputs and output ports
    endpoints = []
    for name in changed + added:
        master, pins = new.cells[name]
        data_pin = "D"
        if data_pin not in pins:
            raise EcoError(f"{name}: {master} has no D pin")
        endpoints.append({"instance": name, "pin": data_pin, "net": pins[data_pin], "new_register": name in added})
    for instance, pin in box_inputs(new, library):
        if instance not in base.cells or pin not in base.cells[instance][1]:
            raise EcoError(f"macro pin {instance}/{pin} is not in the base")
        if new_simulation.net(new.cells[instance][1][pin]) != base_simulation.net(base.cells[instance][1][pin]):
            report.append(f"changed macro input: {instance}/{pin}")
            endpoints.append({"instance": instance, "pin": pin, "net": new.cells[instance][1][pin],
                              "new_register": False})
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip_ports):
            continue
        if port not in base.ports:
            raise EcoError(f"output {port} is not in the base")
        if new_simulation.net(port) != base_simulation.net(port):
            raise EcoError(f"output {port} changed; only registers and macro inputs are patched")

    # base nets by signature, clock nets, spare nets and constants left out
    clock_nets = set()
    for instance, (master, pins) in base.cells.items():
        cell = library.cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            data = cell["pins"].get(pin, {})
            if data.get("clock") or data.get("clock_gate_out_pin") or data.get("clock_gate_clock_pin") or \
                    (cell["ff"] and pin == cell["ff"].get("clocked_on")):
                clock_nets.add(net)
    by_signature = {}
    for net, driver in base.drivers.items():
        if net in clock_nets or driver[0] == "alias":
            continue
        if driver[0] != "port" and spare.match(driver[0]):
            continue
        value = base_simulation.net(net)
        if value in (0, MASK):
            continue
        by_signature.setdefault(value, []).append(net)

    def driver_place(net):
        driver = base.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return places.get("port:" + net)
        return places.get(driver[0])

    # walk each changed cone back from its endpoint to base nets
    boundary = {}
    gates = {}
    new_register_outputs = {}
    for name in added:
        master, pins = new.cells[name]
        for pin in library.outputs(master):
            if pin in pins:
                new_register_outputs[pins[pin]] = (name, pin)
    # a new register has no place yet, so its cone aims at the changed registers that it feeds
    fixed_ends = [places.get(endpoint["instance"]) for endpoint in endpoints if not endpoint["new_register"]]
    for endpoint in endpoints:
        anchor = places.get(endpoint["instance"]) or centroid(fixed_ends)
        stack = [endpoint["net"]]
        while stack:
            net = stack.pop()
            if net in boundary or net in gates or net in new_register_outputs:
                continue
            value = new_simulation.net(net)
            if is_constant(new, library, net):
                boundary[net] = {"constant": 1 if value else 0}
                continue
            for inverted, key in ((False, value), (True, value ^ MASK)):
                candidates = by_signature.get(key)
                if candidates:
                    chosen = min(candidates, key=lambda candidate: distance(driver_place(candidate) or (0, 0),
                                                                            anchor or (0, 0)))
                    boundary[net] = {"base": chosen, "inverted": inverted}
                    break
            if net in boundary:
                continue
            driver = new.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise EcoError(f"{net} reaches an input of the new netlist that the base lacks")
            if driver[0] == "alias":
                gates[net] = {"alias": driver[1]}
                stack.append(driver[1])
                continue
            instance, pin = driver
            master, pins = new.cells[instance]
            if library.kind(master) != "comb":
                raise EcoError(f"{net} is driven by {instance} ({master}), which is not in the base")
            tree = library.tree(master, pin)
            names = {}
            for variable in tree_variables(tree, set()):
                names[variable] = pins[variable]
                stack.append(pins[variable])
            gates[net] = {"instance": instance, "master": master, "pin": pin, "inputs": names}

    # the patch as a module for mapping onto the spares
    identifiers = {}

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    inputs = []
    outputs = []
    lines = []
    for net, entry in sorted(boundary.items()):
        if "base" in entry:
            port = f"b{len(inputs)}"
            inputs.append({"port": port, "net": entry["base"]})
            lines.append(f"  assign {identifier(net)} = {'~' if entry['inverted'] else ''}{port};")
        else:
            lines.append(f"  assign {identifier(net)} = 1'b{entry['constant']};")
    for net, (register, pin) in sorted(new_register_outputs.items()):
        port = f"q{len(inputs)}"
        inputs.append({"port": port, "register": register, "pin": pin})
        lines.append(f"  assign {identifier(net)} = {port};")
    for net, entry in sorted(gates.items()):
        if "alias" in entry:
            lines.append(f"  assign {identifier(net)} = {identifier(entry['alias'])};")
            continue
        tree = library.tree(entry["master"], entry["pin"])
        names = {variable: identifier(input_net) for variable, input_net in entry["inputs"].items()}
        lines.append(f"  assign {identifier(net)} = {verilog_expression(tree, names)};")
    for endpoint in endpoints:
        port = f"o{len(outputs)}"
        outputs.append({"port": port, "instance": endpoint["instance"], "pin": endpoint["pin"],
                        "new_register": endpoint["new_register"]})
        lines.append(f"  assign {port} = {identifier(endpoint['net'])};")

    os.makedirs(args.out, exist_ok=True)
    masters = sorted({base.cells[name][0] for name in base.cells
                      if spare.match(name) and library.kind(base.cells[name][0]) == "comb"})
    with open(os.path.join(args.out, "masters.txt"), "w") as handle:
        handle.write("\n".join(masters) + "\n")
    with open(os.path.join(args.out, "patch.v"), "w") as handle:
        ports = [entry["port"] for entry in inputs] + [entry["port"] for entry in outputs]
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for entry in inputs:
            handle.write(f"  input {entry['port']};\n")
        for entry in outputs:
            handle.write(f"  output {entry['port']};\n")
        for net in identifiers.values():
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")

    patch = {
        "inputs": inputs,
        "outputs": outputs,
        "new_registers": {name: {"master": new.cells[name][0], "root": new_ends[name][0],
                                 "gated": new_ends[name][1] != MASK} for name in added},
        "new_gates": len([entry for entry in gates.values() if "instance" in entry]),
        "changed_registers": changed,
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
    report.append(f"patch cone: {patch['new_gates']} gates of the new netlist, {len(inputs)} inputs, "
                  f"{len(outputs)} endpoints")
    for entry in inputs:
        if "net" in entry:
            report.append(f"  input {entry['port']}: base net {entry['net']}")
    with open(os.path.join(args.out, "extract.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if not endpoints:
        raise EcoError("the new netlist does the same as the base: nothing to patch")


# spares for the mapped patch

def spare_instances(base, library, places, pattern):
    free = {}
    for name, (master, pins) in base.cells.items():
        if not pattern.match(name):
            continue
        outputs = library.outputs(master) or []
        used = any(pin in pins and base.loads.get(pins[pin]) for pin in outputs)
        if used or name not in places:
            continue
        free.setdefault(master, []).append(name)
    return free


def assign(args):
    library, base, new = load_inputs(args)
    spare = re.compile(args.spare_pattern)
    places, _ = read_def_places(args.base_def)
    with open(os.path.join(args.patch_dir, "patch.json")) as handle:
        patch = json.load(handle)
    mapped = Netlist(args.mapped)
    mapped.index(library)
    free = spare_instances(base, library, places, spare)
    report = []

    # mapped cells and new registers, each on a free spare of its master
    cells = {}
    for name, (master, pins) in mapped.cells.items():
        if master not in free:
            raise EcoError(f"mapping used {master}, which has no free spare")
        cells[name] = {"master": master, "pins": pins}
    registers = {}
    for register, data in patch["new_registers"].items():
        registers[register] = {"master": args.spare_flop, "pins": {}}
        if args.spare_flop not in free:
            raise EcoError(f"no free spare {args.spare_flop} for {register}")

    def resolve(net):
        seen = set()
        while net in mapped.drivers and mapped.drivers[net][0] == "alias" and net not in seen:
            seen.add(net)
            net = mapped.drivers[net][1]
        return net

    # nets of the patch: every mapped net becomes an ECO net unless it is a base net or a constant
    net_of = {}
    for entry in patch["inputs"]:
        if "net" in entry:
            net_of[entry["port"]] = ("base", entry["net"])
        else:
            net_of[entry["port"]] = ("register", entry["register"], entry["pin"])
    counter = [0]

    def eco_net(net):
        net = resolve(net)
        if net in net_of:
            return net_of[net]
        if re.match(r"\d+'[bB][01]$", net):
            raise EcoError(f"mapped patch has a constant {net}; tie spares are needed")
        counter[0] += 1
        net_of[net] = ("eco", f"{args.net_prefix}{counter[0]}")
        return net_of[net]

    # every object of the patch with the nets it joins, and the base places on each net
    members = {}
    fixed = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            members.setdefault(eco_net(net), []).append(name)
    endpoint_nets = {}
    for entry in patch["outputs"]:
        target = eco_net(entry["port"])
        if entry["new_register"]:
            registers[entry["instance"]]["pins"]["D"] = target
        else:
            endpoint_nets[(entry["instance"], entry["pin"])] = target
            fixed.setdefault(target, []).append(places.get(entry["instance"]))
    for register, data in registers.items():
        members.setdefault(data["pins"]["D"], []).append(register)
        for entry in patch["inputs"]:
            if entry.get("register") == register:
                members.setdefault(("register", register, entry["pin"]), []).append(register)
    for target in members:
        if target[0] == "base":
            fixed.setdefault(target, []).append(base_net_place(base, places, target[1]))
    nets_of = {}
    for target, names in members.items():
        for name in names:
            nets_of.setdefault(name, set()).add(target)

    def aim(name, where):
        points = []
        for target in nets_of[name]:
            points.extend(fixed.get(target, []))
            points.extend(where[other] for other in members[target] if other != name and where.get(other))
        return centroid(points)

    # estimated places from the base pins, then the nearest free spare, most anchored first
    objects = sorted(nets_of)
    estimate = {name: None for name in objects}
    for _ in range(50):
        estimate = {name: aim(name, estimate) or estimate[name] for name in objects}
    chosen = {}
    where = dict(estimate)
    order = sorted(objects, key=lambda name: (-sum(len(fixed.get(target, [])) for target in nets_of[name]), name))
    for name in order:
        master = cells[name]["master"] if name in cells else registers[name]["master"]
        target = aim(name, where)
        if target is None:
            raise EcoError(f"{name} has no place to aim at")
        options = free[master]
        if not options:
            raise EcoError(f"no free spare {master} is left for {name}")
        best = min(options, key=lambda spare_name: (distance(places[spare_name], target), spare_name))
        options.remove(best)
        chosen[name] = best
        where[name] = places[best]
        report.append(f"{name}: {master} -> {best} at ({places[best][0]:.2f}, {places[best][1]:.2f}), "
                      f"{distance(places[best], target):.1f} um from its aim")

    # clock of each new register: the nearest leaf net of its root with the same gating
    simulation = Simulation(base, library, "eco", {name: 0 for name in args.hold})
    leaves = {}
    for instance, (master, pins) in base.cells.items():
        if library.kind(master) != "ff" or spare.match(instance):
            continue
        root, enable, gates = simulation.clock(instance)
        clock_pin = library.cell(master)["ff"]["clocked_on"]
        leaf = pins.get(clock_pin)
        if leaf is None or gates:
            continue
        leaves.setdefault(root, {}).setdefault(leaf, []).append(places.get(instance))
    connections = []
    for register, data in registers.items():
        info = patch["new_registers"][register]
        if info["gated"]:
            raise EcoError(f"{register} is behind a clock gate; a spare clock gate is needed")
        spare_name = chosen[register]
        candidates = leaves.get(info["root"])
        if not candidates:
            raise EcoError(f"no ungated leaf net of {info['root']} in the base")
        leaf = min(sorted(candidates), key=lambda net: distance(centroid(candidates[net]), places[spare_name]))
        report.append(f"{register}: clock from leaf net {leaf}, "
                      f"{distance(centroid(candidates[leaf]), places[spare_name]):.1f} um from its sinks' centre")
        connections.append((spare_name, "CLK", ("base", leaf)))
        connections.append((spare_name, "D", data["pins"]["D"]))
        qn = [entry for entry in patch["inputs"] if entry.get("register") == register]
        for entry in qn:
            connections.append((spare_name, entry["pin"], ("register", register, entry["pin"])))

    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            connections.append((chosen[name], pin, eco_net(net)))
    for (instance, pin), target in endpoint_nets.items():
        if instance in registers:
            continue
        connections.append((instance, pin, target))

    # register outputs become ECO nets named after the spare flop
    final = []
    for instance, pin, target in connections:
        if target[0] == "register":
            target = ("eco", f"{args.net_prefix}{chosen[target[1]]}_{target[2]}")
        final.append((instance, pin, target))

    new_nets = sorted({target[1] for _, _, target in final if target[0] == "eco"})
    with open(os.path.join(args.patch_dir, "edits.tcl"), "w") as handle:
        handle.write("set eco_new_nets {\n")
        for net in new_nets:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for instance, pin, target in final:
            handle.write(f"  {{{{{instance}}} {pin} {{{target[1]}}}}}\n")
        handle.write("}\n")
    with open(os.path.join(args.patch_dir, "spares.json"), "w") as handle:
        json.dump({"cells": chosen, "registers": {register: chosen[register] for register in registers},
                   "connections": [[instance, pin, target[1]] for instance, pin, target in final]}, handle, indent=1)

    clusters = sorted({re.sub(r"^(spare_c\d+)_.*", r"\1", spare_name) for spare_name in chosen.values()})
    report.append(f"spares used: {len(chosen)} ({', '.join(sorted(cells[name]['master'] if name in cells else registers[name]['master'] for name in chosen))})")
    report.append(f"clusters: {' '.join(clusters)}")
    report.append(f"ECO nets: {len(new_nets)}, connections: {len(final)}")
    with open(os.path.join(args.patch_dir, "assign.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def base_net_place(base, places, net):
    driver = base.drivers.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return places.get("port:" + net)
    return places.get(driver[0])


# the patched base against the new netlist

def verify(args):
    library, base, new = load_inputs(args)
    with open(os.path.join(args.patch_dir, "spares.json")) as handle:
        spares = json.load(handle)
    with open(args.edits) as handle:
        edits = handle.read()
    connections = re.findall(r"^\s*\{\{(.+?)\} (\S+) \{(.+?)\}\}\s*$", edits, flags=re.M)
    if not connections:
        raise EcoError(f"{args.edits}: no connections")
    for instance, pin, net in connections:
        if instance not in base.cells:
            raise EcoError(f"{args.edits}: no instance {instance} in the base")
        master, pins = base.cells[instance]
        pins[pin] = net
    base.index(library)
    names = {spare_name: register for register, spare_name in spares["registers"].items()}
    held = {name: 0 for name in args.hold}
    salt = "verify"
    patched = Simulation(base, library, salt, held, register_names=names)
    reference = Simulation(new, library, salt, held)
    registers = registers_of(new, library)
    by_register = {names.get(instance, instance): instance for instance in registers_of(base, library)}
    failures = []
    for register in registers:
        if register not in by_register:
            failures.append(f"{register}: no register of the patched base")
            continue
        base_root, base_enable, base_value = endpoint_signatures(patched, base, library, [by_register[register]])[
            by_register[register]]
        root, enable, value = endpoint_signatures(reference, new, library, [register])[register]
        if base_root != root or base_value != value:
            failures.append(f"{register}: next state differs")
    for instance, pin in box_inputs(new, library):
        if reference.net(new.cells[instance][1][pin]) != patched.net(base.cells[instance][1][pin]):
            failures.append(f"{instance}/{pin}: macro input differs")
    for port, direction in new.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip_ports) \
                and reference.net(port) != patched.net(port):
            failures.append(f"{port}: output differs")
    print(f"verify: {len(registers)} registers, {len(box_inputs(new, library))} macro inputs and the outputs "
          f"compared on {WIDTH} random vectors")
    if failures:
        for line in failures[:20]:
            print(f"FAIL {line}")
        raise EcoError(f"the patched base differs from the new netlist at {len(failures)} points")
    print("verify: the patched base equals the new netlist at every register, macro input and output")


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist onto its spare cells")
    parser.add_argument("command", choices=["extract", "assign", "verify"])
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="folder of the patch (extract)")
    parser.add_argument("--patch-dir", help="folder of the patch (assign, verify)")
    parser.add_argument("--mapped", help="the patch mapped onto spare masters (assign)")
    parser.add_argument("--edits", help="the connection list (verify)")
    parser.add_argument("--spare-pattern", default=r"^spare_c\d+_")
    parser.add_argument("--spare-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="outputs not compared (scan)")
    parser.add_argument("--max-new-registers", type=int, default=16)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        {"extract": extract, "assign": assign, "verify": verify}[args.command](args)
    except EcoError as error:
        print(f"eco: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
