#!/usr/bin/env python3
# ===========================================================================
# power_table.py: full-load and idle power by clock group and unit
# ===========================================================================
"""Tabulate the per-instance power of two sign-off power runs by group.

The clock tree of each clock is split at its clock gates into the buffers
above the gates, the gates and the buffers below them. Registers and SRAMs
go to their unit (the first part of the instance name). Every other cell
goes to the unit of the registers that it drives, or to "shared" when it
drives registers of more than one unit.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT",
               "dout0", "dout1"}
SEQUENTIAL = re.compile(r"__(s?df\w*|s?edf\w*|dlx\w*|dlr\w*)$|sram")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf)")
PHYSICAL   = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
STATEMENT  = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat netlist."""
    text = open(path).read()
    body = text.split(");", 1)[1]
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        sys.exit(f"power_table: no instances read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_table: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[clean(fields[0])] = (fields[1], float(fields[-1]))
    if not power:
        sys.exit(f"power_table: no rows in {path}")
    return power


def unit_of(instance):
    first = instance.split(".")[0]
    if first.startswith("spare_"):
        return "spares"
    if first.startswith("g_lane"):
        return "lanes: " + instance.split(".")[1]
    if first.startswith("g_bank"):
        return "banks"
    return re.sub(r"\[\d+\]", "", first)


def classify(instances, clocks):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    group = {}

    # Clock trees, split at the gates
    for clock in clocks:
        frontier = [(clock, "above")]
        while frontier:
            net, side = frontier.pop()
            for name, pin in loads[net]:
                cell = instances[name][0]
                if name in group:
                    continue
                if CLOCK_GATE.search(cell) and pin == "CLK":
                    group[name] = f"{clock} gates"
                    frontier.append((instances[name][1].get("GCLK"), "below"))
                elif CLOCK_CELL.search(cell) and not SEQUENTIAL.search(cell):
                    group[name] = f"{clock} buffers {side} gates"
                    for pin_out in ("X", "Y"):
                        if pin_out in instances[name][1]:
                            frontier.append((instances[name][1][pin_out], side))

    # Registers and SRAMs by unit
    for name, (cell, pins) in instances.items():
        if name in group:
            continue
        if SEQUENTIAL.search(cell) or CLOCK_GATE.search(cell):
            group[name] = unit_of(name) + " registers"
        elif PHYSICAL.search(cell):
            group[name] = "taps, fill, decap, diodes"

    # Other cells by the units of the registers that they drive
    memo = {}

    def units_driven(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if SEQUENTIAL.search(cell) or CLOCK_GATE.search(cell):
                found.add(unit_of(name))
            elif not PHYSICAL.search(cell):
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS:
                        found |= units_driven(out_net, depth + 1)
        if not loads[net]:
            found.add("ports")
        memo[net] = frozenset(found)
        return memo[net]

    sys.setrecursionlimit(100000)
    for name, (cell, pins) in instances.items():
        if name in group:
            continue
        units = set()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                units |= units_driven(net)
        units.discard("ports") if len(units) > 1 else None
        if len(units) == 1:
            group[name] = next(iter(units)) + " logic"
        elif not units:
            group[name] = "undriven logic"
        else:
            group[name] = "shared logic"
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--full", required=True, help="instances.tsv of the full-load run")
    parser.add_argument("--idle", required=True, help="instances.tsv of the idle run")
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    full = read_power(args.full)
    idle = read_power(args.idle)
    group = classify(instances, args.clocks.split(","))

    for name, (cell, value) in full.items():
        if name not in group and PHYSICAL.search(cell):
            group[name] = "taps, fill, decap, diodes"
    missing = [name for name in full if name not in group]
    if missing:
        sys.exit(f"power_table: {len(missing)} powered instances not in the netlist, e.g. {missing[:3]}")

    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, value) in full.items():
        row = totals[group[name]]
        row[0] += 1
        row[1] += value * 1e3
        row[2] += idle[name][1] * 1e3 if name in idle else 0.0

    lines = [f"{'group':<34} {'cells':>6} {'full mW':>9} {'idle mW':>9}"]
    for key in sorted(totals, key=lambda g: -totals[g][2]):
        count, full_mw, idle_mw = totals[key]
        lines.append(f"{key:<34} {count:>6} {full_mw:>9.3f} {idle_mw:>9.3f}")
    all_full = sum(row[1] for row in totals.values())
    all_idle = sum(row[2] for row in totals.values())
    lines.append(f"{'all instances':<34} {len(full):>6} {all_full:>9.3f} {all_idle:>9.3f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        open(args.out, "w").write(text + "\n")


if __name__ == "__main__":
    main()
