#!/usr/bin/env python3
# ===========================================================================
# eco_signals.py: nets of a metal patch found by their function
# ===========================================================================

import argparse
import pathlib
import subprocess
import sys

from eco_patch import Design, compile_function, data_pin, odb_name, read_liberty, read_verilog

SPEC_SCRIPT = """
foreach spec $metal_signals {
    lassign $spec signal kind near function inputs
    if {$kind eq "function"} { puts [join [list $signal $near $function {*}$inputs] "\\t"] }
}
"""


class Outside(Exception):
    """A cone that leaves the named registers or the size limit."""


def function_specs(patch):
    """Signals that the patch names by a function of registers."""
    result = subprocess.run(["tclsh"], input=f"source {{{patch}}}\n{SPEC_SCRIPT}",
                            capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"{patch}: {result.stderr.strip() or 'tclsh failed'}")
    specs = []
    for line in result.stdout.splitlines():
        signal, near, function, *pairs = line.split("\t")
        if not pairs or len(pairs) % 2:
            raise ValueError(f"{patch}: {signal} names no registers in pairs")
        specs.append((signal, near, function, dict(zip(pairs[::2], pairs[1::2]))))
    return specs


def registers_by_name(design):
    found = {}
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.cell]
        if cell.kind in ("ff", "latch") and "$" in instance.name:
            found.setdefault(instance.name.split("$")[0], []).append(instance)
    return found


def register(registers, name):
    instances = registers.get(name, [])
    if len(instances) != 1:
        raise ValueError(f"{len(instances)} registers named {name} in the netlist")
    return instances[0]


def cone_value(design, net, leaves, mask, limit):
    """Value of a net over every state of the leaf registers, and the cells
    of its cone."""
    values = dict(leaves)
    cells = set()

    def value(current):
        if current in (0, 1):
            return mask * current
        if current in values:
            return values[current]
        driver = design.driver.get(current)
        if driver is None or driver[0] == "port":
            raise Outside(current)
        name, pin = driver
        if name == "assign":
            result = value(pin)
        else:
            instance = design.netlist.instances[name]
            cell = design.cells[instance.cell]
            if design.is_leaf_cell(cell) or (cell.name, pin) not in design.compiled:
                raise Outside(current)
            cells.add(name)
            if len(cells) > limit:
                raise Outside(current)
            inputs = []
            for input_pin in cell.inputs:
                if input_pin not in instance.pins:
                    raise Outside(current)
                inputs.append(value(instance.pins[input_pin]))
            result = design.compiled[(cell.name, pin)](inputs + [0, 0], mask)
        values[current] = result
        return result

    return value(net), cells


def fanout_nets(design, starts, reach):
    """Nets within reach combinational cells after the start nets."""
    seen = set(starts)
    frontier = list(starts)
    found = []
    for _ in range(reach):
        following = []
        for net in frontier:
            for name, pin in design.loads.get(net, []):
                if name == "assign":
                    outputs = [pin]
                else:
                    instance = design.netlist.instances[name]
                    cell = design.cells[instance.cell]
                    if design.is_leaf_cell(cell):
                        continue
                    outputs = [instance.pins.get(out) for out in cell.outputs]
                for output in outputs:
                    if output in (None, 0, 1) or output in seen:
                        continue
                    seen.add(output)
                    following.append(output)
        found.extend(following)
        frontier = following
    return found


def fanin_levels(design, net, reach):
    """Nets of a pin's combinational cone, by their depth before it."""
    levels = {net: 0}
    frontier = [net]
    for depth in range(1, reach + 1):
        following = []
        for current in frontier:
            driver = design.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                sources = [driver[1]]
            else:
                instance = design.netlist.instances[driver[0]]
                cell = design.cells[instance.cell]
                if design.is_leaf_cell(cell):
                    continue
                sources = [instance.pins.get(pin) for pin in cell.inputs]
            for source in sources:
                if source in (None, 0, 1) or source in levels:
                    continue
                levels[source] = depth
                following.append(source)
        frontier = following
    return levels


def cone_cells(design, net, cells):
    """A net's cone as a Tcl list, its driver first and the registers last:
    each cell's name, master and the nets on its pins."""
    driver = design.driver[net][0]
    names = [driver] + sorted(name for name in cells if name != driver)
    registers = set()
    for name in cells:
        instance = design.netlist.instances[name]
        for pin in design.cells[instance.cell].inputs:
            source = design.driver.get(instance.pins[pin])
            if source and source[0] not in ("port", "assign") and source[0] not in cells:
                registers.add(source[0])
    entries = []
    for name in names + sorted(registers):
        instance = design.netlist.instances[name]
        cell = design.cells[instance.cell]
        pins = cell.outputs if name in registers else cell.inputs + cell.outputs
        connections = " ".join(f"{pin} {{{instance.pins[pin]}}}" for pin in pins
                               if instance.pins.get(pin) not in (None, 0, 1))
        entries.append(f"{{{{{odb_name(name)}}} {instance.cell} {{{connections}}}}}")
    return " ".join(entries)


