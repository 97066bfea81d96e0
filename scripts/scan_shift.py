#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py: scan chain trace of a placed dtu netlist
# ===========================================================================

import argparse
import pathlib
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
CHAINS = 8

# Clock root of each chain
CHAIN_CLOCK = {chain: "clk" for chain in range(CHAINS - 1)}
CHAIN_CLOCK[CHAINS - 1] = "hclk"

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}

    @property
    def base(self):
        # sky130_fd_sc_hd__sdfrtp_1 -> sdfrtp
        short = self.cell[len(CELL_PREFIX):] if self.cell.startswith(CELL_PREFIX) else self.cell
        return re.sub(r"_\d+$", "", short)


class Netlist:
    def __init__(self, path, top):
        self.text = pathlib.Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._parse(top)

    def _tokens(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise ValueError(f"unexpected text at offset {position}: {self.text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(), match.start(), match.end()
        if position != len(self.text):
            raise ValueError(f"unexpected text at offset {position}")

    def _parse(self, top):
        tokens = list(self._tokens())
        index = 0
        in_top = False

        def statement_end(start):
            depth = 0
            for position in range(start, len(tokens)):
                value = tokens[position][1]
                if value in "({":
                    depth += 1
                elif value in ")}":
                    depth -= 1
                elif value == ";" and depth == 0:
                    return position
            raise ValueError("statement without ';'")

        while index < len(tokens):
            kind, value, _, _ = tokens[index]
            if value == "module":
                in_top = tokens[index + 1][1] == top
                index = statement_end(index) + 1
            elif value == "endmodule":
                in_top = False
                index += 1
            elif not in_top:
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                end = statement_end(index)
                self._declaration(tokens[index:end])
                index = end + 1
            elif value == "assign":
                end = statement_end(index)
                self._assign(tokens[index + 1:end])
                index = end + 1
            elif kind in ("name", "escaped"):
                end = statement_end(index)
                self._instance(tokens[index:end])
                index = end + 1
            else:
                index += 1

        if not self.ports:
            raise ValueError(f"no module {top}")

    def _declaration(self, tokens):
        direction = tokens[0][1]
        bits = None
        position = 1
        if tokens[position][1] == "wire":
            position += 1
        if tokens[position][1] == "[":
            msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        names = [token[1] for token in tokens[position:] if token[0] in ("name", "escaped")]
        if direction == "wire":
            return
        for name in names:
            nets = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            for net in nets:
                self.ports[net] = direction
                if direction == "input":
                    self.driver[net] = ("port", net)

    def _nets(self, tokens):
        # A pin's expression as a list of scalar nets, most significant first
        nets = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position][0], tokens[position][1]
            if value in "{},":
                position += 1
            elif kind == "number":
                nets.append("1'b?")
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1][1] == "[":
                nets.append(f"{value}[{tokens[position + 2][1]}]")
                position += 4
            else:
                nets.append(value)
                position += 1
        return nets

    def _assign(self, tokens):
        equals = next(position for position, token in enumerate(tokens) if token[1] == "=")
        left, right = self._nets(tokens[:equals]), self._nets(tokens[equals + 1:])
        for target, source in zip(left, right):
            instance = Instance("assign", f"assign {target}")
            instance.pins = {"A": source, "X": target}
            self.instances[instance.name] = instance
            self.driver[target] = (instance.name, "X")
            self.loads.setdefault(source, []).append((instance.name, "A"))

    def _instance(self, tokens):
        cell = tokens[0][1]
        position = 1
        if tokens[position][1] == "#":
            raise ValueError(f"parameterized instance of {cell} is not supported")
        name = tokens[position][1]
        instance = Instance(cell, name.rstrip())
        position += 2
        while position < len(tokens):
            if tokens[position][1] != ".":
                position += 1
                continue
            pin = tokens[position + 1][1]
            depth = 0
            start = position + 2
            for end in range(start, len(tokens)):
                if tokens[end][1] == "(":
                    depth += 1
                elif tokens[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            expression = tokens[start + 1:end]
            nets = self._nets(expression)
            instance.pins[pin] = nets[0] if len(nets) == 1 else nets
            instance.spans[pin] = (tokens[start][3], tokens[end][2])
            for net in nets:
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
            position = end + 1
        self.instances[instance.name] = instance


# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

def is_buffer(instance):
    return instance.cell == "assign" or re.match(r"(clk)?buf$|bufbuf$|dlygate|dlymetal|clkdlybuf", instance.base)


def is_inverter(instance):
    return re.match(r"(clk)?inv(lp)?$|bufinv$", instance.base)


def is_scan_flop(instance):
    return re.match(r"se?df", instance.base)


def is_flop(instance):
    return re.match(r"(s|se|e)?df|dl[xr]", instance.base)


def is_clock_gate(instance):
    return re.match(r"s?dlclkp", instance.base)


class TraceError(Exception):
    pass


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_roots = {}

    def through_buffers(self, net, clock=False):
        # Driver behind buffers, inverters and, for clocks, clock gates
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"combinational loop at {net}")
            seen.add(net)
            if net not in self.netlist.driver:
                raise TraceError(f"net {net} has no driver")
            name, pin = self.netlist.driver[net]
            if name == "port":
                return ("port", net), inverted
            instance = self.netlist.instances[name]
            if is_buffer(instance):
                net = instance.pins["A"]
            elif is_inverter(instance):
                net = instance.pins["A"]
                inverted = not inverted
            elif clock and is_clock_gate(instance):
                net = instance.pins["CLK"]
            else:
                return (instance, pin), inverted

    def clock_root(self, instance):
        net = instance.pins["CLK"]
        if net not in self.clock_roots:
            (source, pin), inverted = self.through_buffers(net, clock=True)
            if source != "port":
                raise TraceError(f"clock of {instance.name} comes from {source.cell} {source.name}")
            self.clock_roots[net] = (pin, inverted)
        return self.clock_roots[net]

    def through_port_gate(self, source, pin):
        # A scan port gate passes the chain while scan_en is high. Timing
        # repair may remap its AND into a NAND and an inverter.
        if source == "port" or source.base not in ("and2", "nand2"):
            return (source, pin), False
        enables = []
        for gate_pin in ("A", "B"):
            (enable, enable_pin), enable_inverted = self.through_buffers(source.pins[gate_pin])
            if enable == "port" and enable_pin == "scan_en" and not enable_inverted:
                enables.append(gate_pin)
        if len(enables) != 1:
            raise TraceError(f"gate {source.name} on a chain is not enabled by scan_en")
        gate_inverts = source.base == "nand2"
        data_pin = "B" if enables[0] == "A" else "A"
        (source, pin), inverted = self.through_buffers(source.pins[data_pin])
        return (source, pin), inverted != gate_inverts

    def chain(self, number):
        # Walk back from scan_out[k] through each flop's SCD to scan_in[k]
        flops = []
        seen = set()
        inversions = 0
        (source, pin), inverted = self.through_buffers(f"scan_out[{number}]")
        inversions += inverted
        (source, pin), inverted = self.through_port_gate(source, pin)
        inversions += inverted
        while source != "port":
            if not is_scan_flop(source):
                raise TraceError(f"chain passes through {source.cell} {source.name}")
            if source.name in seen:
                raise TraceError(f"chain loops at {source.name}")
            seen.add(source.name)
            flops.append(source)
            inversions += pin == "Q_N"
            (source, pin), inverted = self.through_buffers(source.pins["SCD"])
            inversions += inverted
            (source, pin), inverted = self.through_port_gate(source, pin)
            inversions += inverted
        if pin != f"scan_in[{number}]":
            raise TraceError(f"chain starts at port {pin}")
        flops.reverse()
        return flops, inversions % 2 == 1


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_chains(netlist):
    tracer = Tracer(netlist)
    results = []
    on_chain = {}

    for number in range(CHAINS):
        result = {"chain": number, "length": 0, "inverted": False, "clock": "-", "errors": []}
        results.append(result)
        try:
            flops, inverted = tracer.chain(number)
        except TraceError as error:
            result["errors"].append(f"broken: {error}")
            continue
        result["length"] = len(flops)
        result["inverted"] = inverted

        clocks = set()
        for flop in flops:
            on_chain[flop.name] = number
            try:
                root, clock_inverted = tracer.clock_root(flop)
                if clock_inverted:
                    result["errors"].append(f"{flop.name} is clocked by inverted {root}")
                clocks.add(root)
                (source, pin), enable_inverted = tracer.through_buffers(flop.pins["SCE"])
                if source != "port" or pin != "scan_en" or enable_inverted:
                    result["errors"].append(f"SCE of {flop.name} is not scan_en")
            except TraceError as error:
                result["errors"].append(str(error))
        result["clock"] = ",".join(sorted(clocks))
        if len(clocks) > 1:
            result["errors"].append(f"mixes clocks {result['clock']}")
        elif clocks and clocks != {CHAIN_CLOCK[number]}:
            result["errors"].append(f"clocked by {result['clock']}, not {CHAIN_CLOCK[number]}")

    # Chains of one clock are balanced to within a flop
    for clock in set(CHAIN_CLOCK.values()):
        lengths = sorted(result["length"] for result in results if CHAIN_CLOCK[result["chain"]] == clock)
        median = lengths[len(lengths) // 2]
        for result in results:
            if CHAIN_CLOCK[result["chain"]] == clock and result["length"] and abs(result["length"] - median) > 1:
                result["errors"].append(f"unbalanced: {result['length']} flops against {median} on the other {clock} chains")

    orphans = sorted(instance.name for instance in netlist.instances.values()
                     if is_flop(instance) and instance.name not in on_chain)
    return results, orphans


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", default="dtu")
    parser.add_argument("--plusargs", type=pathlib.Path, help="write chain lengths as plusargs here")
    parser.add_argument("--report", type=pathlib.Path, help="write each chain's flops here")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except ValueError as error:
        sys.exit(f"{args.netlist}: {error}")
    results, orphans = check_chains(netlist)

    print(f"{'chain':<6} {'clock':<9} {'length':>6}  result")
    for result in results:
        verdict = "FAIL" if result["errors"] else "traced"
        print(f"{result['chain']:<6} {result['clock']:<9} {result['length']:>6}  {verdict}")
        for error in result["errors"][:5]:
            print(f"       {error}")
        if len(result["errors"]) > 5:
            print(f"       and {len(result['errors']) - 5} more")
    flops = sum(result["length"] for result in results)
    print(f"{flops} flops on chains, {len(orphans)} on none")
    for name in orphans[:10]:
        print(f"       not on a chain: {name}")

    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        tracer = Tracer(netlist)
        with args.report.open("w") as report:
            for result in results:
                if result["errors"]:
                    continue
                for position, flop in enumerate(tracer.chain(result["chain"])[0]):
                    report.write(f"{result['chain']}\t{position}\t{flop.name}\n")

    failed = orphans or any(result["errors"] for result in results)
    print(f"scan trace {'FAIL' if failed else 'PASS'}")
    if args.plusargs and not failed:
        args.plusargs.parent.mkdir(parents=True, exist_ok=True)
        words = []
        for result in results:
            words.append(f"+length{result['chain']}={result['length']}")
            words.append(f"+inverted{result['chain']}={int(result['inverted'])}")
        args.plusargs.write_text(" ".join(words) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
