#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py: placed or routed dtu against its floorplan and scan
# ===========================================================================

import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

DUMP_SETTINGS = r"""
set before [info vars]
source [lindex $argv 0]
foreach name [lsort [info vars]] {
    if {$name in $before || $name eq "before"} continue
    if {[array exists $name]} {
        foreach key [lsort [array names $name]] {
            puts "$name\($key\)\t[string map {\n { }} [set ${name}($key)]]"
        }
    } else {
        puts "$name\t[string map {\n { }} [set $name]]"
    }
}
"""

# The make include exports these; the same defaults serve a run by hand
TOOL_PATHS = {"FLOW_HOME": "/opt/orfs/flow", "PDK_ROOT": "/opt/pdk"}

# DEF orientation of each OpenROAD orientation
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def load_settings(path):
    environment = dict(TOOL_PATHS, **os.environ)
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP_SETTINGS, text=True,
                            capture_output=True, check=True, env=environment)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# LEF: sizes, classes and pin directions
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.outputs = set()
        self.inputs = set()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.blockages = []
        self.special_layers = collections.defaultdict(set)
        self.declared = {}
        self.row_statements = 0
        self.unread_blockages = 0
        self.undefined_vias = set()
        self.routed = False


def sections(text):
    found = {}
    declared = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+(\d+)\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [statement.split() for statement in match.group(3).split(";") if statement.strip()]
        declared[match.group(1)] = int(match.group(2))
    return found, declared


class Technology:
    def __init__(self, path):
        with open(path) as lef:
            text = lef.read()
        self.routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING\b", text, re.M)
        self.vias = {}
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
            layers = re.findall(r"^\s*LAYER (\S+)\s*;", match.group(2), re.M)
            self.vias[match.group(1)] = [layer for layer in dict.fromkeys(layers) if layer in self.routing]


ROUTE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")


def read_wiring(words, via_layers):
    """Layers of the wires and of the vias in the routing of one net."""
    wires, vias, undefined = set(), set(), set()
    layer = None
    points = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS and index + 1 < len(words):
            layer, points = words[index + 1], 0
            index += 2
        elif word == "+" or layer is None:
            layer = None
            index += 1
        elif word == "(":
            points += 1
            if points > 1:
                wires.add(layer)
            index = words.index(")", index) + 1
        elif word == "RECT":
            wires.add(layer)
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            points = 0
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            # A via moves the path on to its other layer
            layers = via_layers.get(word, [])
            if len(layers) != 2 or layer not in layers:
                undefined.add(word)
            else:
                vias.update(layers)
                layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
    return wires, vias, undefined


def read_def(path, technology=None):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    design.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design.die = tuple(int(value) / design.units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design.rows.append((x / design.units, y / design.units, (x + count * step) / design.units))
    design.row_statements = len(re.findall(r"^ROW ", text, re.M))

    parts, design.declared = sections(text)
    for words in parts.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        x = y = None
        orient = "N"
        status = ""
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y = int(words[index + 2]) / design.units, int(words[index + 3]) / design.units
                orient = words[index + 5]
        design.components[name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status}

    for words in parts.get("PINS", []):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "layers": set(), "rects": [], "at": None, "use": "", "direction": ""}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
                values = [int(words[index + offset]) / design.units for offset in (3, 4, 7, 8)]
                pin["rects"].append(values)
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[index + 2]) / design.units, int(words[index + 3]) / design.units)
        design.pins[pin["name"]] = pin

    via_layers = dict(technology.vias) if technology else {}
    for words in parts.get("VIAS", []):
        if words[0] == "-":
            named = [words[index + 1] for index, word in enumerate(words[:-1]) if word in ("LAYERS", "RECT", "POLYGON")]
            named += [words[index + 3] for index, word in enumerate(words[:-3]) if word == "LAYERS"]
            routing = technology.routing if technology else named
            via_layers[words[1]] = [layer for layer in dict.fromkeys(named) if layer in routing]

    # Connections come before the first option, wiring after it
    for words in parts.get("NETS", []):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            index += 1
        wires, vias, undefined = read_wiring(words[index:], via_layers)
        design.nets[name] = {"connections": connections, "layers": wires, "vias": vias}
        design.undefined_vias.update(undefined)
        for connection in connections:
            design.net_of[connection] = name
    design.routed = any(net["layers"] or net["vias"] for net in design.nets.values())

    for words in parts.get("SPECIALNETS", []):
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design.special_layers[words[1]].add(words[index + 1])

    for words in parts.get("BLOCKAGES", []):
        if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
            boxes = [[int(words[index + offset]) / design.units for offset in (2, 3, 6, 7)]
                     for index, word in enumerate(words) if word == "RECT"]
            design.blockages.append({"box": boxes[0], "boxes": boxes, "soft": "SOFT" in words, "partial": "PARTIAL" in words})
        elif words[:2] == ["-", "PLACEMENT"]:
            design.unread_blockages += 1
    return design


# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------

def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


def inside(point, box, slack=1e-6):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def outline(component, master):
    x, y = component["x"], component["y"]
    turned = component["orient"] in ("W", "E", "FW", "FE")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (x, y, x + width, y + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            self.failures.append(message)

    def note(self, message):
        print("  info  " + message)


def macro_key(name, settings):
    """Row and column of a macro: a bank pair fills the column of its bank,
    and a bank of one macro stands where macro_slot puts it."""
    bank = re.search(settings["macro_bank_regexp"], plain(name))
    if not bank:
        return (None, plain(name))
    row_pattern = settings["macro_row_regexp"]
    row = re.search(row_pattern, plain(name)) if row_pattern else None
    if row:
        return (row.group(1), int(bank.group(1)))
    slot = settings.get(f"macro_slot({bank.group(1)})")
    if slot:
        row_name, column = slot.split()
        return (row_name, int(column))
    return (None, plain(name))


class Floorplan:
    """Core, macro rows and the boxes that the settings describe."""

    def __init__(self, design, masters, settings):
        row_ys = sorted({row[1] for row in design.rows})
        row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
        self.core = (min(row[0] for row in design.rows), row_ys[0],
                     max(row[2] for row in design.rows), row_ys[-1] + row_height)
        self.columns = int(settings["column_count"])
        self.macros = {}
        sram = settings["sram_master"]
        for name, component in design.components.items():
            if component["master"] != sram:
                continue
            self.macros[macro_key(name, settings)] = (plain(name), component, outline(component, masters[sram]))
        self.complete = all(("south", bank) in self.macros and ("north", bank) in self.macros
                            for bank in range(self.columns))
        if not self.complete:
            return

        core = self.core
        south = [self.macros[("south", bank)][2] for bank in range(self.columns)]
        north = [self.macros[("north", bank)][2] for bank in range(self.columns)]
        self.south, self.north = south, north
        self.south_top = max(box[3] for box in south)
        self.north_y = min(box[1] for box in north)
        self.columns_end = max(box[2] for box in south)

        self.keepouts = [(core[0], core[1], self.columns_end, min(box[1] for box in south)),
                         (core[0], max(box[3] for box in north), self.columns_end, core[3])]
        left = core[0]
        for bank in range(self.columns):
            self.keepouts.append((left, core[1], south[bank][0], self.south_top))
            self.keepouts.append((left, self.north_y, south[bank][0], core[3]))
            left = south[bank][2]

        self.free = [("central channel", (core[0], self.south_top, self.columns_end, self.north_y)),
                     ("east region", (self.columns_end, core[1], core[2], core[3]))]
        self.free_area = sum(area(box) for _, box in self.free)

        # Where each pin group may lie along its edge
        centre = int(settings["centre_column"])
        self.pin_span = {"sample": (None, (self.south_top, self.north_y)),
                         "output": (None, None),
                         "ahb": ((self.columns_end, design.die[2]), None),
                         "centre": ((south[centre][2], south[centre + 1][0]), None)}

    def in_free(self, point):
        return any(inside(point, box) for _, box in self.free)


def standard_cells(design, masters, fill):
    """Centre and area of every placed or unplaced standard cell but fill."""
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or master.kind.startswith("BLOCK") or matches(component["master"], fill):
            continue
        centre = None
        if component["x"] is not None:
            centre = (component["x"] + master.width / 2, component["y"] + master.height / 2)
        yield name, component, centre, master.width * master.height


def check_macros(plan, settings, verdict):
    print("Macros")
    columns = plan.columns
    verdict.check(len(plan.macros) == 2 * columns, f"{len(plan.macros)} {settings['sram_master']} instances, {2 * columns} expected")
    grid = 0.005
    pitch = float(settings["gcell_pitch"])
    wanted_overlap = float(settings["gcell_overlap"])
    for (row, bank), (name, component, box) in sorted(plan.macros.items(), key=lambda item: str(item[0])):
        if row is None:
            verdict.check(False, f"{name}: bank and row not found in the name")
            continue
        wanted = DEF_ORIENT[settings[f"macro_orient({row},{bank})"]]
        verdict.check(component["orient"] == wanted, f"{name}: orientation {component['orient']}, {wanted} wanted")
        on_grid = all(abs(value / grid - round(value / grid)) < 1e-6 for value in (component["x"], component["y"]))
        verdict.check(on_grid and component["status"] in ("FIXED", "FIRM"),
                      f"{name}: {component['status']} at ({component['x']:.3f}, {component['y']:.3f}) on the {grid} um grid")

        # The edge that faces the central channel lies just inside its gcell
        edge = box[3] if row == "south" else box[1]
        offset = edge % pitch if row == "south" else pitch - edge % pitch
        verdict.check(abs(offset - wanted_overlap) < 0.01,
                      f"{name}: channel edge at {edge:.3f} um reaches {offset:.2f} um into its gcell, {wanted_overlap} wanted")
        column_order = bank == 0 or plan.macros.get((row, bank - 1), (None, None, (0, 0, 0, 0)))[2][2] < box[0]
        verdict.check(column_order, f"{name}: in column {bank}")


def check_regions(design, masters, plan, settings, verdict, floorplan_def):
    core = plan.core
    strip = float(settings["write_strip"])
    west = float(settings["west_channel"])
    channel = float(settings["column_channel"])
    south_strip = min(box[1] for box in plan.south) - core[1]
    north_strip = core[3] - max(box[3] for box in plan.north)
    verdict.check(south_strip >= strip - 0.01, f"south strip {south_strip:.2f} um, at least {strip} wanted")
    verdict.check(north_strip >= strip - 0.01, f"north strip {north_strip:.2f} um, at least {strip} wanted")
    verdict.check(plan.south[0][0] - core[0] >= west - 0.01, f"west channel {plan.south[0][0] - core[0]:.2f} um, at least {west} wanted")
    for bank in range(1, plan.columns):
        gap = plan.south[bank][0] - plan.south[bank - 1][2]
        verdict.check(gap >= channel - 0.01, f"channel between columns {bank - 1} and {bank}: {gap:.2f} um, at least {channel} wanted")

    print("Keep-outs")
    soft = [blockage["box"] for blockage in design.blockages if blockage["soft"]]
    bare = [box for box in plan.keepouts if sum(overlap(box, other) for other in soft) < area(box) * 0.999]
    verdict.check(not bare, f"soft blockages over {len(plan.keepouts) - len(bare)} of {len(plan.keepouts)} strips and channels")

    # Strips and channels hold only repeaters, ties of macro pins and physical cells
    allowed = tcl_list(settings["repeater_masters"]) + tcl_list(settings["keepout_masters"]) + tcl_list(settings["physical_masters"])
    fill = tcl_list(settings["fill_masters"])
    if design.routed:
        # Antenna repair puts diodes beside the pins they protect, the SRAM
        # pins along the strips and channels among them
        allowed += [master.name for master in masters.values() if master.kind == "CORE ANTENNACELL"]
    intruders = [plain(name) for name, component, centre, _ in standard_cells(design, masters, [])
                 if centre and any(inside(centre, box, -1e-6) for box in plan.keepouts)
                 and not matches(component["master"], allowed)]
    verdict.check(not intruders, f"{len(intruders)} logic cells in strips and channels" +
                  (f", such as {', '.join(intruders[:3])}" if intruders else ""))

    print("Utilization")
    if floorplan_def:
        start = read_def(floorplan_def)
        start_area = sum(size for _, _, centre, size in standard_cells(start, masters, fill)
                         if centre is None or plan.in_free(centre))
        limit = float(settings["util_limit(start)"])
        verdict.check(start_area / plan.free_area <= limit,
                      f"start {100 * start_area / plan.free_area:.1f}% (scan netlist and taps, {start_area:.0f} um2), "
                      f"at most {100 * limit:.1f}%")

    # The limits budget placement. The clock tree, hold and timing repair
    # spend the margin on purpose, so a routed block's figures are only
    # reported, counted as on the placed block without decaps and diodes.
    def judge(fraction, limit, message):
        if design.routed:
            verdict.note(f"{message}, placement limit {100 * limit:.0f}%")
        else:
            verdict.check(fraction <= limit, f"{message}, at most {100 * limit:.0f}%")

    if design.routed:
        kept = (settings["tap_master"], settings["endcap_master"])
        fill = [name for name, master in masters.items() if master.kind == "CORE ANTENNACELL"
                or (matches(name, tcl_list(settings["physical_masters"])) and name not in kept)]

    cells = [(centre, size) for _, _, centre, size in standard_cells(design, masters, fill) if centre]
    used = sum(size for centre, size in cells if plan.in_free(centre))
    judge(used / plan.free_area, float(settings["util_limit(total)"]),
          f"total {100 * used / plan.free_area:.1f}% ({used:.0f} of {plan.free_area:.0f} um2)")
    for label, box in plan.free:
        used = sum(size for centre, size in cells if inside(centre, box))
        judge(used / area(box), float(settings["util_limit(region)"]), f"{label} {100 * used / area(box):.1f}%")

    # Around dtu_addr
    window = addr_window(design, masters, plan, settings)
    if window is None:
        verdict.check(False, "no dtu_addr cells found")
        return
    used = sum(size for centre, size in cells if inside(centre, window))
    judge(used / area(window), float(settings["util_limit(addr)"]),
          f"around dtu_addr ({window[0]:.0f} {window[1]:.0f}) - ({window[2]:.0f} {window[3]:.0f}): {100 * used / area(window):.1f}%")


def addr_window(design, masters, plan, settings):
    """Box of the dtu_addr cells, widened by the margin, within the channel."""
    fill = tcl_list(settings["fill_masters"])
    pattern = re.compile(settings["addr_regexp"])
    points = [centre for name, _, centre, _ in standard_cells(design, masters, fill) if centre and pattern.search(plain(name))]
    if not points:
        return None
    margin = float(settings["addr_window_margin"])
    return (max(min(point[0] for point in points) - margin, plan.core[0]),
            max(min(point[1] for point in points) - margin, plan.south_top),
            min(max(point[0] for point in points) + margin, plan.columns_end),
            min(max(point[1] for point in points) + margin, plan.north_y))


def signal_layer_range(settings):
    low, high = settings["signal_layers"].split("-")
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    return order[order.index(low):order.index(high) + 1]


def check_pins(design, plan, settings, verdict):
    print("Pins")
    die = design.die
    groups = {group: tcl_list(settings[f"pin_group({group})"]) for group in ("sample", "output", "ahb", "centre")}
    touches = {"left": lambda box: abs(box[0] - die[0]) < 1e-3, "right": lambda box: abs(box[2] - die[2]) < 1e-3,
               "top": lambda box: abs(box[3] - die[3]) < 1e-3, "bottom": lambda box: abs(box[1] - die[1]) < 1e-3}
    layers = set(signal_layer_range(settings))
    misplaced = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((group for group, patterns in groups.items() if matches(name, patterns)), None)
        if group is None or pin["at"] is None or not pin["rects"]:
            misplaced.append(f"{name} {'in no group' if group is None else 'not placed'}")
            continue
        rect = pin["rects"][0]
        box = (pin["at"][0] + rect[0], pin["at"][1] + rect[1], pin["at"][0] + rect[2], pin["at"][1] + rect[3])
        edge = settings[f"pin_edge({group})"]
        if not touches[edge](box):
            misplaced.append(f"{name} off the {edge} edge")
        span_x, span_y = plan.pin_span[group] if plan.complete else (None, None)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if (span_x and not span_x[0] <= centre[0] <= span_x[1]) or (span_y and not span_y[0] <= centre[1] <= span_y[1]):
            misplaced.append(f"{name} outside the {group} span")
        if not pin["layers"] <= layers:
            misplaced.append(f"{name} on {', '.join(sorted(pin['layers']))}")
    verdict.check(not misplaced, f"{len(design.pins)} pins on their edges, spans and layers" +
                  (f"; {'; '.join(misplaced[:4])}" if misplaced else ""))


def check_layers(design, settings, verdict):
    print("Routing layers")
    layers = signal_layer_range(settings)
    verdict.check(layers[-1] == "met4", f"signal layers {settings['signal_layers']}, met1-met4 wanted")
    # Cell pins lie on li1, which the router may reach only through vias
    reached = set(layers) | {"li1"}
    high = [plain(name) for name, net in design.nets.items()
            if net["layers"] - set(layers) or net["vias"] - reached]
    verdict.check(not high, f"{len(high)} signal nets outside {settings['signal_layers']}" + (f", such as {high[0]}" if high else ""))
    others = [net for net, used in design.special_layers.items() if "met5" in used and net not in ("VDD", "VSS")]
    verdict.check(not others, "met5 carries only VDD and VSS")
    if design.routed:
        unknown = sorted(design.undefined_vias)
        verdict.check(not unknown, f"{len(unknown)} vias in signal routes without a definition" +
                      (f", such as {unknown[0]}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed dtu DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="floorplan DEF, for the start utilization of the scan netlist")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    masters = read_lef([settings["cell_lef"], settings["sram_lef"]])
    design = read_def(args.def_file, Technology(settings["tech_lef"]))
    plan = Floorplan(design, masters, settings)
    verdict = Verdict()
    print(f"{args.def_file}: core {plan.core[2] - plan.core[0]:.2f} x {plan.core[3] - plan.core[1]:.2f} um" +
          (", routed" if design.routed else ""))

    check_macros(plan, settings, verdict)
    if plan.complete:
        check_regions(design, masters, plan, settings, verdict, args.floorplan)
    check_pins(design, plan, settings, verdict)
    check_layers(design, settings, verdict)
    print("Scan chains")
    check_chains(design, masters, settings, verdict)

    print(f"{len(verdict.failures)} failed" if verdict.failures else "floorplan and scan checks passed")
    return 1 if verdict.failures else 0


def check_chains(design, masters, settings, verdict):
    repeaters = tcl_list(settings["repeater_masters"])
    gates = tcl_list(settings["clock_gate_masters"])

    def loads(net):
        for component, pin in design.nets.get(net, {}).get("connections", []):
            yield component, pin

    def driver(net):
        for component, pin in loads(net):
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    return component, pin
            else:
                master = masters.get(design.components[component]["master"])
                if master and pin in master.outputs:
                    return component, pin
        return None

    port_gate = re.compile(r"^scan_(in|out)_gate_\d+$")

    def from_scan_enable(net, depth=0):
        # The net carries scan_en through buffers, never inverted
        source = driver(net)
        if source and source[0] == "PIN":
            return source[1] == "scan_en"
        if not source or depth >= 64:
            return False
        master_name = design.components[source[0]]["master"]
        if not matches(master_name, repeaters) or re.search(r"inv", master_name):
            return False
        upstream = design.net_of.get((source[0], "A"))
        return bool(upstream) and from_scan_enable(upstream, depth + 1)

    def enabled_port_gate(component, pin):
        # A scan port gate passes its A input while scan_en is high
        master_name = design.components[component]["master"]
        if design.routed:
            return remapped_port_gate(component, pin, master_name)
        if pin != "A" or not port_gate.match(plain(component)):
            return False
        if not re.search(r"__and2_\d+$", master_name):
            return False
        enable = design.net_of.get((component, "B"))
        return bool(enable) and from_scan_enable(enable)

    def remapped_port_gate(component, pin, master_name):
        # Timing repair after placement may remap a port gate into a NAND
        # and an inverter under new names, with scan_en on either input
        other = {"A": "B", "B": "A"}.get(pin)
        if other is None or not re.search(r"__n?and2_\d+$", master_name):
            return False
        enable = design.net_of.get((component, other))
        return bool(enable) and from_scan_enable(enable)

    def reach(net, seen=None):
        # Scan inputs and ports that a net reaches through repeaters and
        # the scan port gates
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for component, pin in loads(net):
            if component == "PIN":
                found.append(("PIN", pin))
                continue
            master_name = design.components[component]["master"]
            if pin == "SCD":
                found.append((component, pin))
            elif enabled_port_gate(component, pin) or \
                    (matches(master_name, repeaters) and pin in masters[master_name].inputs):
                for output in masters[master_name].outputs:
                    target = design.net_of.get((component, output))
                    if target:
                        found.extend(reach(target, seen))
        return found

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = ""
        source = driver(net)
        if source and source[0] == "PIN":
            root = source[1]
        elif source and depth < 64:
            component = source[0]
            master_name = design.components[component]["master"]
            if matches(master_name, repeaters + gates):
                for pin in ("CLK", "A"):
                    upstream = design.net_of.get((component, pin))
                    if upstream:
                        root = clock_root(upstream, depth + 1)
                        break
        roots[net] = root
        return root

    flops = {name for name, component in design.components.items()
             if matches(component["master"], tcl_list(settings["scan_masters"]))}
    plain_flops = [plain(name) for name, component in design.components.items()
                   if matches(component["master"], tcl_list(settings["flop_masters"]))]
    verdict.check(not plain_flops, f"{len(flops)} scan flip-flops, {len(plain_flops)} without scan" +
                  (f", such as {plain_flops[0]}" if plain_flops else ""))

    domain_of = {}
    for name in flops:
        net = design.net_of.get((name, "CLK")) or design.net_of.get((name, "CLK_N"))
        domain_of[name] = clock_root(net) if net else ""

    expected = {}
    for domain in ("clk", "hclk"):
        first = int(settings[f"chain_first({domain})"])
        for chain in range(first, first + int(settings[f"chain_count({domain})"])):
            expected[chain] = domain

    sync_first = re.compile(settings["sync_first_regexp"])
    stitched = collections.Counter()
    lengths = {}
    for chain, domain in sorted(expected.items()):
        port_net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        members = []
        problems = []
        net = port_net
        end_port = None
        while net and len(members) <= len(flops):
            targets = reach(net)
            scan_inputs = [target for target in targets if target[1] == "SCD"]
            ports = [target[1] for target in targets if target[0] == "PIN"]
            if len(scan_inputs) > 1:
                problems.append(f"fans out to {len(scan_inputs)} scan inputs after {len(members)} flops")
                break
            if not scan_inputs:
                end_port = next((port for port in ports if port.startswith("scan_out")), None)
                break
            flop = scan_inputs[0][0]
            members.append(flop)
            stitched[flop] += 1
            net = design.net_of.get((flop, "Q"))
        lengths[chain] = len(members)
        domains = {domain_of.get(flop, "") for flop in members}
        if end_port != f"scan_out[{chain}]":
            problems.append(f"ends at {end_port or 'no scan output'}")
        if domains != {domain}:
            problems.append(f"clocked from {', '.join(sorted(domains)) or 'nothing'}, {domain} wanted")
        if members and sync_first.search(plain(members[-1])):
            problems.append(f"ends on the synchronizer first stage {plain(members[-1])}")
        verdict.check(bool(members) and not problems,
                      f"chain {chain} ({domain}): {len(members)} flops" + (f", {'; '.join(problems)}" if problems else ""))

    missing = [plain(name) for name in flops if stitched[name] == 0]
    twice = [plain(name) for name, count in stitched.items() if count > 1]
    verdict.check(not missing and not twice, f"every scan flip-flop in exactly one chain ({len(missing)} left out, {len(twice)} twice)")
    clk_lengths = [lengths[chain] for chain, domain in expected.items() if domain == "clk"]
    balance = int(settings["chain_balance"])
    verdict.check(max(clk_lengths) - min(clk_lengths) <= balance,
                  f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops, within {balance}")


if __name__ == "__main__":
    sys.exit(main())
