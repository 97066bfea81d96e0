#!/usr/bin/env python3
# ===========================================================================
# eco_count.py: cells an ECO added, removed, resized and moved
# ===========================================================================

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    """Instance name to (master, place) from a DEF's COMPONENTS section."""
    components = {}
    inside = False
    statement = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read component '{statement.strip()}'")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        components[name] = (master, placement.groups()[1:] if placement else None)
        statement = ""
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components


NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"^spare_([a-z]+)_(?:\d+|bank\d)_([a-z0-9]+_\d+)_\d+$")


def used_spares(path):
    """Spare cells whose output drives a net, by region and type, from the NETS section."""
    used = {}
    inside = False
    statement = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        head = statement.split("+", 1)[0]
        pins = PIN.findall(head)
        statement = ""
        if len(pins) < 2:
            continue
        # A spare flop's Q always drives the next scan input, which is no use
        loads = [(instance, pin) for instance, pin in pins if pin not in ("X", "Y", "Q", "SCD")]
        for instance, pin in pins:
            match = SPARE.match(instance.replace("\\", ""))
            if match and pin in ("X", "Y", "Q") and loads:
                used[instance] = match.groups()
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return used


def write_pending(path, key, reason):
    lines = []
    if path.exists():
        lines = [line for line in path.read_text().splitlines() if line.split(None, 1)[:1] != [key]]
    if reason:
        lines.append(f"{key:<18} {reason}")
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=150, help="most cells added and moved")
    parser.add_argument("--ignore", action="append", default=[r"sky130_(fd|ef)_sc_hd__fill_\d+"],
                        help="masters left out of the count (regular expression), such as fill")
    parser.add_argument("--pending", help="pending list that takes the excess")
    parser.add_argument("--key", default="revb_eco_cells")
    parser.add_argument("--list", help="file for the names of every counted cell")
    parser.add_argument("--metal-only", action="store_true",
                        help="no cell of any kind, fill included, may be added, removed, resized or moved")
    args = parser.parse_args()

    def counted(components):
        return {name: item for name, item in components.items()
                if not any(re.fullmatch(pattern, item[0]) for pattern in args.ignore)}

    if args.metal_only:
        args.ignore = []
        args.limit = 0
    start = counted(read_components(args.start))
    final = counted(read_components(args.final))

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]

    print("Table 1: cells changed by the ECO")
    print(f"{'change':10s} {'cells':>6s}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:10s} {len(names):6d}")
    budget = len(added) + len(moved)
    if args.metal_only:
        budget += len(removed) + len(resized)
        print(f"added, removed, resized and moved {budget}, fill included, limit 0")
        used = used_spares(args.final)
        print()
        print("Table 2: spare cells that drive a net, by region and type")
        print(f"{'region':10s} {'type':12s} {'cells':>6s}")
        tally = {}
        for region, kind in used.values():
            tally[(region, kind)] = tally.get((region, kind), 0) + 1
        for (region, kind), count in sorted(tally.items()):
            print(f"{region:10s} {kind:12s} {count:6d}")
        print(f"{'all':10s} {'':12s} {len(used):6d}")
    else:
        print(f"added and moved {budget}, limit {args.limit}")

    if args.list:
        lines = []
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                master = (final.get(name) or start.get(name))[0]
                lines.append(f"{label:8s} {name} {master}")
        pathlib.Path(args.list).write_text("".join(line + "\n" for line in lines))

    over = budget > args.limit
    if args.pending:
        reason = ""
        if over:
            if args.metal_only:
                reason = (f"the metal-only revision B changes {budget} cells ({len(added)} added, {len(removed)} removed, "
                          f"{len(resized)} resized, {len(moved)} moved), none allowed (scripts/eco_count.py)")
            else:
                reason = (f"the revision B ECO adds and moves {budget} cells ({len(added)} added, {len(moved)} moved), "
                          f"{budget - args.limit} over the limit of {args.limit} (scripts/eco_count.py)")
        write_pending(pathlib.Path(args.pending), args.key, reason)
    if over:
        print(f"eco count: {budget - args.limit} cells over the limit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
