#!/usr/bin/env python3
# ===========================================================================
# check_density.py: local standard-cell density of a placed dtu
# ===========================================================================

import argparse
import bisect
import collections
import re
import sys

from check_floorplan import Floorplan, Verdict, addr_window, inside, load_settings, matches, outline, plain, read_def, \
    read_lef, tcl_list


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Cells and free rows
# ---------------------------------------------------------------------------

def logic_cells(design, masters, settings):
    """Outline of every logic cell: LEF class CORE alone, and no physical master."""
    physical = tcl_list(settings["physical_masters"])
    spare_pattern = re.compile(settings["spare_name_regexp"])
    cells = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"{plain(name)}: master {component['master']} in no LEF")
        if master.kind != "CORE" or matches(master.name, physical):
            continue
        if component["x"] is None:
            raise Unreadable(f"{plain(name)}: not placed")
        spare = spare_pattern.search(plain(name))
        cells.append((plain(name), outline(component, master), spare.group(1) if spare else None))
    return cells


def free_rows(design, plan, masters, settings):
    """Row pieces that are not under a macro or a hard placement blockage."""
    row_ys = sorted({row[1] for row in design.rows})
    height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    sram = settings["sram_master"]
    blocked = [outline(component, masters[sram]) for component in design.components.values() if component["master"] == sram]
    for blockage in design.blockages:
        if not blockage["soft"] and not blockage["partial"]:
            blocked.extend(blockage["boxes"])

    pieces = []
    for x0, y, x1 in design.rows:
        cuts = sorted((box[0], box[2]) for box in blocked if box[1] < y + height and box[3] > y and box[0] < x1 and box[2] > x0)
        left = x0
        for low, high in cuts:
            if low > left:
                pieces.append((left, y, min(low, x1), y + height))
            left = max(left, high)
        if left < x1:
            pieces.append((left, y, x1, y + height))
    return pieces


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

def positions(low, high, size, step):
    """Window corners from low in steps, the last one flush with high."""
    count = int((high - low - size) / step + 1e-9)
    places = [low + index * step for index in range(count + 1)]
    if high - size - places[-1] > 1e-6:
        places.append(high - size)
    return places


class Windows:
    def __init__(self, core, size, step):
        self.size = size
        self.xs = positions(core[0], core[2], size, step)
        self.ys = positions(core[1], core[3], size, step)
        self.logic = collections.defaultdict(float)
        self.spare = collections.defaultdict(float)
        self.free = collections.defaultdict(float)

    def span(self, places, low, high):
        return range(bisect.bisect_right(places, low - self.size + 1e-9), bisect.bisect_left(places, high - 1e-9))

    def add(self, table, box):
        for i in self.span(self.xs, box[0], box[2]):
            width = min(box[2], self.xs[i] + self.size) - max(box[0], self.xs[i])
            for j in self.span(self.ys, box[1], box[3]):
                table[i, j] += width * (min(box[3], self.ys[j] + self.size) - max(box[1], self.ys[j]))

    def box(self, key):
        i, j = key
        return (self.xs[i], self.ys[j], self.xs[i] + self.size, self.ys[j] + self.size)

    def density(self, key):
        return self.logic[key] / self.free[key]

    def keys(self, minimum_free):
        return [key for key, free in self.free.items() if free >= minimum_free * self.size ** 2]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def separate_densest(windows, keys, count):
    """The densest windows, each clear of those before it."""
    chosen = []
    for key in sorted(keys, key=windows.density, reverse=True):
        box = windows.box(key)
        if all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
               for other in map(windows.box, chosen)):
            chosen.append(key)
            if len(chosen) == count:
                break
    return chosen


def describe(windows, key, cells):
    box = windows.box(key)
    members = [spare for _, outline_box, spare in cells if inside(centre(outline_box), box, -1e-6)]
    spares = collections.Counter(spare for spare in members if spare)
    listed = ", ".join(f"{name} {count}" for name, count in sorted(spares.items(), key=lambda item: (-item[1], item[0])))
    return (f"({box[0]:.0f} {box[1]:.0f}) - ({box[2]:.0f} {box[3]:.0f}) {100 * windows.density(key):.1f}%, "
            f"{windows.logic[key]:.0f} of {windows.free[key]:.0f} um2, {len(members)} cells, "
            f"spares {100 * windows.spare[key] / windows.free[key]:.1f}%" + (f" ({listed})" if listed else ""))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def check_readable(design, plan):
    if design.declared.get("COMPONENTS") != len(design.components):
        raise Unreadable(f"{len(design.components)} components read, {design.declared.get('COMPONENTS')} declared")
    if design.row_statements != len(design.rows) or not design.rows:
        raise Unreadable(f"{len(design.rows)} rows read of {design.row_statements}")
    if design.unread_blockages:
        raise Unreadable(f"{design.unread_blockages} placement blockages without a rectangle")
    if not plan.complete:
        raise Unreadable("macros not found in both rows of every column")