def find(design, registers, spec, reach, limit):
    signal, near, function, inputs = spec
    names = list(inputs)
    width = 1 << len(names)
    mask = (1 << width) - 1
    patterns = [sum(1 << row for row in range(width) if (row >> index) & 1) for index in range(len(names))]
    target = eval(f"lambda v, M: {compile_function(function, names)}")(patterns, mask)

    # Outputs of the named registers, in the polarity of their state
    leaves = {}
    for index, name in enumerate(names):
        instance = register(registers, inputs[name])
        cell = design.cells[instance.cell]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            state = cell.function.get(pin)
            if net not in (None, 0, 1) and state in ("IQ", "IQ_N"):
                leaves[net] = patterns[index] if state == "IQ" else mask ^ patterns[index]
        if not any(instance.pins.get(pin) in leaves for pin in cell.outputs):
            raise ValueError(f"register {inputs[name]} drives no net from its state")

    near_instance = register(registers, near)
    near_pin = data_pin(design.cells[near_instance.cell])
    if near_pin is None or near_instance.pins.get(near_pin) in (None, 0, 1):
        raise ValueError(f"register {near} has no data net")
    levels = fanin_levels(design, near_instance.pins[near_pin], reach)

    candidates = list(dict.fromkeys(fanout_nets(design, leaves, reach) + list(levels)))
    matches = []
    for net in candidates:
        if design.driver.get(net, ("port",))[0] in ("port", "assign"):
            continue
        try:
            value, cells = cone_value(design, net, leaves, mask, limit)
        except Outside:
            continue
        if value not in (target, mask ^ target):
            continue
        polarity = 0 if value == target else 1
        matches.append((levels.get(net, reach + 1), polarity, len(cells), net, sorted(cells)))
    matches.sort()
    where = (f"{len(candidates)} nets within {reach} gates of the outputs of "
             f"{', '.join(inputs[name] for name in names)} or before {near}/{near_pin}, "
             f"with cones of at most {limit} cells on those registers alone")
    return matches, where, f"{near}/{near_pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="revision A's final netlist")
    parser.add_argument("patch", help="metal patch whose metal_signals name the functions")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="nets found, for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=int, default=8, help="gates searched from the registers")
    parser.add_argument("--cone", type=int, default=12, help="cells allowed in a net's cone")
    parser.add_argument("--optional", action="append", default=[],
                        help="signal that the patch can do without, so that its forms are left out")
    args = parser.parse_args()
    pathlib.Path(args.tcl).unlink(missing_ok=True)

    specs = function_specs(args.patch)
    if not specs:
        print(f"eco signals: error: {args.patch} names no signal by its function", file=sys.stderr)
        return 1
    design = Design(read_verilog(args.netlist), read_liberty(args.liberty), "A")
    registers = registers_by_name(design)

    lines = [
        "# " + "=" * 75,
        f"# {pathlib.Path(args.tcl).name}: nets that carry the patch's signals",
        "# " + "=" * 75,
        "",
        f"# Written by scripts/eco_signals.py from {args.netlist} and {args.patch}.",
        "# Each signal: polarity (1 inverted), driving cell and pin, and the",
        "# cone that was evaluated, as cells with their masters and pin nets.",
        "set found_signals [dict create]",
        "set absent_signals {}",
    ]
    report = [f"A: {args.netlist}, {len(design.netlist.instances)} cells", ""]
    failed = False
    for spec in specs:
        signal, near, function, inputs = spec
        names = ", ".join(f"{name} = {register}" for name, register in inputs.items())
        matches, where, near_pin = find(design, registers, spec, args.reach, args.cone)
        report.append(f"{signal} = {function} ({names})")
        report.append(f"  searched {where}")
        if not matches and signal in args.optional:
            report.append("  no net fits; the forms that name it are left out")
            lines.append(f"lappend absent_signals {signal}")
            print(f"eco signals: note: no net of {args.netlist} carries {signal} = {function} "
                  f"({names}) or its complement; the forms that name it are left out")
            continue
        if not matches:
            failed = True
            report.append("  no net fits")
            print(f"eco signals: error: no net of {args.netlist} carries {signal} = {function} "
                  f"({names}) or its complement; searched {where}", file=sys.stderr)
            continue

        described = []
        for level, polarity, size, net, cells in matches:
            name, pin = design.driver[net]
            place = f"{level} before {near_pin}" if level <= args.reach else f"not before {near_pin}"
            described.append(f"{net} ({'inverted' if polarity else 'true'}), "
                             f"{design.netlist.instances[name].cell} {name}/{pin}, {size} cells, {place}")
        report.extend(f"  {'taken' if index == 0 else 'also '}  {text}" for index, text in enumerate(described))

        level, polarity, size, net, cells = matches[0]
        name, pin = design.driver[net]
        lines.append(f"dict set found_signals {signal} [list {polarity} {{{odb_name(name)}}} {pin} "
                     f"{{{cone_cells(design, net, cells)}}}]")
        others = f"; {len(matches) - 1} more fit, listed in {args.report}" if len(matches) > 1 else ""
        print(f"eco signals: {signal} = {function} on net {described[0]}{others}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    if failed:
        return 1
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
