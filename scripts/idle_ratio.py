#!/usr/bin/env python3
# ===========================================================================
# idle_ratio.py: idle against full-load standard-cell power
# ===========================================================================
"""Reads the power figures of two sign-off runs on the same layout, one
over the steady part of the workload run and one over the idle stretch of
the idle run, and holds the idle standard-cell power to 15% of full load.
Standard-cell power is the total less the SRAMs' share. A missing report
or figure fails."""

import argparse
import json
import sys

LIMIT = 0.15


def standard_cell_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"idle ratio: cannot read {path}: {error}")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        figure = figures.get(name)
        value = figure.get("value") if isinstance(figure, dict) else figure
        if value is None:
            sys.exit(f"idle ratio: {path} has no figure {name}")
        values[name] = float(value)
    power_check = report.get("checks", {}).get("power", {})
    if not isinstance(power_check, dict) or power_check.get("status") != "pass":
        sys.exit(f"idle ratio: the power check of {path} did not pass")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", default="build/signoff/dtu/report.json")
    parser.add_argument("--idle", default="build/signoff/dtu-idle/report.json")
    options = parser.parse_args()

    full = standard_cell_power(options.full)
    idle = standard_cell_power(options.idle)
    full_cells = full["power_mw"] - full["macro_power_mw"]
    idle_cells = idle["power_mw"] - idle["macro_power_mw"]
    ratio = idle_cells / full_cells

    print(f"{'':24s}{'full load':>12s}{'idle':>12s}")
    for label, name in (("total (mW)", "power_mw"), ("SRAMs (mW)", "macro_power_mw"),
                        ("clock (mW)", "clock_power_mw"), ("window (ns)", "workload_ns")):
        print(f"{label:24s}{full[name]:12.3f}{idle[name]:12.3f}")
    print(f"{'standard cells (mW)':24s}{full_cells:12.3f}{idle_cells:12.3f}")
    verdict = "pass" if ratio <= LIMIT else "FAIL"
    print(f"idle ratio {100 * ratio:.1f}% (at most {100 * LIMIT:.0f}%): {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
