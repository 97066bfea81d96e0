#!/usr/bin/env python3
# ===========================================================================
# def_splice.py: changed nets of an ECO route into a DEF
# ===========================================================================

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, each as its lines."""
    entries = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
        if current is None:
            raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"net {current} is not closed")
    return entries


def section(lines, name):
    """The lines of one DEF section, from its header to its END line."""
    found = []
    for line in lines:
        if line.startswith(name + " ") or found:
            found.append(line)
        if found and line.startswith("END " + name):
            break
    if not found:
        raise ValueError(f"no {name} section")
    return found


def main():
    parser = argparse.ArgumentParser(description="Replace the changed nets of a DEF with those of an ECO route")
    parser.add_argument("base", help="revision A's final DEF")
    parser.add_argument("routed", help="DEF of the ECO route, held nets special")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    routed_lines = open(args.routed).readlines()
    routed = net_entries(routed_lines)
    names = {name.replace("\\", ""): name for name in routed}
    missing = [name for name in changed if name.replace("\\", "") not in names]
    if missing:
        sys.exit(f"def_splice: {len(missing)} changed nets not in {args.routed}, such as {missing[0]}")
    wanted = {name.replace("\\", ""): routed[names[name.replace("\\", "")]] for name in changed}

    base = open(args.base).readlines()

    # The route may not add, move or change a cell or a pin
    for name in ("COMPONENTS", "PINS"):
        if section(base, name) != section(routed_lines, name):
            sys.exit(f"def_splice: {name} of {args.routed} differs from {args.base}")

    result = []
    inside = False
    entry = []
    seen = set()
    count = 0
    for line in base:
        if line.startswith("NETS "):
            inside = True
            header = len(result)
            result.append(line)
            continue
        if inside and line.startswith("END NETS"):
            if entry:
                sys.exit("def_splice: last net of the base is not closed")
            for name in sorted(set(wanted) - seen):
                result.extend(wanted[name])
                count += 1
            result[header] = f"NETS {count} ;\n"
            inside = False
            result.append(line)
            continue
        if not inside:
            result.append(line)
            continue
        if not entry and not re.match(r"\s*- \S+", line):
            sys.exit(f"def_splice: unparsed line in NETS: {line.rstrip()}")
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = re.match(r"\s*- (\S+)", entry[0]).group(1).replace("\\", "")
        if name in wanted:
            result.extend(wanted[name])
            seen.add(name)
        else:
            result.extend(entry)
        count += 1
        entry = []
    replaced = len(seen)
    print(f"def_splice: {replaced} nets replaced, {len(wanted) - replaced} added, {count} nets")
    open(args.out, "w").writelines(result)


if __name__ == "__main__":
    main()
