#!/usr/bin/env python3
"""Writes the edits of a functional change as stage commands, from a level's final netlist and
the netlist synthesized from its changed RTL."""
import argparse
import gzip
import itertools
import pathlib
import random
import re
import sys

WIDTH = 64000
SEED = 1
SPARE_PREFIX = "spare_"


# Liberty: pin directions, output functions, flip-flop next states and clock gates' pins
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.state_names = ()
        self.area = 0.0
        self.clock_pins = set()
        self.clock_gate = False
        self.gate_pins = {}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# A group's arguments may be quoted and several, as in a clock gate's statetable.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
GATE_PIN_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
                  "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(paths, cells):
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as stream:
            for line in stream:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "ff" and cell is not None:
                        cell.state_names = tuple(part.strip() for part in name.split(","))
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if stack:
                            kind, name = stack.pop()
                            if kind == "cell":
                                cell = None
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute or cell is None or not stack:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "cell" and key == "area":
                    cell.area = float(value)
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif kind == "pin" and key == "clock" and value == "true":
                    cell.clock_pins.add(name)
                elif kind == "pin" and key in GATE_PIN_ROLES and value == "true":
                    cell.gate_pins[GATE_PIN_ROLES[key]] = name
                elif kind in ("pin", "bus") and key == "direction":
                    cell.directions[name] = value
                elif kind == "pin" and key == "function":
                    cell.functions[name] = value
                elif kind == "ff" and key == "next_state":
                    cell.next_state = value
    return cells


def bus_pins(cell, pin, width):
    """Bit names of a pin that a netlist connects as a bus"""
    if width == 1 and pin in cell.directions:
        return [pin]
    return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]


