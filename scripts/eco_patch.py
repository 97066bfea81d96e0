#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py: functional patch of a routed netlist
# ===========================================================================

import argparse
import hashlib
import pathlib
import random
import re
import sys
from itertools import permutations

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.kind = "comb"
        self.state = {}
        self.gate_pins = []
        self.clock_pin = None
        self.area = 0.0

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in pathlib.Path(path).read_text().splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                elif cell and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                    cell.kind = kind if cell.kind != "gate" else "gate"
            elif cell and len(stack) >= 2:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    if len(stack) == 3 and kind in ("pin", "bus"):
                        if key == "direction":
                            cell.direction[name] = value
                        elif key == "function":
                            cell.function[name] = value
                        elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                            cell.gate_pins.append(name)
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.clock_pin = name
                    elif len(stack) == 3 and kind in ("ff", "latch"):
                        cell.state[key] = value
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif len(stack) == 2 and key == "area":
                        cell.area = float(value)
            depth = line.count("{") - line.count("}")
            if group:
                depth -= 1
            for _ in range(-depth):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


# Liberty expressions become Python on masked integers. Precedence follows
# OpenSTA: | and + lowest, then & * and juxtaposition, then ^, then ! and '.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def compile_function(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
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

    def parse_or():
        left = parse_and()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(M ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in names:
            value = f"v[{names.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in '{text}'")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    body = parse_or()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return body


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    if "'" not in text:
        return [int(bit) for bit in bin(int(text))[2:]]
    size, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [(number >> bit) & 1 for bit in reversed(range(int(size)))]


