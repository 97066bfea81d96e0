#!/usr/bin/env python3
# ===========================================================================
# place_gate.py: judges the log of the placement checks
# ===========================================================================
"""Fails on a constraint that matches nothing, an unconstrained endpoint or
other check_setup finding, an illegal macro or an unconnected supply pin.
A section missing from the log fails too, since the check did not run."""

import argparse
import re
import sys

SECTIONS = ("constraints", "setup", "macros", "supplies")


def judge(path, macro_count):
    text = open(path, encoding="utf-8", errors="replace").read().splitlines()
    problems = []
    seen = {}
    current = None
    for line in text:
        begin = re.match(r"checks: begin (\w+) (\w+)", line)
        end = re.match(r"checks: end (\w+) (\w+)", line)
        if begin:
            current = begin.group(1)
            seen[current] = "open"
            continue
        if end:
            if end.group(1) == current:
                seen[current] = "closed"
            current = None
            continue
        if current is None:
            if re.search(r"\[(ERROR|WARNING) STA-", line):
                problems.append(f"outside the sections: {line.strip()}")
            continue
        if current == "constraints":
            if re.search(r"\[(ERROR|WARNING) STA-", line) or "not found" in line:
                problems.append(f"constraints: {line.strip()}")
        elif current == "setup":
            if line.strip() and not line.startswith("checks:"):
                problems.append(f"setup: {line.strip()}")
        elif current in ("macros", "supplies"):
            if line.startswith("checks: ") and not re.match(r"checks: \d+ (macros|supply pins) seen", line):
                problems.append(f"{current}: {line[8:].strip()}")
    for section in SECTIONS:
        if seen.get(section) != "closed":
            problems.append(f"section {section} did not run to its end")
    macros = [l for l in text if re.match(r"checks: \d+ macros seen", l)]
    if not macros or int(macros[0].split()[1]) != macro_count:
        problems.append(f"the {macro_count} SRAM macros were not all seen")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", type=int, default=8, help="SRAM macros of the level")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.logs:
        problems = judge(path, args.macros)
        for problem in problems:
            print(f"{path}: {problem}")
        print(f"{path}: {'FAIL' if problems else 'pass'} ({len(problems)} problems)")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
