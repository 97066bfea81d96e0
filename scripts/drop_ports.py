#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py: netlist copy with some top ports made wires
# ===========================================================================

import argparse
import pathlib
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        raise ValueError(f"no module {top}")

    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    # The body of the top module runs from its header to the next endmodule
    body_start = found.start() + len(found.group(1)) + len(kept) + len(found.group(3))
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if not count:
            raise ValueError(f"no declaration of {port}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with top ports turned into wires.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--top", default="dtu")
    args = parser.parse_args()

    try:
        text = drop_ports(args.source.read_text(), args.top, args.ports)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
