#!/usr/bin/env python3
# ===========================================================================
# relax_lib.py: Liberty copy without pin slew limits
# ===========================================================================

import argparse
import pathlib
import re
import sys

LIMIT = re.compile(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;\s*$")
GROUP = re.compile(r"^\s*(bus|pin|pg_pin)\s*\(\s*([^)]*)\)")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)(\w+)")


def relax(text, below, suffix):
    kept = []
    dropped = []
    group = ""
    for line in text.splitlines(keepends=True):
        if suffix:
            line = LIBRARY.sub(lambda match: match.group(1) + match.group(2) + suffix, line, count=1)
        opened = GROUP.match(line)
        if opened:
            group = opened.group(2).strip()
        limit = LIMIT.match(line)
        if limit and group and float(limit.group(1)) < below:
            dropped.append((group, float(limit.group(1))))
            continue
        kept.append(line)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file without its tightest pin slew limits.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--below", type=float, default=0.1,
                        help="drop pin and bus limits under this slew (ns)")
    parser.add_argument("--suffix", default="",
                        help="append this to the library name, for a copy per corner")
    args = parser.parse_args()

    text, dropped = relax(args.source.read_text(), args.below, args.suffix)
    if not dropped:
        sys.exit(f"{args.source}: no pin slew limit under {args.below} ns")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    for group, value in dropped:
        print(f"{args.output.name}: dropped max_transition {value:g} on {group}")


if __name__ == "__main__":
    main()
