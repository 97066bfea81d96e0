#!/usr/bin/env python3
# ===========================================================================
# model_error.py: end-of-segment error of the model generators
# ===========================================================================
"""Runs both generators of the delay and phase model over a full 10 s
segment (8e8 clocks) with large physical coefficients and compares the
kept value with the exact cubic. Exits 1 when an error bound is exceeded."""

import argparse
import os
import subprocess
import sys
from fractions import Fraction

STEPS = 800_000_000

# Kept formats: widths, residues and shifts (Interface, table 4)
DELAY = dict(p_bits=55, d1_bits=64, d2_bits=76, shift1=29, shift2=28,
             visible_lsb=(32, 52, 68, 96), residue=(7, 16, 28, 0),
             unit="sample", bound=Fraction(1, 64))
PHASE = dict(p_bits=48, d1_bits=72, d2_bits=72, shift1=24, shift2=28,
             visible_lsb=(48, 48, 76, 100), residue=(0, 24, 24, 0),
             unit="turn", bound=Fraction(1, 512))

# Largest terms per clock (DTU specification, table 4), with odd low bits
DELAY_TERMS = (Fraction(21000), Fraction(25, 10**6), Fraction(23, 10**18), Fraction(21, 10**30))
PHASE_TERMS = (Fraction(1, 3), Fraction(33, 10**5), Fraction(30, 10**17), Fraction(27, 10**29))


def build(source, binary):
    if os.path.exists(binary) and os.path.getmtime(binary) >= os.path.getmtime(source):
        return
    subprocess.run(["gcc", "-O2", "-o", binary, source], check=True)


def run(binary, steps, form, terms, residue_override):
    residues = form["residue"] if residue_override is None else residue_override
    lsb = form["visible_lsb"]
    visible = [int(terms[k] * 2 ** lsb[k]) for k in range(4)]
    if visible[1] % 2 == 0:
        visible[1] += 1
    kept = [visible[k] << residues[k] for k in range(4)]
    shift1 = form["shift1"] - (form["residue"][1] - residues[1]) + (form["residue"][0] - residues[0])
    shift2 = form["shift2"] - (form["residue"][2] - residues[2]) + (form["residue"][1] - residues[1])
    shift3 = form["residue"][2] - residues[2]
    p_bits = form["p_bits"] - form["residue"][0] + residues[0]
    d1_bits = form["d1_bits"] - form["residue"][1] + residues[1]
    d2_bits = form["d2_bits"] - form["residue"][2] + residues[2]
    arguments = [binary, str(steps), str(p_bits), str(d1_bits), str(d2_bits),
                 str(shift1), str(shift2), str(shift3)] + [str(value) for value in kept]
    result = subprocess.run(arguments, check=True, capture_output=True, text=True)
    final = Fraction(int(result.stdout.split()[0]), 2 ** (lsb[0] + residues[0]))
    n = steps
    exact = (Fraction(visible[0], 2 ** lsb[0])
             + n * Fraction(visible[1], 2 ** lsb[1])
             + Fraction(n * (n - 1), 2) * Fraction(visible[2], 2 ** lsb[2])
             + Fraction(n * (n - 1) * (n - 2), 6) * Fraction(visible[3], 2 ** lsb[3]))
    modulus = 2 ** (p_bits - lsb[0] - residues[0])
    error = (final - exact) % modulus
    if error > modulus / 2:
        error -= modulus
    return abs(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=int, default=STEPS)
    parser.add_argument("--no-residues", action="store_true",
                        help="drop every residue, as a plain 48-bit generator would")
    parser.add_argument("--build", default="build/model_error")
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_error.c")
    binary = os.path.join(options.build, "model_error")
    build(source, binary)

    failed = False
    for name, form, terms in (("delay", DELAY, DELAY_TERMS), ("phase", PHASE, PHASE_TERMS)):
        residues = (0, 0, 0, 0) if options.no_residues else None
        error = run(binary, options.steps, form, terms, residues)
        verdict = "pass" if error < form["bound"] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:6s} steps {options.steps}  error {float(error):.3e} {form['unit']}  "
              f"bound {float(form['bound']):.3e}  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