# Boolean functions as Python expressions over bit vectors
TOKEN = re.compile(r"\s*(!|\(|\)|\*|&|\+|\||\^|'|[A-Za-z_][\w\[\]]*|[01])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    return eval(f"lambda v, M: ({expression}) & M")


# Structural Verilog
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\{|\}|,)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.aliases = []
        self.read(path)

    def expand(self, expression):
        """Bits of a connection, most significant first"""
        bits = []
        position = 0
        while position < len(expression):
            match = NET_TOKEN.match(expression, position)
            if not match:
                if expression[position:].strip() == "":
                    break
                raise ValueError(f"cannot read connection {expression!r}")
            token = match.group(1)
            position = match.end()
            if token in "{},":
                continue
            constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
                bits += [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
                continue
            name = plain(token)
            if name in self.widths and "[" not in token:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    def read(self, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            statement = re.sub(r"^endmodule\b\s*", "", statement)
            if not statement or statement.startswith("module"):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [plain(name) for name in re.findall(IDENT, match.group(4))]
                for name in names:
                    bits = [name]
                    if match.group(2) is not None:
                        high, low = int(match.group(2)), int(match.group(3))
                        self.widths[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                continue
            if word == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                for target, source in zip(self.expand(match.group(1)), self.expand(match.group(2))):
                    self.aliases.append((target, source))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read statement {statement[:200]!r}")
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
                depth = 1
                position = pin_match.end()
                while depth:
                    if body[position] == "(":
                        depth += 1
                    elif body[position] == ")":
                        depth -= 1
                    position += 1
                pins[pin_match.group(1)] = body[pin_match.end():position - 1]
            self.instances[name] = pins
            self.masters[name] = master


# A netlist with bit-level pins, drivers, loads and signatures
class Design:
    def __init__(self, netlist, cells, label):
        self.label = label
        self.masters = netlist.masters
        self.cells = cells
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.inputs = [bit for bit in netlist.inputs]
        self.outputs = [bit for bit in netlist.outputs]
        for name, connections in netlist.instances.items():
            cell = cells.get(netlist.masters[name])
            if cell is None:
                raise KeyError(f"{label}: no library cell {netlist.masters[name]} for {name}")
            bits = {}
            for pin, expression in connections.items():
                nets = netlist.expand(expression)
                for pin_bit, net in zip(bus_pins(cell, pin, len(nets)), nets):
                    bits[pin_bit] = net
            self.pins[name] = bits
            for pin, net in bits.items():
                direction = cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for target, source in netlist.aliases:
            self.driver[target] = ("alias", source)
            self.loads.setdefault(source, []).append(("alias", target))
        for bit in self.outputs:
            self.loads.setdefault(bit, []).append(("port", bit))

    def kind(self, name):
        cell = self.cells[self.masters[name]]
        if cell.clock_gate:
            return "clock_gate"
        if cell.next_state:
            return "register"
        if cell.functions:
            return "gate"
        return "block"


def is_clock_pin(design, name, pin):
    """A pin that takes a clock: Liberty's clock pins, such as a register's or a memory's, and a
    clock gate's clock input"""
    if name in ("port", "alias") or pin is None:
        return False
    cell = design.cells[design.masters[name]]
    return pin.split("[")[0] in cell.clock_pins or (cell.clock_gate and pin == cell.gate_pins.get("clock"))


def clock_gates(design):
    return {name for name in design.pins if design.kind(name) == "clock_gate"}


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Probability of a 1 for each bias: the AND of k uniform words, or its complement
BIASES = ((1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True),
          (8, False), (8, True))
SLICE = 125


def point_generator(seed):
    """Values of a free point, in slices of a bias drawn for each slice and bus, so that wide
    ANDs and ORs over a bus and one-hot selects are exercised too. The first slices are
    unbiased."""
    slices = WIDTH // SLICE
    slice_mask = (1 << SLICE) - 1
    group_masks = {}

    def masks(group):
        if group not in group_masks:
            chooser = random.Random(f"{seed}:{group}")
            found = [0] * len(BIASES)
            for index in range(slices):
                choice = chooser.randrange(len(BIASES)) if index >= 8 else 0
                found[choice] |= slice_mask << (index * SLICE)
            group_masks[group] = found
        return group_masks[group]

    def generate(key):
        rng = random.Random(f"{seed}:{key}")
        full = (1 << WIDTH) - 1
        words = {}
        word = full
        for depth in range(1, 9):
            word &= rng.getrandbits(WIDTH)
            words[depth] = word
        value = 0
        for (depth, invert), mask in zip(BIASES, masks(re.sub(r"\[\d+\]", "", key))):
            if mask:
                value |= ((~words[depth] & full) if invert else words[depth]) & mask
        return value

    return generate


class Simulator:
    """Signatures of every net, with registers, ports and block outputs as free points"""

    def __init__(self, design, points, mask, held):
        self.design = design
        self.points = points
        self.mask = mask
        self.held = held
        self.functions = {}
        self.values = {}

    def point(self, key):
        if key not in self.points:
            self.points[key] = self.points["__generator__"](key)
        return self.points[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.design.cells[master]
            self.functions[key] = compile_function(cell.functions[pin])
        return self.functions[key]

    def order(self):
        """Gates in evaluation order"""
        design = self.design
        order = []
        state = {}
        for name in design.pins:
            if design.kind(name) != "gate" or name in state:
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                cell = design.cells[design.masters[current]]
                for pin, net in design.pins[current].items():
                    if cell.directions.get(pin) != "input":
                        continue
                    source = self.source_gate(net)
                    if source is not None and not state.get(source):
                        stack.append((source, False))
        return order

    def source_gate(self, net):
        design = self.design
        seen = 0
        while True:
            driver = design.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "alias":
                net = driver[1]
                seen += 1
                if seen > 100:
                    return None
                continue
            if driver[0] == "port":
                return None
            return driver[0] if design.kind(driver[0]) == "gate" else None

    def base_value(self, net):
        design = self.design
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        driver = design.driver.get(net)
        if driver is None:
            return 0
        if driver[0] == "alias":
            return self.value(driver[1])
        if driver[0] == "port":
            if driver[1] in self.held:
                return self.held[driver[1]]
            return self.point("port:" + driver[1])
        name, pin = driver
        kind = design.kind(name)
        if kind == "register":
            cell = design.cells[design.masters[name]]
            state = self.point("reg:" + register_name(name))
            function = cell.functions.get(pin, "")
            names = {cell.state_names[0]: state}
            if len(cell.state_names) > 1:
                names[cell.state_names[1]] = ~state & self.mask
            return compile_function(function)(names, self.mask)
        if kind == "block":
            return self.point(f"pin:{name}/{pin}")
        if kind == "clock_gate":
            # A gated clock is matched by the gate's name: the same gate gives the same clock.
            return self.point(f"clock:{name}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        value = self.base_value(net)
        if value is None:
            raise KeyError(f"{self.design.label}: net {net} not evaluated")
        self.values[net] = value
        return value

    def evaluate_gate(self, name, values=None):
        design = self.design
        values = self.values if values is None else values
        cell = design.cells[design.masters[name]]
        inputs = {}
        outputs = []
        for pin, net in design.pins[name].items():
            direction = cell.directions.get(pin)
            if direction == "input":
                inputs[pin] = values[net] if net in values else self.value(net)
            elif direction == "output":
                outputs.append((pin, net))
        for pin, net in outputs:
            values[net] = self.function(design.masters[name], pin)(inputs, self.mask)

    def run(self, order):
        self.values = {}
        for name in order:
            self.evaluate_gate(name)

    def endpoint_value(self, name, pin, values=None):
        design = self.design
        values = self.values if values is None else values
        net = design.pins[name].get(pin)
        if net is None:
            return 0
        return values[net] if net in values else self.value(net)

    def next_state(self, name, values=None):
        design = self.design
        values = self.values if values is None else values
        cell = design.cells[design.masters[name]]
        # A new register's scan enable and scan input are joined to a chain by the stage, after
        # the edits; open until then, they read 0, as the held scan enable does.
        inputs = {pin: 0 for pin, direction in cell.directions.items() if direction == "input"}
        for pin, net in design.pins[name].items():
            if cell.directions.get(pin) == "input":
                inputs[pin] = values[net] if net in values else self.value(net)
        return compile_function(cell.next_state)(inputs, self.mask)


def endpoints(design):
    """Compared points: register next states, block inputs and outputs, each with its pin"""
    found = {}
    for name in design.pins:
        kind = design.kind(name)
        cell = design.cells[design.masters[name]]
        if kind == "register":
            found["reg:" + register_name(name)] = (name, None)
        elif kind == "block":
            for pin in design.pins[name]:
                if cell.directions.get(pin) == "input" or cell.directions.get(pin.split("[")[0]) == "input":
                    found[f"pin:{name}/{pin}"] = (name, pin)
        elif kind == "clock_gate":
            # A clock gate is compared like a register: its enable and test enable as next state,
            # and its clock input for the source of its clock.
            for pin in design.pins[name]:
                if cell.directions.get(pin) == "input":
                    found[f"gate:{name}/{pin}"] = (name, pin)
    for bit in design.outputs:
        if not bit.startswith("scan_out"):
            found["out:" + bit] = ("port", bit)
    return found


def read_places(path):
    """Instance origins and masters from the DEF's components, in um"""
    places = {}
    scale = 1000.0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(2))
    return places


class ExcludingIndex:
    """Old nets by value, without the excluded ones"""

    def __init__(self, index, excluded):
        self.index = index
        self.excluded = excluded

    def get(self, value):
        for _, _, net in self.index.get(value, ()):
            if net not in self.excluded:
                return net
        return None

    def __contains__(self, value):
        return self.get(value) is not None

    def __getitem__(self, value):
        return self.get(value)


class Rectifier:
    """Finds nets of the old netlist whose loads, given a net of the new function, make every
    compared point of the old netlist equal to the new one, and copies the gates that the new
    function needs."""

    def __init__(self, old, new, held):
        self.old = old
        self.new = new
        self.mask = (1 << WIDTH) - 1
        self.points = {"__generator__": point_generator(SEED)}
        self.old_sim = Simulator(old, self.points, self.mask, held)
        self.new_sim = Simulator(new, self.points, self.mask, held)
        self.new_sim.run(self.new_sim.order())
        self.new_points = endpoints(new)
        self.targets = {key: self.point_value(self.new_sim, new, where)
                        for key, where in self.new_points.items()}
        self.added_cells = {}
        self.added_nets = set()
        self.added_ports = []
        self.rewired = []
        self.added_registers = []
        self.new_pins = []
        self.made = {}
        self.held = held
        self.late_input = None
        self.late_source = None
        self.late_values = None
        self.late_made = {}
        self.late_gates = {}
        self.folded = {}
        self.tie_net = None
        self.late_cone = None
        self.count = 0
        self.fixes = []

    def reseed(self, seed):
        """Fresh values for every free point, to look for differences that the last set missed"""
        self.points = {"__generator__": point_generator(seed)}
        self.old_sim.points = self.points
        self.new_sim.points = self.points
        self.new_sim.run(self.new_sim.order())
        self.targets = {key: self.point_value(self.new_sim, self.new, where)
                        for key, where in self.new_points.items()}

    def point_value(self, sim, design, where):
        name, pin = where
        if name == "port":
            return sim.value(pin)
        if pin is None:
            return sim.next_state(name)
        return sim.endpoint_value(name, pin)

    def simulate_old(self):
        self.old_order = self.old_sim.order()
        self.position = {name: index for index, name in enumerate(self.old_order)}
        self.old_sim.run(self.old_order)
        self.depth = {}
        for name in self.old_order:
            cell = self.old.cells[self.old.masters[name]]
            level = 1 + max([self.depth.get(net, 0) for pin, net in self.old.pins[name].items()
                             if cell.directions.get(pin) == "input"] or [0])
            for pin, net in self.old.pins[name].items():
                if cell.directions.get(pin) == "output":
                    self.depth[net] = level
        self.build_index()
        self.old_points = endpoints(self.old)
        values = {}
        for key, where in self.old_points.items():
            values[key] = self.point_value(self.old_sim, self.old, where)
        return values

    def differences(self):
        values = self.simulate_old()
        missing = sorted(set(self.targets) - set(values))
        dropped = sorted(set(values) - set(self.targets))
        changed = sorted(key for key in self.targets if key in values and values[key] != self.targets[key])
        return changed, missing, dropped, values

    # Fan-in and fan-out in the old netlist
    def fanin_nets(self, design, start_nets):
        seen = set()
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "alias":
                stack.append(driver[1])
                continue
            if design.kind(driver[0]) != "gate":
                continue
            cell = design.cells[design.masters[driver[0]]]
            for pin, source in design.pins[driver[0]].items():
                if cell.directions.get(pin) == "input":
                    stack.append(source)
        return seen

    def support(self, design, start_nets):
        """Registers, ports and block outputs that a net reads through gates"""
        found = set()
        for net in self.fanin_nets(design, start_nets):
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port" or (driver[0] != "alias" and design.kind(driver[0]) != "gate"):
                found.add(net)
        return found

    def fanout_nets(self, design, start):
        """Nets that a net reaches through gates"""
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                if name == "alias":
                    stack.append(pin)
                elif name != "port" and design.kind(name) == "gate":
                    cell = design.cells[design.masters[name]]
                    stack += [out for out_pin, out in design.pins[name].items()
                              if cell.directions.get(out_pin) == "output"]
        return seen

    def point_nets(self, design, where):
        name, pin = where
        if name == "port":
            return [pin]
        if pin is None:
            cell = design.cells[design.masters[name]]
            return [net for pin_name, net in design.pins[name].items()
                    if cell.directions.get(pin_name) == "input" and pin_name not in ("CLK", "SI", "SE")]
        return [design.pins[name][pin]]

    def fanout(self, net):
        """Gates in evaluation order and compared points reached from a net"""
        design = self.old
        gates = set()
        reached = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in design.loads.get(current, []):
                if name == "alias":
                    stack.append(pin)
                    continue
                if name == "port":
                    reached.add("out:" + pin)
                    continue
                kind = design.kind(name)
                if kind == "register":
                    reached.add("reg:" + register_name(name))
                elif kind == "block":
                    reached.add(f"pin:{name}/{pin}")
                elif kind == "clock_gate":
                    reached.add(f"gate:{name}/{pin}")
                elif name not in gates:
                    gates.add(name)
                    cell = design.cells[design.masters[name]]
                    for out_pin, out_net in design.pins[name].items():
                        if cell.directions.get(out_pin) == "output":
                            stack.append(out_net)
        return sorted(gates, key=lambda name: self.position[name]), reached, seen

    def forced(self, net, value, gates, reached):
        """Compared points with a net forced to a value"""
        overlay = {net: value}
        self.resolve_aliases(net, overlay)
        for name in gates:
            self.old_sim.evaluate_gate(name, overlay)
            cell = self.old.cells[self.old.masters[name]]
            for pin, out_net in self.old.pins[name].items():
                if cell.directions.get(pin) == "output":
                    self.resolve_aliases(out_net, overlay)
        results = {}
        for key in reached:
            where = self.old_points.get(key)
            if where is None:
                continue
            name, pin = where
            if name == "port":
                results[key] = overlay.get(pin, self.old_sim.value(pin))
            elif pin is None:
                results[key] = self.old_sim.next_state(name, overlay)
            else:
                results[key] = self.old_sim.endpoint_value(name, pin, overlay)
        return results

    def resolve_aliases(self, net, overlay):
        for name, pin in self.old.loads.get(net, []):
            if name == "alias":
                overlay[pin] = overlay[net]
                self.resolve_aliases(pin, overlay)

    # Realizing a net of the new netlist in the old one
    def build_index(self):
        """Old nets by value, the fewest gates from a register or port first, so that a copy of a
        net behind a chain of repair buffers is not taken; spares' nets are left out"""
        index = {}
        for net, value in self.old_sim.values.items():
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "alias":
                continue
            if driver[0] != "port" and driver[0].startswith(SPARE_PREFIX):
                continue
            index.setdefault(value, []).append((self.depth.get(net, 0), len(self.old.loads.get(net, [])), net))
        for entries in index.values():
            entries.sort()
        self.index_all = index

    def old_index(self, excluded):
        return ExcludingIndex(self.index_all, excluded)

    def realize_cost(self, net, index, limit, memo):
        if net in memo:
            return 0
        if net in self.made and self.made[net] not in index.excluded:
            return 0
        value = self.new_sim.values.get(net)
        if value is None:
            value = self.new_sim.value(net)
        if value in index:
            memo[net] = None
            return 0
        driver = self.new.driver.get(net)
        if driver is None:
            return limit + 1
        if driver[0] == "alias":
            return self.realize_cost(driver[1], index, limit, memo)
        if driver[0] == "port":
            memo[net] = None
            return 0
        if self.new.kind(driver[0]) != "gate":
            return limit + 1
        memo[net] = None
        cost = 1
        cell = self.new.cells[self.new.masters[driver[0]]]
        for pin, source in self.new.pins[driver[0]].items():
            if cell.directions.get(pin) == "input":
                cost += self.realize_cost(source, index, limit - cost, memo)
                if cost > limit:
                    return cost
        return cost

    def realize(self, net, index, made):
        """Old-netlist net carrying the new net's function, with the gates it needs added"""
        if net in made and made[net] not in index.excluded:
            return made[net]
        value = self.new_sim.values.get(net)
        if value is None:
            value = self.new_sim.value(net)
        if value in index:
            made[net] = index[value]
            return made[net]
        driver = self.new.driver.get(net)
        if driver[0] == "alias":
            made[net] = self.realize(driver[1], index, made)
            return made[net]
        if driver[0] == "port":
            port = driver[1]
            if port not in self.old.driver:
                self.added_ports.append(port)
                self.old.driver[port] = ("port", port)
                self.old.inputs.append(port)
            made[net] = port
            return port
        gate = driver[0]
        if self.new.kind(gate) == "register":
            return self.realize_register(net, gate, index, made)
        if self.new.kind(gate) == "clock_gate":
            raise RuntimeError(f"the change needs a copy of clock gate {gate}, which is never made")
        cell = self.new.cells[self.new.masters[gate]]
        connections = {}
        for pin, source in self.new.pins[gate].items():
            if cell.directions.get(pin) == "input":
                connections[pin] = self.realize(source, index, made)
        self.count += 1
        name = f"eco_{self.count}"
        while name in self.old.pins:
            self.count += 1
            name = f"eco_{self.count}"
        out_net = f"eco_net_{self.count}"
        output_pin = driver[1]
        connections[output_pin] = out_net
        self.old.pins[name] = connections
        self.old.masters[name] = self.new.masters[gate]
        self.old.driver[out_net] = (name, output_pin)
        for pin, source in connections.items():
            if pin != output_pin:
                self.old.loads.setdefault(source, []).append((name, pin))
        self.added_cells[name] = gate
        self.added_nets.add(out_net)
        made[net] = out_net
        return out_net

    def realize_register(self, net, register, index, made):
        """A register that the old netlist lacks, as the scan twin of the new one's flop"""
        master = self.new.masters[register]
        twin = re.sub(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", r"SDFHx\1_ASAP7_75t_\2", master)
        if twin == master:
            raise RuntimeError(f"new register {register} is a {master}, which has no scan twin")
        self.count += 1
        out_net = f"eco_net_{self.count}"
        self.old.pins[register] = {"QN": out_net}
        self.old.masters[register] = twin
        self.old.driver[out_net] = (register, "QN")
        self.added_cells[register] = register
        self.added_nets.add(out_net)
        self.added_registers.append(register)
        made[net] = out_net
        data = self.realize(self.new.pins[register]["D"], index, made)
        self.old.pins[register]["D"] = data
        self.old.loads.setdefault(data, []).append((register, "D"))
        return out_net

    def add_points(self, keys):
        """Registers and block inputs that only the new netlist has"""
        index = self.old_index(set())
        for key in keys:
            kind, name = key.split(":", 1)
            if kind == "reg":
                register = self.new_points[key][0]
                self.realize(self.new.pins[register]["QN"], index, self.made)
            elif kind == "gate":
                raise RuntimeError(f"new clock gate point {key}")
            elif kind == "pin":
                inst, pin = self.new_points[key]
                if inst not in self.old.pins:
                    raise RuntimeError(f"block {inst} is missing from the old netlist")
                net = self.realize(self.new.pins[inst][pin], index, self.made)
                self.old.pins[inst][pin] = net
                self.old.loads.setdefault(net, []).append((inst, pin))
                self.new_pins.append((inst, pin, net))
            else:
                raise RuntimeError(f"new compared point {key} is not handled")
            print(f"eco_patch: added {key}")

    def add_gate(self, master, inputs, output_pin):
        self.count += 1
        name = f"eco_{self.count}"
        out_net = f"eco_net_{self.count}"
        connections = dict(inputs)
        connections[output_pin] = out_net
        self.old.pins[name] = connections
        self.old.masters[name] = master
        self.old.driver[out_net] = (name, output_pin)
        for pin, source in inputs.items():
            self.old.loads.setdefault(source, []).append((name, pin))
        self.added_cells[name] = None
        self.added_nets.add(out_net)
        return out_net

    def rewire(self, loads, net):
        for name, pin in loads:
            if name == "port":
                raise RuntimeError(f"output port {pin} would need a new driver")
            if is_clock_pin(self.old, name, pin):
                raise RuntimeError(f"clock pin {name}/{pin} would be rewired")
            old_net = self.old.pins[name][pin]
            self.old.loads[old_net].remove((name, pin))
            self.old.pins[name][pin] = net
            self.old.loads.setdefault(net, []).append((name, pin))
            self.rewired.append((name, pin, old_net, net))

    # One rectification point a round
    def candidates(self, changed):
        nets = set()
        for key in changed:
            nets |= self.fanin_nets(self.old, self.point_nets(self.old, self.old_points[key]))
        new_values = set(self.new_sim.values.values())
        new_nets = set()
        for key in changed:
            new_nets |= self.fanin_nets(self.new, self.point_nets(self.new, self.new_points[key]))
        # Sets come out in an order that changes from run to run, and the first net of a value
        # stands for it, so the nets are taken in name order to make the edits repeatable.
        pool = {}
        for net in sorted(new_nets):
            value = self.new_sim.values.get(net)
            if value is None:
                value = self.new_sim.value(net)
            pool.setdefault(value, net)
        old_only = sorted(net for net in nets
                          if net in self.old_sim.values and self.old_sim.values[net] not in new_values
                          and self.old.driver.get(net, ("",))[0] not in ("port", "alias"))
        return old_only, pool

    def late_fixes(self, changed):
        """Each register's old data gated by the late input, so that the input passes two gates
        only. The gating net is a copy of a net of the new data cone with the late input held at
        1, or, where none serves, the new data cone itself, selected by the late input."""
        port = self.late_input
        late = self.new_sim.value(port)
        if self.late_values is None:
            self.late_sim = Simulator(self.new, self.points, self.mask, dict(self.held, **{port: self.mask}))
            self.late_sim.run(self.late_sim.order())
            self.late_values = self.late_sim.values
        if self.late_cone is None:
            self.late_cone = self.fanout_nets(self.new, port)
            self.late_support = {net: self.support(self.new, [net]) for net in self.late_cone}
        options = []
        index = self.old_index(set())
        # Gates that earlier registers' choices will add, which later ones share for free
        planned = {}
        for key in changed:
            name, pin = self.old_points[key]
            if name == "port" or pin is not None:
                continue
            if "D" not in self.old.pins[name]:
                continue
            base = self.old.pins[name]["D"]
            base_value = self.old_sim.values.get(base)
            if base_value is None:
                base_value = self.old_sim.value(base)
            # The data value that the target needs, from the flop's next state with D at 0 and 1
            target = self.targets[key]
            state_low = self.old_sim.next_state(name, {base: 0})
            state_high = self.old_sim.next_state(name, {base: self.mask})
            ok_low = ~(state_low ^ target) & self.mask
            ok_high = ~(state_high ^ target) & self.mask
            if ~(ok_low | ok_high) & self.mask:
                continue
            care = (ok_low ^ ok_high) & self.mask
            wanted = ok_high & care
            # The old data gated by a net of the new data cone, taken with the late input at 1:
            # old AND NOT (late AND m) or old OR (late AND m), two gates behind the late input.
            source = self.new.pins[self.new_points[key][0]]["D"]
            choice = None
            limit = 400
            # Only nets that the late input reaches: a net outside its cone can agree with the
            # right one on every vector drawn and still differ, as two registers once did. A net
            # of another register's cone serves too if it reads nothing that this data does not,
            # so that registers of one bank share one gating net where synthesis merged it into
            # their own gates.
            support = self.support(self.new, [source])
            shared = {net for net in self.late_cone if self.late_support[net] <= support}
            for net in sorted((self.fanin_nets(self.new, [source]) & self.late_cone) | shared):
                value = self.late_values.get(net)
                if value is None:
                    value = self.late_sim.value(net)
                # Synthesis often keeps the gating net inverted (an OR of the late input's
                # complement), which the inverse forms take through one inverter.
                inverse_value = ~value & self.mask
                for form, result, extra in (("and", base_value & ~(late & value) & self.mask, 2),
                                            ("or", base_value | (late & value), 2),
                                            ("and_inverse", base_value & ~(late & inverse_value) & self.mask, 3),
                                            ("or_inverse", base_value | (late & inverse_value), 3)):
                    if (result ^ wanted) & care:
                        continue
                    cost = self.late_cost(net, index, limit - extra, dict(planned)) + extra
                    if cost <= limit:
                        choice = (1, cost, None, key, [key], net, [(name, "D")], set(), form, base)
                        limit = cost - 1
            if choice is not None:
                self.late_cost(choice[5], index, 400, planned)
            # Else the old data and a copy of the new data cone with the late input at 1,
            # selected by the late input
            if choice is None:
                value = self.late_values.get(source)
                if value is None:
                    value = self.late_sim.value(source)
                result = (late & value) | (~late & base_value & self.mask)
                if (result ^ wanted) & care:
                    continue
                cost = self.late_cost(source, index, 400, {}) + 1
                choice = (1, cost, None, key, [key], source, [(name, "D")], set(), "select", base)
            if choice:
                options.append(choice)
        return options

    def late_cost(self, net, index, limit, memo):
        if net in memo or net in self.late_made:
            return 0
        value = self.late_values.get(net)
        if value is None:
            value = self.late_sim.value(net)
        if value in index:
            memo[net] = None
            return 0
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            memo[net] = None
            return 0
        if driver[0] == "alias":
            return self.late_cost(driver[1], index, limit, memo)
        if self.new.kind(driver[0]) != "gate":
            return limit + 1
        memo[net] = None
        cost = 1
        cell = self.new.cells[self.new.masters[driver[0]]]
        for pin, source in self.new.pins[driver[0]].items():
            if cell.directions.get(pin) == "input":
                cost += self.late_cost(source, index, limit - cost, memo)
                if cost > limit:
                    return cost
        return cost

    def late_realize(self, net, index):
        """Old-netlist net with the new net's function under the late input held at 1"""
        if net in self.late_made:
            return self.late_made[net]
        value = self.late_values.get(net)
        if value is None:
            value = self.late_sim.value(net)
        # A constant is never taken from the index, where the held scan enable would serve as 0.
        found = None if value in (0, self.mask) else index.get(value)
        if found is not None:
            self.late_made[net] = found
            return found
        driver = self.new.driver[net]
        if driver[0] == "alias":
            result = self.late_realize(driver[1], index)
        elif driver[0] == "port" and driver[1] == self.late_input:
            result = self.tie_high()
        elif driver[0] == "port":
            result = driver[1]
        else:
            gate = driver[0]
            if self.new.kind(gate) != "gate":
                raise RuntimeError(f"the late input's cone reaches {gate}, which is not a logic gate")
            master = self.new.masters[gate]
            cell = self.new.cells[master]
            sources = {pin: source for pin, source in self.new.pins[gate].items()
                       if cell.directions.get(pin) == "input"}
            # Inputs that the held late input makes constant are folded into a smaller cell.
            constants = {}
            for pin, source in sources.items():
                source_value = self.late_values.get(source)
                if source_value is None:
                    source_value = self.late_sim.value(source)
                if source_value in (0, self.mask):
                    constants[pin] = 1 if source_value else 0
            folded = self.folded_cell(master, driver[1], constants) if constants else None
            if folded is None:
                inputs = {pin: self.late_realize(source, index) for pin, source in sources.items()}
                result = self.add_gate(master, inputs, driver[1])
            else:
                folded_master, mapping, output_pin = folded
                inputs = {pin: self.late_realize(sources[original], index) for pin, original in mapping.items()}
                if folded_master is None:
                    result = next(iter(inputs.values()))
                else:
                    result = self.add_gate(folded_master, inputs, output_pin)
        self.late_made[net] = result
        return result

    def folded_cell(self, master, output_pin, constants):
        """A cell, or a plain wire (master None), doing what master does with some inputs held
        constant, and its pins mapped to master's free pins; None if the library has none"""
        key = (master, output_pin, tuple(sorted(constants.items())))
        if key in self.folded:
            return self.folded[key]
        cell = self.new.cells[master]
        free = [pin for pin, direction in cell.directions.items()
                if direction == "input" and pin not in constants]
        size = 1 << len(free)
        full = (1 << size) - 1
        vectors = {pin: sum(1 << row for row in range(size) if (row >> index) & 1)
                   for index, pin in enumerate(free)}
        values = dict(vectors)
        values.update({pin: full if level else 0 for pin, level in constants.items()})
        target = compile_function(cell.functions[output_pin])(values, full)
        found = None
        if len(free) == 1 and target == vectors[free[0]]:
            found = (None, {free[0]: free[0]}, None)
        suffix = re.search(r"_ASAP7_75t_\w+$", master).group(0)
        for name in sorted(self.new.cells, key=lambda item: (self.new.cells[item].area, item)):
            if found or not name.endswith(suffix) or "xp" in name or "x1p" in name:
                continue
            other = self.new.cells[name]
            if other.next_state or len(other.functions) != 1:
                continue
            pins = [pin for pin, direction in other.directions.items() if direction == "input"]
            if len(pins) != len(free):
                continue
            out, text = next(iter(other.functions.items()))
            function = compile_function(text)
            for order in itertools.permutations(free):
                if function({pin: vectors[original] for pin, original in zip(pins, order)}, full) == target:
                    found = (name, dict(zip(pins, order)), out)
                    break
        self.folded[key] = found
        return found

    def tie_high(self):
        if self.tie_net is None:
            self.tie_net = self.add_gate("TIEHIx1_ASAP7_75t_R", {}, "H")
        return self.tie_net

    def apply_late(self, option):
        count, cost, net, key, fixed, source, loads, excluded, form, base = option
        index = self.old_index(set())
        value = self.late_realize(source, index)
        late_net = self.realize(self.late_source, index, self.made)
        if form == "select":
            if "inverse" not in self.late_gates:
                self.late_gates["inverse"] = self.add_gate("INVx2_ASAP7_75t_R", {"A": late_net}, "Y")
            inverse = self.late_gates["inverse"]
            result = self.add_gate("AO22x1_ASAP7_75t_R", {"A1": late_net, "A2": value, "B1": inverse, "B2": base}, "Y")
        else:
            if form.endswith("_inverse"):
                if ("inverse", value) not in self.late_gates:
                    self.late_gates[("inverse", value)] = self.add_gate("INVx1_ASAP7_75t_R", {"A": value}, "Y")
                value = self.late_gates[("inverse", value)]
                form = form[:-len("_inverse")]
            if (form, value) not in self.late_gates:
                master = "NAND2x1_ASAP7_75t_R" if form == "and" else "AND2x2_ASAP7_75t_R"
                self.late_gates[(form, value)] = self.add_gate(master, {"A": late_net, "B": value}, "Y")
            master = "AND2x2_ASAP7_75t_R" if form == "and" else "OR2x2_ASAP7_75t_R"
            result = self.add_gate(master, {"A": base, "B": self.late_gates[(form, value)]}, "Y")
        self.rewire(loads, result)
        print(f"eco_patch: {key} gated by {self.late_input} ({form}, new {source}, {cost} cells)")
        self.fixes.append((key, result, source, cost, 1))

    def best_fix(self, changed, values):
        old_only, pool = self.candidates(changed)
        changed_set = set(changed)
        options = []
        tried = []
        for net in old_only:
            tried.append((net, None))
        for key in changed:
            name, pin = self.old_points[key]
            if name != "port":
                tried.append((None, key))
        print(f"eco_patch: {len(changed)} points differ, {len(old_only)} old-only nets, "
              f"{len(pool)} new functions to draw on")
        for net, key in tried:
            if net is not None:
                gates, reached, seen = self.fanout(net)
                low = self.forced(net, 0, gates, reached)
                high = self.forced(net, self.mask, gates, reached)
                loads = [load for load in self.old.loads.get(net, []) if load[0] != "alias"]
                # A clock pin is never moved, so a net that reaches one is no candidate.
                if any(is_clock_pin(self.old, name, pin) for name, pin in loads):
                    continue
                base = net
            else:
                name, pin = self.old_points[key]
                reached = {key}
                seen = set()
                if pin is None:
                    nets = self.point_nets(self.old, (name, None))
                    data = [p for p in ("D",) if p in self.old.pins[name]]
                    if not data:
                        continue
                    pin_net = self.old.pins[name]["D"]
                    overlay = {pin_net: 0}
                    low = {key: self.old_sim.next_state(name, overlay)}
                    overlay[pin_net] = self.mask
                    high = {key: self.old_sim.next_state(name, overlay)}
                    loads = [(name, "D")]
                    base = pin_net
                else:
                    if is_clock_pin(self.old, name, pin):
                        continue
                    low = {key: 0}
                    high = {key: self.mask}
                    loads = [(name, pin)]
                    base = self.old.pins[name][pin]
            need_one = 0
            need_zero = 0
            fixed = []
            # Points that agree now must keep agreeing
            ordered = sorted(reached, key=lambda item: (item in changed_set, item))
            for point in ordered:
                if point not in self.targets or point not in low:
                    continue
                target = self.targets[point]
                ok_low = ~(low[point] ^ target) & self.mask
                ok_high = ~(high[point] ^ target) & self.mask
                if point in changed_set:
                    if ~(ok_low | ok_high) & self.mask:
                        continue
                    one = ok_high & ~ok_low & self.mask
                    zero = ok_low & ~ok_high & self.mask
                    if (need_one | one) & (need_zero | zero):
                        continue
                    need_one |= one
                    need_zero |= zero
                    fixed.append(point)
                else:
                    need_one |= ok_high & ~ok_low & self.mask
                    need_zero |= ok_low & ~ok_high & self.mask
            if not fixed or need_one & need_zero:
                continue
            excluded = seen | ({net} if net else set())
            index = self.old_index(excluded)
            limit = 400
            choice = None
            base_value = self.old_sim.values.get(base)
            if base_value is None:
                base_value = self.old_sim.value(base)
            # The new function itself, or the old value gated by it: a point that only gains a
            # condition then costs one gate on a shared new net.
            for value, source in pool.items():
                for operation, result, extra in ((None, value, 0), ("AND2x2_ASAP7_75t_R", base_value & value, 1),
                                                 ("OR2x2_ASAP7_75t_R", base_value | value, 1)):
                    if (result & need_one) != need_one or result & need_zero:
                        continue
                    cost = self.realize_cost(source, index, limit - extra, {}) + extra
                    if cost <= limit:
                        choice = (len(fixed), cost, net, key, fixed, source, loads, excluded, operation, base)
                        limit = cost - 1
            if choice:
                options.append(choice)
        return options

    def run(self, limit_rounds=200, checks=tuple(range(2, 12))):
        seeds = list(checks)
        for round_number in range(limit_rounds):
            changed, missing, dropped, values = self.differences()
            # A net taken for a new function because the two agreed on every vector drawn so
            # far is dropped once new vectors tell them apart, and is realized again.
            stale = [net for net, old_net in self.made.items()
                     if self.old_sim.value(old_net) != self.new_sim.value(net)]
            for net in stale:
                del self.made[net]
            if stale:
                print(f"eco_patch: {len(stale)} realized nets differ on the new vectors and are made again")
            if round_number == 0:
                self.first_changed = list(changed)
                self.missing = missing
                self.dropped = dropped
                print(f"eco_patch: {len(changed)} compared points differ, {len(missing)} new, "
                      f"{len(dropped)} gone")
                for key in changed:
                    print(f"eco_patch:   differs {key}")
                for key in missing:
                    print(f"eco_patch:   new {key}")
                for key in dropped:
                    print(f"eco_patch:   gone {key}")
                clocks = [key for key in changed if key in self.old_points and is_clock_pin(self.old, *self.old_points[key])]
                for key in clocks:
                    print(f"eco: FAIL, the clock at {key.split(':', 1)[1]} changed, and no clock pin is ever rewired")
                if dropped or clocks:
                    return False
                if missing:
                    self.add_points(missing)
                    continue
            if not changed:
                if not seeds:
                    return True
                seed = seeds.pop(0)
                print(f"eco_patch: every point agrees; new values for every free point (seed {seed})")
                self.reseed(seed)
                continue
            if self.late_input and round_number <= 1:
                options = self.late_fixes(changed)
                for option in options:
                    self.apply_late(option)
                if options:
                    continue
            options = self.best_fix(changed, values)
            if not options:
                print(f"eco_patch: no single net fixes any of {len(changed)} points: {changed[:10]}")
                return False
            # Fixes of points apart from each other go in one round: their fan-out cones must not
            # meet, and none draws on a net that another changes.
            options.sort(key=lambda option: (-option[0], option[1], str(option[2]), str(option[3])))
            taken_points = set()
            taken_nets = set()
            first_cost = None
            for count, cost, net, key, fixed, source, loads, excluded, operation, base in options:
                if taken_points & set(fixed) or taken_nets & excluded:
                    continue
                # A point fixed at its own pin may yet be fixed by a shared net next round
                if net is None and taken_points:
                    continue
                index = self.old_index(excluded | taken_nets)
                cost = self.realize_cost(source, index, 400, {}) + (1 if operation else 0)
                if first_cost is not None and cost > first_cost:
                    continue
                if first_cost is None:
                    first_cost = cost
                realized = self.realize(source, index, self.made)
                if operation:
                    realized = self.add_gate(operation, {"A": base, "B": realized}, "Y")
                self.rewire(loads, realized)
                taken_points |= set(fixed)
                taken_nets |= excluded
                where = net if net else key
                print(f"eco_patch: round {round_number}: {len(loads)} loads of {where} to {realized} "
                      f"(new {source}, {cost} cells), {len(fixed)} points fixed")
                self.fixes.append((where, realized, source, cost, len(fixed)))
            # Nets downstream of this round's changes carry other functions now
            self.made = {key: value for key, value in self.made.items() if value not in taken_nets}
        return False

    def drop_unloaded(self):
        """Added gates whose outputs reach nothing, left behind by realizations made again"""
        dropped = set()
        found = True
        while found:
            found = False
            for name in list(self.added_cells):
                if name in self.added_registers:
                    continue
                cell = self.old.cells[self.old.masters[name]]
                pins = self.old.pins[name]
                outputs = [net for pin, net in pins.items() if cell.directions.get(pin) == "output"]
                if any(self.old.loads.get(net) for net in outputs):
                    continue
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "input":
                        self.old.loads[net].remove((name, pin))
                    else:
                        self.added_nets.discard(net)
                        self.old.driver.pop(net, None)
                del self.old.pins[name]
                del self.old.masters[name]
                del self.added_cells[name]
                dropped.add(name)
                found = True
        self.rewired = [entry for entry in self.rewired if entry[0] not in dropped]
        return len(dropped)

    def dead_cells(self, protected):
        """Old gates whose outputs no longer reach anything"""
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, pins in self.old.pins.items():
                if name in dead or name in protected or self.old.kind(name) != "gate":
                    continue
                if name.startswith(SPARE_PREFIX):
                    continue
                cell = self.old.cells[self.old.masters[name]]
                outputs = [net for pin, net in pins.items() if cell.directions.get(pin) == "output"]
                if all(not [load for load in self.old.loads.get(net, []) if load[0] not in dead]
                       for net in outputs):
                    dead.add(name)
                    changed = True
        return dead


def function_key(cell):
    return (tuple(sorted(cell.directions.items())), tuple(sorted(cell.functions.items())))


def order_key(name):
    match = re.match(r"eco_(\d+)$", name)
    return (0, int(match.group(1)), "") if match else (1, 0, name)


def write_edits(path, rectifier, places, cells, spare_radius, level, spread=None, placed_weight=1):
    old = rectifier.old
    added = rectifier.added_cells
    new_names = set(added)
    dead = rectifier.dead_cells(new_names)

    # Places: the mean of the old cells that each new cell connects to, then of its new neighbours
    # With a spread given, a net of a block port, such as a late input, which pulls its loads
    # towards the middle of the level, is left out, and of a net whose pins spread over more than
    # that half perimeter (um), such as a register that feeds a whole slice, only the driver counts.
    position = {}
    neighbours = {name: [] for name in added}
    for name in added:
        for pin, net in old.pins[name].items():
            driver = old.driver.get(net)
            if spread is not None and driver and driver[0] == "port":
                continue
            others = [load[0] for load in old.loads.get(net, [])]
            if driver and driver[0] != "alias":
                others.append(driver[0])
            others = [other for other in others if other not in ("port", "alias")]
            known = [places[other][:2] for other in others if other in places and other not in dead]
            if spread is not None and known:
                extent = max(x for x, _ in known) - min(x for x, _ in known) \
                    + max(y for _, y in known) - min(y for _, y in known)
                if extent > spread:
                    others = [driver[0]] if driver and driver[0] != "alias" else []
            neighbours[name] += [other for other in others if other != name]
    for name in added:
        known = [places[other][:2] for other in neighbours[name] if other in places and other not in dead]
        if known:
            position[name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
    # A placed cell can count more than a new one, so that a gate in front of a register's data
    # stays beside that register and its old driver rather than between them and the new gates.
    for _ in range(20):
        for name in added:
            linked = [position[other] for other in neighbours[name] if other in position] \
                + placed_weight * [places[other][:2] for other in neighbours[name] if other in places and other not in dead]
            if linked:
                position[name] = (sum(x for x, _ in linked) / len(linked), sum(y for _, y in linked) / len(linked))
    fallback = next(iter(position.values()), (0.0, 0.0))

    # Spares of the same function near the new cell's place
    spares = {}
    for name, (x, y, master) in places.items():
        if name.startswith(SPARE_PREFIX) and not name.endswith("_tie") and master in cells:
            spares.setdefault(function_key(cells[master]), []).append((name, x, y, master))
    used = {}
    for name in sorted(added, key=order_key):
        if name in rectifier.added_registers:
            continue
        key = function_key(cells[old.masters[name]])
        x, y = position.get(name, fallback)
        best = None
        for spare, spare_x, spare_y, master in spares.get(key, []):
            if spare in used.values():
                continue
            distance = abs(spare_x - x) + abs(spare_y - y)
            if distance <= spare_radius and (best is None or distance < best[0]):
                best = (distance, spare, master)
        if best:
            used[name] = best[1]

    lines = [f"# Edits of the {level} change, written by scripts/eco_patch.py; not to be edited"]
    lines.append("")
    lines.append("# New ports")
    for port in rectifier.added_ports:
        lines.append(f"eco_add_port {{{port}}} INPUT")
    lines.append("")
    lines.append("# New nets")
    for net in sorted(rectifier.added_nets, key=lambda item: int(item.split("_")[2])):
        lines.append(f"eco_add_net {{{net}}}")
    lines.append("")
    lines.append("# New cells, and spares taken into use")
    names = {}
    for name in sorted(added, key=order_key):
        x, y = position.get(name, fallback)
        if name in used:
            spare = used[name]
            names[name] = spare
            lines.append(f"eco_use_spare {{{spare}}}")
        else:
            names[name] = name
            lines.append(f"eco_add_cell {{{name}}} {old.masters[name]} {x:.3f} {y:.3f}")
    for name in sorted(added, key=order_key):
        for pin, net in sorted(old.pins[name].items()):
            lines.append(f"eco_connect {{{names[name]}}} {pin} {{{net}}}")
    lines.append("")
    lines.append("# Loads moved to the new functions")
    for name, pin, old_net, net in rectifier.rewired:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    for name, pin, net in rectifier.new_pins:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    lines.append("")
    lines.append("# Gates left without loads")
    for name in sorted(dead):
        lines.append(f"eco_remove_cell {{{name}}}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return used, dead


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--old", required=True, help="final netlist of the frozen database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for cell places")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or folders")
    parser.add_argument("--out", required=True)
    parser.add_argument("--late-input", help="new input whose budget leaves room for two gates only")
    parser.add_argument("--spare-radius", type=float, default=12.0,
                        help="largest distance in um, x plus y, from a new cell's place to a spare")
    parser.add_argument("--spread", type=float,
                        help="half perimeter in um beyond which only a net's driver places a new load; "
                        "nets of block ports are then left out too")
    parser.add_argument("--placed-weight", type=int, default=1,
                        help="weight of a placed neighbour against a new one in a new cell's place")
    arguments = parser.parse_args()

    paths = []
    for item in arguments.liberty:
        item = pathlib.Path(item)
        if item.is_dir():
            paths += sorted(path for path in item.iterdir()
                            if re.search(r"asap7sc7p5t_\w+_SS_nldm_\d+\.lib(\.gz)?$", path.name))
        else:
            paths.append(item)
    cells = read_liberty(paths, {})
    print(f"eco_patch: {len(cells)} library cells from {len(paths)} files")

    old = Design(Netlist(arguments.old), cells, "old")
    new = Design(Netlist(arguments.new), cells, "new")
    print(f"eco_patch: old netlist {len(old.pins)} cells, new netlist {len(new.pins)} cells")

    # Clock gates are matched by instance name, so both netlists must hold the same ones. A gate
    # that a change adds, removes or renames would need a clock pin rewired, which the stage never does.
    old_gates = clock_gates(old)
    new_gates = clock_gates(new)
    print(f"eco_patch: {len(old_gates)} clock gates in the old netlist, {len(new_gates)} in the new")
    added = sorted(new_gates - old_gates)
    removed = sorted(old_gates - new_gates)
    for name in added:
        print(f"eco: FAIL, clock gate {name} is new")
    for name in removed:
        print(f"eco: FAIL, clock gate {name} is gone")
    if added and removed:
        print("eco: FAIL, clock gates renamed or regrouped: each gate must keep its instance name")
    if added or removed:
        return 1

    # Functional mode: the scan enable is held low, as the constraints hold it
    held = {"scan_en": 0}
    rectifier = Rectifier(old, new, held)
    if arguments.late_input:
        rectifier.late_input = arguments.late_input
        rectifier.late_source = arguments.late_input
    try:
        done = rectifier.run()
    except RuntimeError as error:
        print(f"eco: FAIL, {error}")
        return 1
    if not done:
        print("eco: FAIL, the change was not found")
        return 1
    unloaded = rectifier.drop_unloaded()
    if unloaded:
        print(f"eco_patch: {unloaded} added gates without loads dropped")
    places = read_places(arguments.def_file)
    used, dead = write_edits(arguments.out, rectifier, places, cells, arguments.spare_radius, arguments.level,
                             arguments.spread, arguments.placed_weight)
    added = len(rectifier.added_cells) - len(used)
    print(f"eco: {arguments.level}: {len(rectifier.first_changed)} compared points changed, "
          f"{len(rectifier.fixes)} nets reconnected, {len(rectifier.added_cells)} gates of which "
          f"{len(used)} on spares and {added} new cells, {len(dead)} dead gates removed, "
          f"{len(rectifier.added_ports)} new ports, {len(rectifier.added_registers)} new registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
