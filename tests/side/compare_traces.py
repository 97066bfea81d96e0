#!/usr/bin/env python3
# ===========================================================================
# compare_traces.py: compare two port traces of dtu line by line
# ===========================================================================
"""Revision B's trace is the reference. A trace that is missing, has no
header or end line, or holds fewer lines than its end line counts fails
like a difference."""

import argparse
import sys

SHOWN = 10

# The word registered on out_* at clk edge k was read from the SRAMs at
# edge k - 8. test_mode holds every chip select high, so a word read then
# carries whatever the SRAM outputs last held, which differs between the
# two organizations. Its out_data is left out unless --strict is given.
READ_TO_OUTPUT = 8


def read_trace(path, name):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"side {name}: cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# ns clock "):
        sys.exit(f"side {name}: {path} has no trace header")
    if not lines[-1].startswith("# end "):
        sys.exit(f"side {name}: {path} has no end line, the run stopped early")
    body = lines[1:-1]
    try:
        count = int(lines[-1].split()[2])
    except (IndexError, ValueError):
        sys.exit(f"side {name}: {path} has an unreadable end line '{lines[-1]}'")
    # The last edge's line is lost when the run finishes in its time step
    if not len(body) <= count <= len(body) + 1:
        sys.exit(f"side {name}: {path} ends after {count} edges but holds {len(body)}")
    if count == 0:
        sys.exit(f"side {name}: {path} holds no clock edge")
    return lines[0].split()[1:], body


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of revision B and dtu-2k.")
    parser.add_argument("reference", help="trace of revision B")
    parser.add_argument("derivative", help="trace of dtu-2k")
    parser.add_argument("--name", default="trace", help="run name for the messages")
    parser.add_argument("--strict", action="store_true", help="compare out_data of words read in test mode too")
    args = parser.parse_args()

    names, reference = read_trace(args.reference, args.name)
    other_names, derivative = read_trace(args.derivative, args.name)
    if names != other_names:
        sys.exit(f"side {args.name}: the two traces have different columns")

    test_mode = names.index("test_mode")
    out_data = names.index("out_data")
    test_history = []
    masked = 0
    masked_differ = 0
    differ = 0
    ports = {}
    for ref_line, der_line in zip(reference, derivative):
        ref = ref_line.split()
        if len(ref) != len(names):
            sys.exit(f"side {args.name}: unparsed line '{ref_line}'")
        if ref[1] == "clk":
            test_history.append(ref[test_mode])
            read_in_test = (len(test_history) > READ_TO_OUTPUT
                            and test_history[-1 - READ_TO_OUTPUT] == "1" and not args.strict)
        if read_in_test:
            masked += 1
        if ref_line == der_line:
            continue
        der = der_line.split()
        if len(der) != len(names):
            sys.exit(f"side {args.name}: unparsed line '{der_line}'")
        if ref[:2] != der[:2]:
            print(f"side {args.name}: edge {ref[0]} ns {ref[1]} against {der[0]} ns {der[1]}, clocks out of step")
            differ += 1
            break
        changed = [index for index in range(2, len(names)) if ref[index] != der[index]]
        if read_in_test and out_data in changed:
            masked_differ += 1
            changed.remove(out_data)
        if not changed:
            continue
        differ += 1
        for index in changed:
            ports[names[index]] = ports.get(names[index], 0) + 1
        if differ <= SHOWN:
            values = ", ".join(f"{names[i]} {ref[i]} against {der[i]}" for i in changed)
            print(f"side {args.name}: {ref[0]} ns {ref[1]}: {values}")

    if len(reference) != len(derivative):
        print(f"side {args.name}: revision B has {len(reference)} edges, dtu-2k {len(derivative)}")
        differ += 1
    aside = f", out_data of {masked} edges after a read in test mode left out, {masked_differ} of them differ"
    if differ:
        summary = ", ".join(f"{port} {count}" for port, count in sorted(ports.items()))
        print(f"side {args.name}: FAIL, {differ} of {len(reference)} edges differ ({summary}){aside}")
        return 1
    print(f"side {args.name}: {len(reference)} edges equal{aside}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
