#!/usr/bin/env python3
# ===========================================================================
# netlist_fault.py: netlist copy with one deliberate connection fault
# ===========================================================================

import argparse
import pathlib
import sys

from scan_shift import Netlist, TraceError, Tracer


def read_recipe(path):
    recipe = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, _, value = line.partition(" ")
            recipe[key] = value.strip()
    for key in ("fault", "pin"):
        if key not in recipe:
            raise ValueError(f"{path}: no '{key}' line")
    return recipe


def find_instance(netlist, name):
    for candidate in (name, "\\" + name):
        if candidate in netlist.instances:
            return netlist.instances[candidate]
    raise ValueError(f"no instance {name}")


def find_register(netlist, name):
    # Synthesis appends the register's kind after a '$' to its RTL name
    found = [instance for key, instance in netlist.instances.items()
             if key.lstrip("\\").split("$")[0] == name]
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances of register {name}")
    return found[0]


def chain_flops(netlist, recipe):
    # The two flops at the given positions of a chain, counted from scan_in
    chain = int(recipe["chain"])
    first, second = (int(word) for word in recipe["positions"].split())
    try:
        flops, _ = Tracer(netlist).chain(chain)
    except TraceError as error:
        raise ValueError(f"chain {chain} is already broken: {error}")
    if max(first, second) >= len(flops):
        raise ValueError(f"chain {chain} has only {len(flops)} flops")
    return flops[first], flops[second]


def apply(netlist, recipe):
    pin = recipe["pin"]
    edits = []
    if recipe["fault"] == "swap-pin":
        if "chain" in recipe:
            first, second = chain_flops(netlist, recipe)
        else:
            first, second = (find_instance(netlist, name) for name in recipe["instances"].split())
        first_span, second_span = first.spans[pin], second.spans[pin]
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        described = f"{pin} of {first.name} and {second.name} swapped"
    elif recipe["fault"] == "tie-pin":
        if "register" in recipe:
            instance = find_register(netlist, recipe["register"])
        else:
            instance = find_instance(netlist, recipe["instance"])
        if pin not in instance.spans:
            raise ValueError(f"{instance.name} has no pin {pin}")
        edits.append((instance.spans[pin], f"1'b{int(recipe['value'])}"))
        described = f"{pin} of {instance.name} tied to {recipe['value']}"
    else:
        raise ValueError(f"unknown fault {recipe['fault']}")

    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, described


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the fault that a recipe describes.")
    parser.add_argument("recipe", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", default="dtu")
    args = parser.parse_args()

    try:
        recipe = read_recipe(args.recipe)
        text, described = apply(Netlist(args.netlist, args.top), recipe)
    except (ValueError, KeyError) as error:
        sys.exit(f"{args.recipe}: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output}: {described}")


if __name__ == "__main__":
    main()
