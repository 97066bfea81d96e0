#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py: standard-cell power by class and unit
# ===========================================================================
"""Split the power of a full-load and an idle sign-off power run.

Classes: the clock trees above and below their gates, the gates, the SRAM
clocks (the gates and buffers whose trees end at macro clock pins, with
the wires they drive), register clock pins and register data (from the
held-data table of power_split.tcl), logic, physical cells and the SRAMs'
own Liberty power. Units follow power_table.py.
"""

import argparse
import sys
from collections import defaultdict

from power_table import (CLOCK_CELL, CLOCK_GATE, OUTPUT_PINS, PHYSICAL, SEQUENTIAL,
                         classify, read_netlist, read_power)

CLASSES = ["clock tree above gates", "clock gates", "clock tree below gates",
           "SRAM clock gates, buffers and wires", "register clock pins", "register data",
           "logic", "taps, fill, decap, diodes"]
MACRO = "SRAM macros (Liberty)"


def read_split(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock_pin_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}")
        for line in source:
            name, cell, value = line.rstrip("\n").split("\t")
            table[name.replace("\\", "")] = float(value)
    if not table:
        sys.exit(f"power_breakdown: no rows in {path}")
    return table


def sram_clock_cells(instances):
    """Clock gates and buffers whose output trees reach a macro clock pin."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    found = set()
    for name, (cell, pins) in instances.items():
        if "sram" not in cell:
            continue
        for pin in ("clk0", "clk1"):
            net = pins.get(pin)
            while net in driver:
                source = driver[net]
                source_cell, source_pins = instances[source]
                if not (CLOCK_GATE.search(source_cell) or CLOCK_CELL.search(source_cell)
                        or "buf" in source_cell):
                    break
                found.add(source)
                if CLOCK_GATE.search(source_cell):
                    break
                net = source_pins.get("A")
    return found


def split(instances, group, power, held, sram_clock):
    rows = defaultdict(float)
    for name, (cell, value) in power.items():
        mw = value * 1e3
        unit_group = group.get(name, "")
        if "sram" in cell:
            rows[(MACRO, "banks")] += mw
        elif name in sram_clock:
            rows[("SRAM clock gates, buffers and wires", "banks")] += mw
        elif PHYSICAL.search(cell):
            rows[("taps, fill, decap, diodes", "-")] += mw
        elif CLOCK_GATE.search(cell):
            rows[("clock gates", unit_group.replace(" registers", ""))] += mw
        elif " buffers above gates" in unit_group:
            rows[("clock tree above gates", unit_group.split()[0])] += mw
        elif " buffers below gates" in unit_group:
            rows[("clock tree below gates", unit_group.split()[0])] += mw
        elif SEQUENTIAL.search(cell):
            if name not in held:
                sys.exit(f"power_breakdown: register {name} not in the held-data table")
            unit = unit_group.replace(" registers", "")
            rows[("register clock pins", unit)] += held[name] * 1e3
            rows[("register data", unit)] += mw - held[name] * 1e3
        else:
            rows[("logic", unit_group.replace(" logic", ""))] += mw
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--full", required=True, help="instances.tsv of the full-load run")
    parser.add_argument("--idle", required=True, help="instances.tsv of the idle run")
    parser.add_argument("--full-held", required=True, help="power_split.tcl table of the full-load run")
    parser.add_argument("--idle-held", required=True, help="power_split.tcl table of the idle run")
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    group = classify(instances, args.clocks.split(","))
    sram_clock = sram_clock_cells(instances)
    full = split(instances, group, read_power(args.full), read_split(args.full_held), sram_clock)
    idle = split(instances, group, read_power(args.idle), read_split(args.idle_held), sram_clock)
    keys = set(full) | set(idle)

    def table(title, rows):
        lines = [title, f"{'':<40} {'full mW':>9} {'idle mW':>9}"]
        for label, full_mw, idle_mw in rows:
            lines.append(f"{label:<40} {full_mw:>9.3f} {idle_mw:>9.3f}")
        return lines

    by_class = []
    for name in CLASSES + [MACRO]:
        by_class.append((name, sum(full.get(k, 0) for k in keys if k[0] == name),
                         sum(idle.get(k, 0) for k in keys if k[0] == name)))
    cells = [row for row in by_class if row[0] != MACRO]
    by_class.append(("standard cells", sum(r[1] for r in cells), sum(r[2] for r in cells)))

    units = sorted({k[1] for k in keys if k[0] != MACRO})
    by_unit = [(unit, sum(full.get(k, 0) for k in keys if k[1] == unit and k[0] != MACRO),
                sum(idle.get(k, 0) for k in keys if k[1] == unit and k[0] != MACRO)) for unit in units]
    by_unit.sort(key=lambda row: -row[1])

    largest = sorted((k for k in keys if k[0] != MACRO), key=lambda k: -full.get(k, 0))[:args.top]
    top = [(f"{k[1]}: {k[0]}"[:40], full.get(k, 0), idle.get(k, 0)) for k in largest]

    lines = table("By class", by_class) + [""] + table("By unit (standard cells)", by_unit) + [""] + \
        table(f"The {args.top} largest (unit and class, full load)", top)
    lines.append("")
    lines.append(f"SRAM clock cells: {len(sram_clock)}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        open(args.out, "w").write(text + "\n")


if __name__ == "__main__":
    main()