def report(path, settings, masters, limit):
    design = read_def(path)
    plan = Floorplan(design, masters, settings)
    check_readable(design, plan)
    cells = logic_cells(design, masters, settings)

    size = float(settings["density_window"])
    step = float(settings["density_step"])
    minimum_free = float(settings["density_min_free"])
    windows = Windows(plan.core, size, step)
    for piece in free_rows(design, plan, masters, settings):
        windows.add(windows.free, piece)
    for _, box, spare in cells:
        windows.add(windows.logic, box)
        if spare:
            windows.add(windows.spare, box)
    keys = windows.keys(minimum_free)

    core = plan.core
    spare_count = sum(1 for cell in cells if cell[2])
    logic_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in cells)
    print(f"{path}: {len(cells)} logic cells ({spare_count} spares), {logic_area:.0f} um2")
    print(f"  {size:.0f} um windows in {step:.0f} um steps over the core, {len(keys)} of {len(windows.xs) * len(windows.ys)} "
          f"with at least {100 * minimum_free:.0f}% free rows")

    # Regions of the floorplan check and the north-east quadrant
    middle = centre(core)
    regions = [("die", [core])]
    regions += [(label, [box]) for label, box in plan.free]
    regions.append(("strips and channels", plan.keepouts))
    around_addr = addr_window(design, masters, plan, settings)
    if around_addr is None:
        raise Unreadable("no dtu_addr cells found")
    regions.append(("around dtu_addr", [around_addr]))
    regions.append(("north-east quadrant", [(middle[0], middle[1], core[2], core[3])]))

    verdict = Verdict()
    print("Densest window by region")
    for label, boxes in regions:
        members = [key for key in keys if any(inside(centre(windows.box(key)), box) for box in boxes)]
        if not members:
            verdict.check(False, f"{label}: no window")
            continue
        densest = max(members, key=windows.density)
        outline_text = "" if len(boxes) > 1 else f" [({boxes[0][0]:.0f} {boxes[0][1]:.0f}) - ({boxes[0][2]:.0f} {boxes[0][3]:.0f})]"
        verdict.check(windows.density(densest) <= limit,
                      f"{label}{outline_text}: {describe(windows, densest, cells)}, at most {100 * limit:.0f}%")

    print("Densest separate windows of the die")
    for rank, key in enumerate(separate_densest(windows, keys, 5), 1):
        print(f"  {rank}     {describe(windows, key, cells)}")

    # Bank halves, their spacing and the densest window over each
    print("Bank halves")
    banks = collections.defaultdict(list)
    for _, box, spare in cells:
        if spare and "bank" in spare:
            banks[spare].append(centre(box))
    places = {name: (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
              for name, points in banks.items()}
    for name, (x, y) in sorted(places.items()):
        others = [(abs(x - other[0]) + abs(y - other[1]), other_name) for other_name, other in places.items() if other_name != name]
        spacing, nearest = min(others) if others else (0.0, "none")
        over = [key for key in keys if inside((x, y), windows.box(key))]
        densest = f", densest window {describe(windows, max(over, key=windows.density), cells)}" if over else ""
        print(f"  {name:<22} ({x:.0f} {y:.0f}), nearest half {nearest} at {spacing:.0f} um{densest}")

    checked = set(keys)
    sparse = [key for key in windows.free if key not in checked]
    if sparse:
        key = max(sparse, key=windows.density)
        print(f"Not checked: {len(sparse)} windows under {100 * minimum_free:.0f}% free rows, "
              f"densest {describe(windows, key, cells)}")
    return verdict.failures


def main():
    parser = argparse.ArgumentParser(description="Measure local standard-cell density of a placed or routed dtu DEF.")
    parser.add_argument("def_files", nargs="+")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sram-lef", help="SRAM LEF in place of the one that the settings name")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    lefs = [settings["cell_lef"], args.sram_lef or settings["sram_lef"]]
    try:
        masters = read_lef(lefs)
    except OSError as error:
        print(f"cannot read the LEF: {error}")
        return 1
    limit = float(settings["util_limit(window)"])
    failures = 0
    for path in args.def_files:
        try:
            failures += len(report(path, settings, masters, limit))
        except (Unreadable, OSError, AttributeError, IndexError, KeyError, ValueError) as error:
            print(f"{path}: cannot measure: {error}")
            failures += 1
    print(f"{failures} failed" if failures else "local density checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
