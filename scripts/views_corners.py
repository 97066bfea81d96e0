#!/usr/bin/env python3
# ===========================================================================
# views_corners.py: corner order of the hand-off timing models
# ===========================================================================
"""Check that each clock-to-output arc of the hand-off Liberty models is
fastest at the fast corner and slowest at the slow one.

A model written with several corners loaded takes the slow corner's delays
at the fast corner too, which hides hold misses at the top level. Every
output arc from a clock edge must therefore read fast < typical < slow,
compared by the largest value of its cell_rise and cell_fall tables.
"""

import argparse
import os
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(([^)]*)\)', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def blocks(text, start):
    """Yield (kind, name, body) of the groups directly inside text[start:]."""
    position = start
    while True:
        match = GROUP.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced group {match.group(1)} {match.group(2)}")
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = index


def output_arcs(path):
    """Return {(pin, clock, edge): largest delay} of a model's clock-to-output arcs."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    arcs = {}
    for kind, _, library in blocks(text, 0):
        if kind != "library":
            continue
        for kind, _, cell in blocks(library, 0):
            if kind != "cell":
                continue
            pins = []
            for kind, name, body in blocks(cell, 0):
                if kind == "pin":
                    pins.append((name, body))
                elif kind == "bus":
                    pins += [(name_, body_) for kind_, name_, body_ in blocks(body, 0) if kind_ == "pin"]
                    pins.append((name, body))
            for pin, body in pins:
                for kind, _, timing in blocks(body, 0):
                    if kind != "timing":
                        continue
                    head = timing
                    for _, _, inner in blocks(timing, 0):
                        head = head.replace(inner, "")
                    attributes = dict(ATTRIBUTE.findall(head))
                    edge = attributes.get("timing_type", "combinational")
                    if edge not in ("rising_edge", "falling_edge"):
                        continue
                    delays = []
                    for table, _, values in blocks(timing, 0):
                        if table in ("cell_rise", "cell_fall"):
                            for found in VALUES.findall(values):
                                delays += [float(number) for number in NUMBER.findall(found)]
                    if delays:
                        arcs[(pin, attributes.get("related_pin", "?"), edge)] = max(delays)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()

    try:
        corners = {name: output_arcs(getattr(args, name)) for name in ("slow", "typical", "fast")}
    except (OSError, ValueError) as error:
        print(f"views corners: {error}")
        return 1

    common = set(corners["slow"]) & set(corners["typical"]) & set(corners["fast"])
    if not common:
        print("views corners: no clock-to-output arc found in all three models: FAIL")
        return 1
    for name, arcs in corners.items():
        if set(arcs) != common:
            print(f"views corners: {name} model has {len(arcs)} arcs, {len(common)} in all three: FAIL")
            return 1

    faults = []
    for arc in sorted(common):
        slow, typical, fast = (corners[name][arc] for name in ("slow", "typical", "fast"))
        if not fast < typical < slow:
            faults.append(f"{arc[1]} to {arc[0]} ({arc[2]}): fast {fast:.3f}, typical {typical:.3f}, slow {slow:.3f}")
    ratio = min(corners["slow"][arc] / corners["fast"][arc] for arc in common if corners["fast"][arc] > 0)
    print(f"views corners: {os.path.basename(args.slow)} and its corners, {len(common)} clock-to-output arcs, "
          f"slow over fast at least {ratio:.2f}")
    for fault in faults[:10]:
        print(f"views corners: {fault}")
    if faults:
        print(f"views corners: {len(faults)} arcs out of corner order: FAIL")
        return 1
    print("views corners: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