def read_verilog(path):
    netlist = Netlist()
    statements = []
    current = []
    for token in tokens_of(pathlib.Path(path).read_text()):
        if token == ("sym", ";"):
            statements.append(current)
            current = []
        else:
            current.append(token)

    for statement in statements:
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            continue
        if head in ("input", "output", "wire", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == ("sym", "["):
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            for kind, name in rest:
                if kind != "id":
                    continue
                if width:
                    netlist.widths[name] = width
                bits = expand(name, width)
                if head == "input":
                    netlist.inputs.extend(bits)
                elif head == "output":
                    netlist.outputs.extend(bits)
            continue
        if head == "endmodule":
            continue
        if head == "assign":
            equal = statement.index(("sym", "="))
            left = connection_bits(statement[1:equal], netlist)
            right = connection_bits(statement[equal + 1:], netlist)
            netlist.assigns.extend(zip(left, right))
            continue
        cell, name = statement[0][1], statement[1][1]
        instance = Instance(name, cell)
        position = 3
        while position < len(statement):
            if statement[position] == ("sym", "."):
                pin = statement[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ("sym", "("):
                        depth += 1
                    elif token == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = connection_bits(statement[start:end], netlist)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position = end + 1
            else:
                position += 1
        netlist.instances[name] = instance
    return netlist


def expand(name, width):
    if not width:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def connection_bits(tokens, netlist):
    """Bits of a connection, most significant first; constants as 0 and 1."""
    bits = []
    position = 0
    tokens = [token for token in tokens if token not in (("sym", "{"), ("sym", "}"), ("sym", ","))]
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "num":
            bits.extend(constant_bits(value))
            position += 1
        elif kind == "id":
            if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
                if tokens[position + 3] == ("sym", ":"):
                    width = (int(tokens[position + 2][1]), int(tokens[position + 4][1]))
                    bits.extend(expand(value, width))
                    position += 6
                else:
                    bits.append(f"{value}[{tokens[position + 2][1]}]")
                    position += 4
            else:
                bits.extend(expand(value, netlist.widths.get(value)))
                position += 1
        else:
            raise ValueError(f"cannot read connection {tokens}")
    return bits


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

# Patterns are drawn in blocks of different density, so that wide decodes
# and their complements are hit as well as balanced logic.
BLOCK_DENSITY = [(1, 0), (1, 0), (1, 0), (1, 0), (3, 0), (3, 1), (5, 0), (5, 1)]


def leaf_value(key, width, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = random.Random(int.from_bytes(digest[:8], "little"))
    block = width // len(BLOCK_DENSITY)
    value = 0
    for index, (draws, dense) in enumerate(BLOCK_DENSITY):
        word = generator.getrandbits(block)
        for _ in range(draws - 1):
            other = generator.getrandbits(block)
            word = word | other if dense else word & other
        value |= word << (index * block)
    return value


class Design:
    """A flat netlist with drivers, loads and the compiled cell functions."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown.add(instance.cell)
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                way = cell.direction.get(pin, cell.direction.get(base))
                if net in (0, 1):
                    continue
                if way == "output":
                    if net in self.driver:
                        raise ValueError(f"{label}: net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                elif way == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
        if self.unknown:
            raise ValueError(f"{label}: no Liberty for {', '.join(sorted(self.unknown))}")
        self.compiled = {}
        for cell in cells.values():
            names = cell.inputs + ["IQ", "IQ_N"]
            for pin, text in cell.function.items():
                body = compile_function(text, names)
                self.compiled[(cell.name, pin)] = eval(f"lambda v, M: {body}")

    def is_leaf_cell(self, cell):
        return cell.kind != "comb" or not cell.function


class Simulation:
    """Values of every net over the patterns, with some inputs held."""

    def __init__(self, design, width, seed, held):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.values = {}

    def leaf(self, key):
        return leaf_value(key, self.width, self.seed)

    def net(self, net):
        if net == 0:
            return 0
        if net == 1:
            return self.mask
        if net in self.values:
            return self.values[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                value = self.held.get(pin)
                self.values[current] = self.mask * value if value is not None else self.leaf(("port", pin))
                stack.pop()
                continue
            if name == "assign":
                if pin in (0, 1) or pin in self.values:
                    self.values[current] = self.net(pin) if pin in (0, 1) else self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            instance = self.design.netlist.instances[name]
            cell = self.design.cells[instance.cell]
            if self.design.is_leaf_cell(cell):
                self.values[current] = self.leaf_pin(instance, cell, pin)
                stack.pop()
                continue
            missing = [instance.pins.get(p) for p in cell.inputs
                       if instance.pins.get(p) not in (None, 0, 1) and instance.pins.get(p) not in self.values]
            if missing:
                if any(item in expanded for item in missing):
                    raise ValueError(f"{self.design.label}: combinational loop through {current}")
                expanded.add(current)
                stack.extend(missing)
                continue
            inputs = [self.net(instance.pins.get(p, 0)) for p in cell.inputs] + [0, 0]
            for out in cell.outputs:
                if out in instance.pins and (cell.name, out) in self.design.compiled:
                    self.values[instance.pins[out]] = self.design.compiled[(cell.name, out)](inputs, self.mask)
            stack.pop()
        return self.values[net]

    def leaf_pin(self, instance, cell, pin):
        text = cell.function.get(pin, "")
        if cell.kind in ("ff", "latch") and text in ("IQ", "IQ_N"):
            state = self.leaf(("state", instance.name))
            return state if text == "IQ" else self.mask ^ state
        return self.leaf(("pin", instance.name, pin))

    def expression(self, instance, text):
        """A state expression of a register (next state, clear, preset)."""
        cell = self.design.cells[instance.cell]
        function = self.design.compiled.get((cell.name, "expression", text))
        if function is None:
            body = compile_function(text, cell.inputs + ["IQ", "IQ_N"])
            function = self.design.compiled[(cell.name, "expression", text)] = eval(f"lambda v, M: {body}")
        inputs = [self.net(instance.pins.get(p, 0)) for p in cell.inputs] + [0, 0]
        return function(inputs, self.mask)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------


def endpoints(design, simulation, skip_ports):
    """Every point that the two designs must agree on, with its value."""
    found = {}
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.cell]
        if cell.kind in ("ff", "latch"):
            data = cell.state.get("next_state") or cell.state.get("data_in")
            found[("data", instance.name)] = simulation.expression(instance, data)
            for key in ("clear", "preset"):
                if key in cell.state:
                    found[(key, instance.name)] = simulation.expression(instance, cell.state[key])
            clock = cell.state.get("clocked_on") or cell.state.get("enable")
            found[("clock", instance.name)] = simulation.expression(instance, clock)
        elif cell.kind == "gate":
            enable = 0
            for pin in cell.gate_pins:
                enable |= simulation.net(instance.pins.get(pin, 0))
            found[("enable", instance.name)] = enable
            found[("clock", instance.name)] = simulation.net(instance.pins.get(cell.clock_pin, 0))
        elif cell.kind != "comb" or not cell.function:
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if cell.direction.get(pin, cell.direction.get(base)) == "input":
                    found[("pin", instance.name, pin)] = simulation.net(net)
    for port in design.netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            found[("port", port)] = simulation.net(port)
    return found


def is_buffer(cell, pin):
    return len(cell.inputs) == 1 and cell.function.get(pin, "").strip("() ") == cell.inputs[0]


def popcount(value):
    return bin(value).count("1")


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, old_free, new_free, width, min_ones):
        self.old = old
        self.new = new
        self.old_free = old_free
        self.new_free = new_free
        self.width = width
        self.min_ones = min_ones
        self.reused = {}
        self.created = {}
        self.cells = []
        self.by_value = {}
        self.select_limit = 64
        self.inverter = "sky130_fd_sc_hd__inv_1"
        for net in list(old.driver):
            value = old_free.net(net)
            ones = popcount(value)
            if min(ones, width - ones) < min_ones:
                continue
            self.by_value.setdefault(value, []).append(net)

    def choose(self, candidates, near=""):
        """Among equal nets of A, one that already reaches the module given
        by the prefix near, and then one that a gate, register or port
        drives before a buffer's or inverter pair's."""
        def rank(net):
            reaches = bool(near) and any(name.startswith(near) for name, _ in self.old.loads.get(net, []))
            name, pin = self.old.driver[net]
            if name in ("port", "assign"):
                return (not reaches, 0, net)
            cell = self.old.cells[self.old.netlist.instances[name].cell]
            return (not reaches, 1 if is_buffer(cell, pin) else 0, net)
        return min(candidates, key=rank)

    def net_for(self, net):
        """The net of A that carries B's net, copying B's gates as needed."""
        order = [net]
        expanded = set()
        while order:
            current = order[-1]
            if current in self.reused or current in self.created:
                order.pop()
                continue
            value = self.new_free.net(current)
            candidates = self.by_value.get(value)
            if candidates:
                self.reused[current] = self.choose(candidates)
                order.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] in ("port", "assign"):
                raise ValueError(f"B net {current} ({driver}) has no equal net in A and cannot be copied")
            instance = self.new.netlist.instances[driver[0]]
            cell = self.new.cells[instance.cell]
            if self.new.is_leaf_cell(cell):
                raise ValueError(f"B net {current} comes from {cell.kind} {instance.name}, which has no equal in A")
            pending = [instance.pins[p] for p in cell.inputs
                       if instance.pins.get(p) not in (None, 0, 1)
                       and instance.pins[p] not in self.reused and instance.pins[p] not in self.created]
            if pending:
                if any(item in expanded for item in pending):
                    raise ValueError(f"loop through B net {current}")
                expanded.add(current)
                order.extend(pending)
                continue
            self.copy(instance, cell)
            order.pop()
        return self.reused.get(net) or self.created[net]

    def one_cell_nets(self, new_net, depth=5, limit=200):
        """B nets near the top of new_net's cone that one copied cell gives
        from nets of A, as candidate selects."""
        found = {}
        frontier = [new_net]
        seen = {new_net}
        for _ in range(depth):
            following = []
            for net in frontier:
                driver = self.new.driver.get(net)
                if driver is None or driver[0] in ("port", "assign"):
                    continue
                instance = self.new.netlist.instances[driver[0]]
                cell = self.new.cells[instance.cell]
                if self.new.is_leaf_cell(cell):
                    continue
                for pin in cell.inputs:
                    source = instance.pins.get(pin)
                    if source in (None, 0, 1) or source in seen:
                        continue
                    seen.add(source)
                    following.append(source)
            for net in following:
                value = self.new_free.net(net)
                ones = popcount(value)
                if value in self.by_value or min(ones, self.width - ones) < self.min_ones:
                    continue
                driver = self.new.driver.get(net)
                if driver is None or driver[0] in ("port", "assign"):
                    continue
                instance = self.new.netlist.instances[driver[0]]
                cell = self.new.cells[instance.cell]
                if self.new.is_leaf_cell(cell):
                    continue
                inputs = [instance.pins.get(pin) for pin in cell.inputs]
                if all(source in (0, 1) or source in self.reused or source in self.created
                       or self.new_free.net(source) in self.by_value for source in inputs if source is not None):
                    found.setdefault(value, net)
                if len(found) >= limit:
                    return found
            frontier = following
        return found

    def register_leaves(self, new_net, limit=64):
        """Registers and ports in new_net's cone that have an equal net in
        A, nearest first, with their values and A nets."""
        leaves = []
        frontier = [new_net]
        seen = {new_net}
        while frontier and len(leaves) < limit:
            following = []
            for net in frontier:
                driver = self.new.driver.get(net)
                if driver is None:
                    continue
                if driver[0] in ("port", "assign") or self.new.is_leaf_cell(
                        self.new.cells[self.new.netlist.instances[driver[0]].cell]):
                    value = self.new_free.net(net)
                    if value in self.by_value:
                        leaves.append((value, self.choose(self.by_value[value])))
                    continue
                instance = self.new.netlist.instances[driver[0]]
                for pin in self.new.cells[instance.cell].inputs:
                    source = instance.pins.get(pin)
                    if source in (None, 0, 1) or source in seen:
                        continue
                    seen.add(source)
                    following.append(source)
            frontier = following
        return leaves[:limit]

    def resubstitute(self, new_net, old_net, library, near=""):
        """One cell that gives B's function from the old one and at most two
        nets of A that select where it changes, where such a cell exists."""
        target = self.new_free.net(new_net)
        before = self.old_free.net(old_net)
        mask = self.old_free.mask
        change = target ^ before
        if not change:
            return None

        # The first select must meet the change, with B's function constant
        # where it is set; the second does the same where the first is clear.
        # Besides nets of A, a net of B that one copied cell gives may
        # select, and so may an OR or AND of two registers of the cone
        extra = [(value, ("copy", net)) for value, net in self.one_cell_nets(new_net).items()]
        known = set(self.by_value) | {value for value, _ in extra}
        leaves = self.register_leaves(new_net)
        for first in range(len(leaves)):
            for second in range(first + 1, len(leaves)):
                (value_a, net_a), (value_b, net_b) = leaves[first], leaves[second]
                for kind, value in (("or", value_a | value_b), ("and", value_a & value_b)):
                    ones = popcount(value)
                    if value in known or min(ones, self.width - ones) < self.min_ones:
                        continue
                    known.add(value)
                    extra.append((value, ("gate", kind, net_a, net_b)))

        def selects_within(region):
            scored = []
            pool = [(value, self.choose(nets, near)) for value, nets in self.by_value.items()] + extra
            for value, chosen in pool:
                inside = value & region
                if inside & change and (target & inside == 0 or target & inside == inside):
                    scored.append((-popcount(inside & change), -popcount(value), value, chosen))
            scored.sort(key=lambda item: item[:2])
            return [(net, value) for _, _, value, net in scored[:self.select_limit]]

        values = {}
        choices = []
        for first, value in selects_within(mask):
            values[first] = value
            choices.append((first,))
        for first, value in list(values.items())[:self.select_limit // 8]:
            for second, other in selects_within(mask ^ value):
                if second != first:
                    values[second] = other
                    choices.append((first, second))
        fits = []
        for choice in choices:
            table = {}
            for assignment in range(1 << len(choice)):
                where = mask
                for position, net in enumerate(choice):
                    bit = (assignment >> position) & 1
                    where &= values[net] if bit else mask ^ values[net]
                if popcount(where) < self.min_ones:
                    continue
                part = target & where
                if part == before & where:
                    table[assignment] = "old"
                elif part == 0:
                    table[assignment] = 0
                elif part == where:
                    table[assignment] = 1
                else:
                    break
            else:
                if any(form == "old" for form in table.values()) and len(table) > 1:
                    fits.append((choice, table))

        # A select may enter inverted, from an equal net of A or else
        # through a new inverter
        for allow_inverter in (False, True):
            for choice, table in fits:
                for flips in range(1 << len(choice)):
                    nets = []
                    for position, net in enumerate(choice):
                        if not (flips >> position) & 1:
                            nets.append(net)
                            continue
                        complement = self.by_value.get(mask ^ values[net])
                        if complement:
                            nets.append(self.choose(complement, near))
                        elif allow_inverter:
                            nets.append(("invert", net))
                        else:
                            break
                    else:
                        flipped = {assignment ^ flips: form for assignment, form in table.items()}
                        found = self.match_cell(tuple(nets), flipped, library)
                        if found:
                            master, pins = found
                            def materialize(net):
                                if isinstance(net, tuple) and net[0] == "copy":
                                    return self.net_for(net[1])
                                if isinstance(net, tuple) and net[0] == "gate":
                                    master = f"sky130_fd_sc_hd__{net[1]}2_1"
                                    return self.add_cell(master, f"{net[1]} of A nets {net[2]}, {net[3]}",
                                                         {"A": net[2], "B": net[3], "X": None})
                                return net
                            for pin, net in pins.items():
                                if net == "old":
                                    pins[pin] = old_net
                                elif isinstance(net, tuple) and net[0] == "invert":
                                    source = materialize(net[1])
                                    pins[pin] = self.add_cell(self.inverter, f"net {source} inverted",
                                                              {"A": source, "Y": None})
                                else:
                                    pins[pin] = materialize(net)
                            selects = [str(net) if not isinstance(net, tuple) else " ".join(map(str, net[1:])) for net in nets]
                            return self.add_cell(master, f"B net {new_net} from old net {old_net} "
                                                         f"and select {', '.join(selects)}", pins)
        return None

    def match_cell(self, choice, table, library):
        """The smallest library cell whose truth table fits, with don't-cares
        where no pattern reached."""
        signals = list(choice) + ["old"]
        for cell in library:
            inputs = cell.inputs
            if len(inputs) != len(signals):
                continue
            output = cell.outputs[0]
            function = self.old.compiled[(cell.name, output)]
            for order in permutations(signals):
                fits = True
                for assignment, form in table.items():
                    rows = [0, 1] if form == "old" else [form]
                    for old_value in [0, 1]:
                        value = {net: (assignment >> position) & 1 for position, net in enumerate(choice)}
                        value["old"] = old_value
                        expected = old_value if form == "old" else form
                        result = function([value[name] for name in order] + [0, 0], 1) & 1
                        if result != expected:
                            fits = False
                            break
                    if not fits:
                        break
                if fits:
                    return cell.name, dict(zip(inputs + [output], list(order) + [None]))
        return None

    def add_cell(self, master, origin, pins):
        number = len(self.cells)
        name = f"eco_{number}"
        cell = self.old.cells[master]
        output = cell.outputs[0]
        created = ("new", f"eco_net_{number}_{output.lower()}")
        pins = {pin: (created if pin == output else net) for pin, net in pins.items()}
        self.cells.append((name, master, origin, pins))
        return created

    def copy(self, instance, cell):
        number = len(self.cells)
        name = f"eco_{number}"
        pins = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net in (0, 1):
                raise ValueError(f"constant input on B cell {instance.name}")
            if net is not None:
                pins[pin] = self.reused.get(net) or self.created[net]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and net not in (0, 1):
                self.created[net] = ("new", f"eco_net_{number}_{pin.lower()}")
                pins[pin] = self.created[net]
        self.cells.append((name, cell.name, f"copy of B cell {instance.name}", pins))


def net_reference(design, net):
    """Tcl that finds a net of A in the database, by its driver."""
    if isinstance(net, tuple):
        return f"$patch_net({net[1]})"
    name, pin = design.driver[net]
    if name == "port":
        return f"[[$block findBTerm {tcl_word(pin)}] getNet]"
    return f"[[[$block findInst {tcl_word(odb_name(name))}] findITerm {tcl_word(pin)}] getNet]"


def write_tcl(path, patch, changes, sources):
    old = patch.old
    lines = [
        "# " + "=" * 75,
        f"# {pathlib.Path(path).name}: functional patch of the routed block",
        "# " + "=" * 75,
        "",
        f"# Written by scripts/eco_patch.py from {sources[0]} and {sources[1]}.",
        "",
        "set block [ord::get_db_block]",
        "set db    [ord::get_db]",
        "",
    ]
    used = sorted({net for _, _, _, pins in patch.cells for net in pins.values() if not isinstance(net, tuple)}
                  | {target for _, target, _ in changes if not isinstance(target, tuple)})
    tags = {}
    if used:
        lines.append("# Nets of the block that the patch reads")
        for index, net in enumerate(used):
            tags[net] = f"a{index}"
            lines.append(f"set patch_net(a{index}) {net_reference(old, net)}")
        lines.append("")

    def ref(net):
        return f"$patch_net({net[1]})" if isinstance(net, tuple) else f"$patch_net({tags[net]})"

    if patch.cells:
        lines.append("# New nets")
        for name, _, _, pins in patch.cells:
            for net in pins.values():
                if isinstance(net, tuple) and net[1].startswith(f"eco_net_{name[4:]}_"):
                    lines.append(f"set patch_net({net[1]}) [odb::dbNet_create $block {net[1]}]")
        lines.append("")
        lines.append("# New cells, each with the B cell it copies")
        for name, master, origin, pins in patch.cells:
            lines.append(f"# {origin}")
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
            for pin, net in pins.items():
                lines.append(f"[$inst findITerm {pin}] connect {ref(net)}")
        lines.append("")

    lines.append("# Changed registers, gates, macro pins and ports. A port buffer is")
    lines.append("# dont_touch for the repairs and is freed for its own edit only.")
    lines.append("set eco_endpoints {}")
    for endpoint, target, _ in changes:
        if endpoint[0] == "port":
            port = endpoint[1]
            lines.append(f"set bterm [$block findBTerm {tcl_word(port)}]")
            lines.append(f"set port_net [$bterm getNet]")
            lines.append("$bterm disconnect")
            lines.append(f"$bterm connect {ref(target)}")
            lines.append(f"lappend eco_endpoints [list port {tcl_word(port)} $port_net]")
            continue
        instance, pin = endpoint[1], endpoint[2]
        lines.append(f"set inst [$block findInst {tcl_word(odb_name(instance))}]")
        lines.append("set iterm [$inst findITerm " + tcl_word(pin) + "]")
        lines.append("set old_net [$iterm getNet]")
        lines.append("set kept [list [$inst isDoNotTouch] [$old_net isDoNotTouch]]")
        lines.append("$inst setDoNotTouch 0")
        lines.append("$old_net setDoNotTouch 0")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {ref(target)}")
        lines.append("$inst setDoNotTouch [lindex $kept 0]")
        lines.append("$old_net setDoNotTouch [lindex $kept 1]")
        lines.append(f"lappend eco_endpoints [list pin {tcl_word(odb_name(instance) + '/' + pin)} $old_net]")
    lines.append("")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def data_pin(cell):
    """The pin that carries a register's functional data."""
    text = cell.state.get("next_state") or cell.state.get("data_in") or ""
    return "D" if "D" in cell.inputs and re.search(r"\bD\b", text) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="revision A's final netlist")
    parser.add_argument("new", help="revision B's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", required=True, help="changed pins and ports, one a line, for timing")
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"],
                        help="PORT=VALUE held while the functions are compared")
    parser.add_argument("--skip-port", action="append", default=[r"scan_out\[\d+\]"],
                        help="output ports that are not compared (regular expression)")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--min-ones", type=int, default=16,
                        help="a net of A is reused only if at least this many patterns differ from a constant")
    parser.add_argument("--seed", default="dtu")
    parser.add_argument("--dont-use", action="append",
                        default=[r".*__(probe|lpflow|dly|clkdly|clkbuf|clkinv).*", r".*__and2_0"],
                        help="masters that a resubstituted cell may not use (regular expression)")
    args = parser.parse_args()

    width = args.patterns - args.patterns % len(BLOCK_DENSITY)
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        held[port] = int(value)

    cells = read_liberty(args.liberty)
    old = Design(read_verilog(args.old), cells, "A")
    new = Design(read_verilog(args.new), cells, "B")

    old_held = Simulation(old, width, args.seed, held)
    new_held = Simulation(new, width, args.seed, held)
    old_free = Simulation(old, width, args.seed, {})
    new_free = Simulation(new, width, args.seed, {})

    old_points = endpoints(old, old_held, args.skip_port)
    new_points = endpoints(new, new_held, args.skip_port)

    report = []
    errors = []
    only_new = sorted(set(new_points) - set(old_points))
    only_old = sorted(set(old_points) - set(new_points))
    for key in only_new:
        errors.append(f"only in B: {' '.join(key)}")
    sequential_old = {key[1] for key in only_old if key[0] in ("data", "enable")}

    changes = []
    differing = []
    for key in sorted(set(old_points) & set(new_points)):
        if old_points[key] == new_points[key]:
            continue
        differing.append(key)
        kind = key[0]
        if kind == "data":
            old_instance = old.netlist.instances[key[1]]
            new_instance = new.netlist.instances[key[1]]
            new_cell = cells[new_instance.cell]
            if data_pin(cells[old_instance.cell]) != "D" or (new_cell.state.get("next_state") or new_cell.state.get("data_in")) != "D":
                errors.append(f"register {key[1]} changed, but its cells have no plain data pin")
                continue
            if old_held.net(old_instance.pins["D"]) != old_points[key]:
                errors.append(f"register {key[1]}: its D pin is not its next state with the held inputs")
                continue
            changes.append(((kind, key[1], "D"), new_instance.pins["D"]))
        elif kind == "enable":
            old_instance = old.netlist.instances[key[1]]
            new_instance = new.netlist.instances[key[1]]
            changes.append(((kind, key[1], "GATE"), new_instance.pins["GATE"]))
        elif kind == "pin":
            new_instance = new.netlist.instances[key[1]]
            changes.append((key, new_instance.pins[key[2]]))
        elif kind == "port":
            # A port behind its own buffer is mended at the buffer's input,
            # so that the buffer still drives the pin
            driver = old.driver.get(key[1])
            if driver and driver[0] not in ("port", "assign"):
                instance = old.netlist.instances[driver[0]]
                cell = cells[instance.cell]
                if is_buffer(cell, driver[1]) and not old.loads.get(key[1]):
                    changes.append((("buffer", instance.name, cell.inputs[0]), key[1]))
                    continue
            changes.append((key, key[1]))
        else:
            errors.append(f"{kind} of {key[1]} changed, which a patch does not mend")

    patch = Patch(old, new, old_free, new_free, width, args.min_ones)
    library = sorted((cell for cell in cells.values()
                      if cell.kind == "comb" and len(cell.outputs) == 1 and cell.function and cell.inputs
                      and cell.name.endswith("_1")
                      and not any(re.fullmatch(pattern, cell.name) for pattern in args.dont_use)),
                     key=lambda cell: (len(cell.inputs), cell.area, cell.name))
    port_buffers = {endpoint[1] for endpoint, _ in changes if endpoint[0] == "buffer"}
    resolved = []
    for endpoint, net in changes:
        target = None
        if endpoint[0] != "port":
            old_net = old.netlist.instances[endpoint[1]].pins[endpoint[2]]
            near = endpoint[1].rsplit(".", 1)[0] + "." if "." in endpoint[1] else ""
            target = patch.resubstitute(net, old_net, library, near)
        if target is None:
            target = patch.net_for(net)
        resolved.append((endpoint if endpoint[0] == "port" else ("pin", endpoint[1], endpoint[2]), target, net))

    write_tcl(args.tcl, patch, resolved, (args.old, args.new))
    points = [f"port {net}" if endpoint[0] == "port" or endpoint[1] in port_buffers
              else f"pin {odb_name(endpoint[1])}/{endpoint[2]}" for endpoint, _, net in resolved]
    pathlib.Path(args.points).write_text("".join(line + "\n" for line in points))

    reused = sorted({(b_net, a_net) for b_net, a_net in patch.reused.items()})
    report.append(f"A: {args.old}, {len(old.netlist.instances)} cells")
    report.append(f"B: {args.new}, {len(new.netlist.instances)} cells")
    report.append(f"patterns {width}, held {', '.join(args.hold)}, seed {args.seed}")
    report.append(f"points compared {len(set(old_points) & set(new_points))}, changed {len(differing)}")
    if sequential_old:
        report.append(f"registers and gates of A only, taken as free inputs: {len(sequential_old)}")
        for name in sorted(sequential_old):
            report.append(f"  {name}")
    report.append("Matches rest on equal values over the patterns only: a reused net")
    report.append("equals its B net, and a cell from an old net and its selects gives")
    report.append("B's values. The equivalence proof of the final netlist settles them.")
    report.append("")
    report.append("Changed points")
    for endpoint, target, net in resolved:
        shown = target[1] if isinstance(target, tuple) else f"A net {target} (reused)"
        report.append(f"  {' '.join(endpoint[1:])}  <- {shown}  (B net {net})")
    report.append("")
    report.append(f"Cells added {len(patch.cells)}")
    for name, master, origin, pins in patch.cells:
        report.append(f"  {name:10s} {master:34s} {origin}")
    report.append("")
    report.append(f"Nets reused {len(reused)} (B net = A net by {width} patterns, test inputs free)")
    for b_net, a_net in reused:
        report.append(f"  {b_net} = {a_net}")
    for error in errors:
        report.append(f"error: {error}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco patch: {len(differing)} changed points, {len(patch.cells)} cells added, {len(reused)} nets reused")
    for error in errors:
        print(f"eco patch: error: {error}", file=sys.stderr)
    if not differing:
        print("eco patch: error: the two netlists agree everywhere", file=sys.stderr)
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
