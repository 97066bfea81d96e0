#!/usr/bin/env python3
# ===========================================================================
# reset_paths.py: reset paths into handshake crossing registers
# ===========================================================================

import argparse
import collections
import os
import sys
import tomllib
import traceback

from reset_crossings import CLOCK_GATES, FLOPS, TIE_CELLS, Netlist, Unchecked, elaborate

# Flop pins read by one bit of the register, and by all of it
BIT_PINS  = ("D", "AD")
WORD_PINS = ("EN", "SRST")
CONSTANTS = {"0", "1", "x", "z"}

CLEAN     = "clean"
ALLOWED   = "allowed"
VIOLATION = "VIOLATION"


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

def read_rules(path):
    with open(path, "rb") as file:
        rules = tomllib.load(file)
    targets = rules.get("targets")
    if not targets or not all(isinstance(name, str) for name in targets):
        raise Unchecked(f"{path}: no list of target registers")

    exceptions = {}
    for entry in rules.get("exception", []):
        target, sources, reason = entry.get("target"), entry.get("sources"), entry.get("reason", "")
        if target not in targets:
            raise Unchecked(f"{path}: exception for {target}, which is no target")
        if not sources or not all(isinstance(name, str) for name in sources):
            raise Unchecked(f"{path}: exception for {target} names no source registers")
        if not isinstance(reason, str) or not reason.strip():
            raise Unchecked(f"{path}: exception for {target} gives no reason")
        if target in exceptions:
            raise Unchecked(f"{path}: two exceptions for {target}")
        exceptions[target] = set(sources)
    return targets, exceptions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Bits that drive asynchronous reset pins, back through buffers and
# test-mode muxes to their port or synchronizer, and the reset ports
def reset_nets(netlist, ports):
    nets = {bit for bit, name in netlist.ports.items() if name in ports}
    for element in netlist.elements:
        for bit in element.reset_bits:
            while bit is not None and bit not in CONSTANTS:
                nets.add(bit)
                if bit in netlist.ports or bit in netlist.source:
                    break
                cell, _, index = netlist.driver.get(bit, (None, None, None))
                bit = netlist.through(cell, index)
    return nets


# Flop cells of a register, each with the element that it belongs to
def register_cells(netlist, name):
    cells = []
    for _, cell in sorted(netlist.cells.items()):
        if cell["type"] in FLOPS:
            element = netlist.source.get(cell["connections"]["Q"][0])
            if element is not None and element.name == name:
                cells.append((cell, element))
    return cells


# Registers, ports and reset nets that a group of bits reads through logic.
# A reset net ends the trace, so the network behind it is not reported again.
def fan_in(netlist, bits, resets):
    seen, sources, ports, reset_reads = set(), set(), set(), set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in CONSTANTS or bit in seen:
            continue
        seen.add(bit)
        if bit in resets:
            reset_reads.add(bit)
            continue
        if bit in netlist.source:
            sources.add(netlist.source[bit])
        if bit in netlist.logic:
            stack += netlist.logic[bit]
        elif bit in netlist.ports:
            ports.add(netlist.ports[bit])
        elif bit not in netlist.source:
            cell = netlist.driver.get(bit, (None,))[0]
            if cell is None:
                raise Unchecked(f"net {netlist.net_name([bit], bit)} has no driver")
            if netlist.cells[cell]["type"] not in TIE_CELLS:
                raise Unchecked(f"net {netlist.net_name([bit], bit)} is driven by"
                                f" {netlist.cells[cell]['type']} {cell}")
    return sources, ports, reset_reads


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Second stage of two registers without reset, the first read by it alone
# and taking another clock's data, a port or a reset
def synchronizer_output(netlist, element, resets):
    if element.kind != "register" or element.reset is not None or not element.inputs:
        return False
    for bit in element.inputs:
        first = netlist.source.get(bit)
        if bit in netlist.logic or first is None or first is element:
            return False
        if first.kind != "register" or first.reset is not None or first.domain != element.domain:
            return False
        if any(output in netlist.outputs or len(netlist.readers.get(output, [])) != 1
               for output in first.outputs):
            return False
        sources, ports, reset_reads = fan_in(netlist, first.inputs, resets)
        if not (ports or reset_reads or any(source.domain != first.domain for source in sources)):
            return False
    return True


def judge(netlist, resets, source, target, allowed):
    if source.reset == target.reset or synchronizer_output(netlist, source, resets):
        return CLEAN
    if source.name in allowed:
        return ALLOWED
    return VIOLATION


