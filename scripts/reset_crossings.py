#!/usr/bin/env python3
# ===========================================================================
# reset_crossings.py: asynchronously reset sources of clock crossings
# ===========================================================================

import argparse
import collections
import json
import os
import subprocess
import sys

CELL_LIBERTY  = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO_LIBERTY = "sky130A/libs.ref/sky130_sram_macros/lib/{}_TT_1p8V_25C.lib"

# Kit cells: clock gates as (clock in, gated clock, enables), tie cells
CLOCK_GATES = {"sky130_fd_sc_hd__sdlclkp_4": ("CLK", "GCLK", ("GATE", "SCE"))}
TIE_CELLS   = {"sky130_fd_sc_hd__conb_1"}
TEST_PORTS  = {"test_mode", "scan_en"}

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$aldff", "$aldffe", "$dffsr", "$dffsre"}
FLOP_DATA  = ("D", "EN", "SRST", "AD")
FLOP_RESET = ("ARST", "ALOAD", "SET", "CLR")
BUFFERS    = {"$not", "$pos", "$buf"}
BITWISE    = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bwmux"}
LOGIC      = BITWISE | {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux"}

ALLOW_UNRESET = "source without asynchronous reset"
ALLOW_SYNC    = "first stage of a synchronizer"


class Unchecked(Exception):
    pass


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def elaborate(design_path, base, out):
    design = json.load(open(design_path))
    files = [os.path.normpath(os.path.join(base, name)) for name in design["files"]]
    libraries = [CELL_LIBERTY] + [MACRO_LIBERTY.format(name) for name in design.get("macros", [])]
    libraries = [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), name) for name in libraries]
    missing = [name for name in files + libraries if not os.path.isfile(name)]
    if missing:
        raise Unchecked("missing " + " ".join(missing))

    options = [f"-D {name}" for name in design.get("defines", [])]
    options += [f"-I {os.path.join(base, name)}" for name in design.get("inc", [])]
    netlist = os.path.join(out, "elaborated.json")
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -lib {library}\n")
        file.write(f"read_slang --top {design['top']} {' '.join(options + files)}\n")
        file.write(f"hierarchy -top {design['top']}\n"
                   "proc\nflatten\nopt_clean\n"
                   f"write_json {netlist}\n")

    log = os.path.join(out, "elaborate.log")
    run = subprocess.run(["yosys", "-q", "-l", log, script], env=dict(os.environ, TMPDIR="/tmp"),
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        raise Unchecked(f"Yosys stopped, see {log}\n" + run.stdout[-2000:])
    return design, json.load(open(netlist))["modules"][design["top"]]


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------

class Element:
    def __init__(self, name, kind, outputs, clock, inputs, reset_bits):
        self.name, self.kind = name, kind
        self.outputs, self.clock, self.inputs, self.reset_bits = outputs, clock, inputs, reset_bits
        self.domain, self.reset, self.gates = None, None, []


class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.ports = {bit: name for name, port in module["ports"].items()
                      if port["direction"] == "input" for bit in port["bits"]}
        self.outputs = {bit for port in module["ports"].values()
                        if port["direction"] != "input" for bit in port["bits"]}
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if not net["hide_name"]:
                for bit in net["bits"]:
                    self.names[bit].append((name, net["bits"]))

        self.driver, self.readers = {}, collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))

        # Registers, memories and macros, and the logic between them
        self.elements, self.source, self.logic = [], {}, {}
        memories = {}
        for name, cell in sorted(self.cells.items()):
            kind, pins = cell["type"], cell["connections"]
            if kind in FLOPS:
                register = name.removeprefix("$driver$") if name.startswith("$driver$") \
                    else self.net_name(pins["Q"], name)
                self.add(register, "register", pins["Q"], pins["CLK"],
                         [bit for pin in FLOP_DATA for bit in pins.get(pin, [])],
                         [bit for pin in FLOP_RESET for bit in pins.get(pin, [])])
            elif kind in macros:
                directions = cell["port_directions"]
                self.add(name, "macro",
                         [bit for pin, bits in pins.items() if directions[pin] == "output" for bit in bits],
                         [bit for pin, bits in pins.items() if pin.startswith("clk") for bit in bits],
                         [bit for pin, bits in pins.items()
                          if directions[pin] == "input" and not pin.startswith("clk") for bit in bits], [])
            elif kind in ("$memwr_v2", "$memrd_v2"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                if memory not in memories:
                    memories[memory] = self.add(memory, "memory", [], [], [], [])
                clocked = int(cell["parameters"]["CLK_ENABLE"], 2)
                if kind == "$memwr_v2" and clocked:
                    memories[memory].clock += pins["CLK"]
                    memories[memory].inputs += pins["ADDR"] + pins["DATA"] + pins["EN"]
                elif kind == "$memrd_v2" and not clocked:
                    for bit in pins["DATA"]:
                        self.source[bit] = memories[memory]
                        self.logic[bit] = pins["ADDR"] + pins["EN"]
                else:
                    raise Unchecked(f"{name}: {kind} port of {memory} with an unexpected clock")
            elif kind in LOGIC:
                self.add_logic(cell)
            elif kind not in CLOCK_GATES and kind not in TIE_CELLS:
                raise Unchecked(f"{name}: unknown cell {kind}")

    def add(self, name, kind, outputs, clock, inputs, reset_bits):
        element = Element(name, kind, outputs, clock, inputs, reset_bits)
        for bit in outputs:
            self.source[bit] = element
        self.elements.append(element)
        return element

    def net_name(self, bits, fallback):
        named = [(name, net) for bit in bits for name, net in self.names.get(bit, [])]
        for name, net in named:
            if net == bits:
                return name
        return min(named, key=lambda item: (len(item[0]), item[0]))[0] if named else fallback

    # Bitwise cells read the same bit of each operand, the others every bit
    def add_logic(self, cell):
        pins, parameters = cell["connections"], cell["parameters"]
        inputs = {pin: bits for pin, bits in pins.items() if cell["port_directions"][pin] == "input"}
        for index, bit in enumerate(pins["Y"]):
            if cell["type"] not in BITWISE:
                self.logic[bit] = [bit for bits in inputs.values() for bit in bits]
                continue
            width = len(pins["Y"])
            reads = []
            for pin, bits in inputs.items():
                if pin == "S" and cell["type"] != "$bwmux":
                    reads += bits
                elif pin == "B" and cell["type"] == "$pmux":
                    reads += bits[index::width]
                elif index < len(bits):
                    reads.append(bits[index])
                elif bits and int(parameters.get(pin + "_SIGNED", "0"), 2):
                    reads.append(bits[-1])
            self.logic[bit] = reads

    # Clock: through buffers, clock gates and test-mode muxes to a port
    def trace_clock(self, element):
        domains = set()
        for bit in element.clock:
            start = bit
            while bit not in self.ports:
                cell, pin, index = self.driver.get(bit, (None, None, None))
                kind = self.cells[cell]["type"] if cell else None
                if kind in CLOCK_GATES and pin == CLOCK_GATES[kind][1]:
                    element.gates.append(cell)
                    bit = self.cells[cell]["connections"][CLOCK_GATES[kind][0]][0]
                else:
                    bit = self.through(cell, index)
                if bit is None:
                    raise Unchecked(f"{element.name}: clock {self.net_name([start], start)} reaches no clock port")
            domains.add(self.ports[bit])
        if len(domains) != 1:
            raise Unchecked(f"{element.name}: clock from {sorted(domains) or 'nothing'}")
        element.domain = domains.pop()
        for gate in element.gates:
            pins = self.cells[gate]["connections"]
            element.inputs += [bit for pin in CLOCK_GATES[self.cells[gate]["type"]][2] for bit in pins[pin]]

    # Reset: through buffers and test-mode muxes to a port, or to a
    # register named by its instance (a reset synchronizer)
    def trace_reset(self, element):
        resets = set()
        for bit in element.reset_bits:
            start = bit
            while bit not in self.ports and bit not in self.source and bit not in ("0", "1"):
                cell, pin, index = self.driver.get(bit, (None, None, None))
                bit = self.through(cell, index)
                if bit is None:
                    raise Unchecked(f"{element.name}: reset {self.net_name([start], start)}"
                                    " reaches neither a port nor a register")
            if bit in self.ports:
                resets.add(self.ports[bit])
            elif bit in self.source:
                resets.add(self.source[bit].name.rpartition(".")[0] or self.source[bit].name)
        element.reset = " ".join(sorted(resets)) or None

    # One step back through a buffer, or through the functional leg of a
    # mux whose select is a test port
    def through(self, cell, index):
        if cell is None:
            return None
        kind, pins = self.cells[cell]["type"], self.cells[cell]["connections"]
        if kind in BUFFERS:
            return pins["A"][index]
        if kind == "$mux" and all(self.ports.get(bit) in TEST_PORTS for bit in pins["S"]):
            return pins["A"][index]
        return None

    # Registers, memories and macros that each bit reads through logic
    def cones(self):
        cone, open_bits = {}, set()
        for start in self.logic:
            stack = [(start, iter(self.logic[start]))]
            open_bits.add(start)
            while stack:
                bit, reads = stack[-1]
                read = next(reads, None)
                if read is None:
                    stack.pop()
                    open_bits.discard(bit)
                    found = {self.source[bit]} if bit in self.source else set()
                    cone[bit] = frozenset(found.union(*(cone[read] for read in self.logic[bit])))
                elif read in open_bits:
                    raise Unchecked(f"combinational loop through {self.net_name([read], read)}")
                elif read not in cone:
                    if read in self.logic:
                        stack.append((read, iter(self.logic[read])))
                        open_bits.add(read)
                    else:
                        cone[read] = frozenset({self.source[read]} if read in self.source else ())
        return lambda bit: cone.get(bit) or ({self.source[bit]} if bit in self.source else set())

    # A first stage takes its data straight from a register or port, and
    # feeds one register of its own clock and nothing else
    def first_stage(self, element):
        if element.kind != "register" or not element.outputs:
            return False
        if any(bit in self.logic for bit in element.inputs):
            return False
        for bit in element.outputs:
            readers = self.readers.get(bit, [])
            if bit in self.outputs or len(readers) != 1:
                return False
            cell, pin, _ = readers[0]
            if self.cells[cell]["type"] not in FLOPS or pin != "D":
                return False
            second = self.source[self.cells[cell]["connections"]["Q"][0]]
            if second is element or second.domain != element.domain:
                return False
        return True


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(netlist, name, paths_file):
    for element in netlist.elements:
        netlist.trace_clock(element)
        netlist.trace_reset(element)

    registers = collections.Counter((element.domain, element.reset or "none", element.kind)
                                    for element in netlist.elements)
    print(f"{name}: registers, memories and macros by clock and asynchronous reset")
    print(f"  {'clock':<6} {'reset':<22} {'kind':<9} {'count':>6}")
    for (domain, reset, kind), count in sorted(registers.items()):
        print(f"  {domain:<6} {reset:<22} {kind:<9} {count:>6}")

    cone = netlist.cones()
    paths = []
    for reader in netlist.elements:
        sources = set().union(*(cone(bit) for bit in reader.inputs)) if reader.inputs else set()
        for source in sorted(sources, key=lambda element: element.name):
            if source.domain == reader.domain:
                continue
            if source.reset is None:
                verdict = ALLOW_UNRESET
            elif netlist.first_stage(reader):
                verdict = ALLOW_SYNC
            else:
                verdict = "VIOLATION"
            paths.append((verdict, source, reader))

    with open(paths_file, "w") as file:
        for verdict, source, reader in paths:
            file.write(f"{verdict:<34} {source.name} ({source.domain}, reset {source.reset or 'none'})"
                       f" -> {reader.name} ({reader.domain})\n")

    verdicts = collections.Counter(verdict for verdict, _, _ in paths)
    print(f"{name}: {len(paths)} cross-domain paths examined (listed in {paths_file})")
    for verdict in (ALLOW_UNRESET, ALLOW_SYNC):
        print(f"  allowed, {verdict:<34} {verdicts[verdict]:>5}")
    print(f"  {'violations':<43} {verdicts['VIOLATION']:>5}")

    for verdict, source, reader in paths:
        if verdict == ALLOW_SYNC:
            print(f"  allowed   {source.name} ({source.domain}, reset {source.reset})"
                  f" -> {reader.name} ({reader.domain}, first stage)")
    for verdict, source, reader in paths:
        if verdict == "VIOLATION":
            print(f"  VIOLATION {source.name} ({source.domain}, reset {source.reset})"
                  f" -> {reader.name} ({reader.domain})")
    return verdicts["VIOLATION"]


def main():
    parser = argparse.ArgumentParser(description="Clock crossings from asynchronously reset registers")
    parser.add_argument("design", help="design file (design.json or designs/*.json)")
    parser.add_argument("--base", default=".", help="folder that the design's file paths are relative to")
    parser.add_argument("--out", required=True, help="folder for the Yosys script, log, netlist and path list")
    parser.add_argument("--name", help="name in the report")
    args = parser.parse_args()
    name = args.name or os.path.basename(args.design)

    try:
        os.makedirs(args.out, exist_ok=True)
        design, module = elaborate(args.design, args.base, args.out)
        violations = check(Netlist(module, set(design.get("macros", []))), name,
                           os.path.join(args.out, "paths.txt"))
    except (Unchecked, OSError, ValueError, KeyError) as error:
        print(f"{name}: reset crossings not checked: {error}")
        return 2
    print(f"{name}: reset crossings {'pass' if violations == 0 else 'FAIL'}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