def check(netlist, reset_ports, targets, exceptions, name, paths_file):
    for element in netlist.elements:
        netlist.trace_clock(element)
        netlist.trace_reset(element)
    resets = reset_nets(netlist, reset_ports)

    rows, paths, reset_paths, problems = [], [], [], []
    used = collections.defaultdict(set)
    for target in targets:
        cells = register_cells(netlist, target)
        width = sum(len(cell["connections"]["Q"]) for cell, _ in cells)
        if not cells or width == 0:
            problems.append(f"{target}: {'no bits' if cells else 'not found'}")
            continue
        element = cells[0][1]

        # Data and enables bit by bit, with the enables of clock gates
        gate_bits = [bit for gate in element.gates
                     for pin in CLOCK_GATES[netlist.cells[gate]["type"]][2]
                     for bit in netlist.cells[gate]["connections"][pin]]
        reads = collections.defaultdict(set)
        ports, reset_reads = set(), set()
        for cell, _ in cells:
            pins = cell["connections"]
            shared = [bit for pin in WORD_PINS for bit in pins.get(pin, [])] + gate_bits
            for index in range(len(pins["Q"])):
                bits = [pins[pin][index] for pin in BIT_PINS if pin in pins] + shared
                sources, bit_ports, bit_resets = fan_in(netlist, bits, resets)
                for source in sources:
                    reads[source].add((id(cell), index))
                ports |= bit_ports
                reset_reads |= bit_resets

        allowed = exceptions.get(target, set())
        verdicts = collections.Counter()
        for source in sorted(reads, key=lambda item: item.name):
            verdict = judge(netlist, resets, source, element, allowed)
            verdicts[verdict] += 1
            if verdict == ALLOWED:
                used[target].add(source.name)
            paths.append((verdict, element, source, len(reads[source]), width))
        for bit in sorted(reset_reads, key=str):
            reset_paths.append((element, netlist.net_name([bit], str(bit))))
        rows.append((element, width, len(reads), verdicts, len(ports), len(reset_reads)))

    for target, sources in sorted(exceptions.items()):
        for source in sorted(sources - used[target]):
            problems.append(f"exception {source} -> {target} matches no path")

    # Report
    print(f"{name}: reset paths into the handshake's crossing registers")
    print(f"  {'register':<18} {'clock':<5} {'reset':<16} {'bits':>4} {'sources':>7}"
          f" {'clean':>5} {'allowed':>7} {'violating':>9} {'ports':>5} {'resets':>6}")
    for element, width, count, verdicts, ports, reset_count in rows:
        print(f"  {element.name:<18} {element.domain:<5} {element.reset or 'none':<16} {width:>4}"
              f" {count:>7} {verdicts[CLEAN]:>5} {verdicts[ALLOWED]:>7} {verdicts[VIOLATION]:>9}"
              f" {ports:>5} {reset_count:>6}")

    def describe(element):
        return f"{element.name} ({element.domain}, reset {element.reset or 'none'})"

    with open(paths_file, "w") as file:
        for verdict, target, source, bits, width in paths:
            file.write(f"{verdict:<9} {describe(target)} <- {describe(source)}, {bits} of {width} bits\n")
        for target, net in reset_paths:
            file.write(f"{VIOLATION:<9} {describe(target)} <- reset net {net}\n")

    for verdict, target, source, bits, width in paths:
        if verdict == ALLOWED:
            print(f"  allowed   {describe(target)} <- {describe(source)}, {bits} of {width} bits")
    violations = 0
    for verdict, target, source, bits, width in paths:
        if verdict == VIOLATION:
            print(f"  VIOLATION {describe(target)} <- {describe(source)}, {bits} of {width} bits")
            violations += 1
    for target, net in reset_paths:
        print(f"  VIOLATION {describe(target)} <- reset net {net}")
        violations += 1
    for problem in problems:
        print(f"  not checked: {problem}")
    return violations, problems


def main():
    parser = argparse.ArgumentParser(description="Reset paths into the handshake's crossing registers")
    parser.add_argument("design", help="design file (design.json or designs/*.json)")
    parser.add_argument("--base", default=".", help="folder that the design's file paths are relative to")
    parser.add_argument("--out", required=True, help="folder for the Yosys script, log, netlist and path list")
    parser.add_argument("--rules", default="tests/reset_paths.toml", help="target registers and exceptions")
    parser.add_argument("--name", help="name in the report")
    args = parser.parse_args()
    name = args.name or os.path.basename(args.design)

    try:
        targets, exceptions = read_rules(args.rules)
        os.makedirs(args.out, exist_ok=True)
        design, module = elaborate(args.design, args.base, args.out)
        reset_ports = {entry["port"] for entry in [design.get("reset") or {}] + design.get("more_resets", [])
                       if "port" in entry}
        violations, problems = check(Netlist(module, set(design.get("macros", []))), reset_ports,
                                     targets, exceptions, name, os.path.join(args.out, "paths.txt"))
    except (Unchecked, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{name}: reset paths not checked: {error}")
        return 2

    # A violation decides the verdict even where other targets went unchecked
    if violations:
        print(f"{name}: reset paths FAIL")
        return 1
    if problems:
        print(f"{name}: reset paths not checked")
        return 2
    print(f"{name}: reset paths pass")
    return 0


# A crash must not read as a violation, which also exits 1
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("reset paths not checked: the check stopped")
        status = 2
    sys.exit(status)
