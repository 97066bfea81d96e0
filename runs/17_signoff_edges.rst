.. ===========================================================================
.. 17_signoff_edges.rst: both revisions with the wrap edges, signed off
.. ===========================================================================

===========================================================
Run 17: both revisions with the wrap edges and shift models
===========================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 7bc5c07 with an empty
``build/``. Against run 16 the layout scripts and constraints are
unchanged, and the RTL differs by one comment, so synthesis wrote the same
netlist. Three changes reach the run:

- The wrap run goes on past three more wraps of the slot index and places
  one gap at each, which start at index 0, start at index 1 and end at
  index 0 (testbench documentation, section 2).
- The hand-off views gain a shift-mode Liberty model at each corner
  (integration notes, section 9).
- The own checks of revision A prove its routed netlist equivalent to its
  RTL, as those of revision B already did.

The verdicts were:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off verdict dtu: PASS
   sign-off verdict dtu-b: PASS

The run took 54 minutes and exited with status 0.

Both layouts are bit for bit those of run 16: the final DEF and netlist of
each revision have the same SHA-256 sums. Every layout figure of the
sign-off reports reads as in run 16, so ``--record`` left
``runs/signoff.csv`` unchanged. Table 1 gives the items that changed.

=====================================  ==================  ==================
Item                                   Run 16              Run 17
=====================================  ==================  ==================
wrap run, clocks                       69,743              262,242
wrap run, wall time on A's final       4.6 to 6.9 s        18.8 to 20.0 s
netlist, per start
bench runs passed (A, B)               12, 12              12, 12
gate-level runs passed (A, B)          24, 24              24, 24
coverage, lines / branches (A)         99.5% / 98.7%       99.5% / 98.7%
mutants caught, all / control (A, B)   90% / 100%          90% / 100%
mutant survivors                       1, 9, 25            1, 9, 25
shift-mode timing models (A, B)        none                3, 3
proof of A's routed netlist            not run             EQUIVALENT
=====================================  ==================  ==================

The wrap run printed, on the final netlist of revision A:

.. code-block:: text

   wrap: slot 69,000 compared with data, slot 69,538 flagged from window 65538
   wrap: the 24 windows around slots 131,072, 196,608 and 262,144 flagged or compared as planned

2 Own checks
============

Every own check passed on both revisions, and each selftest failed on its
bad input as it should. The new lines of the log are:

.. code-block:: text

   views corners: dtu_shift_slow.lib and its corners, 109 clock-to-output arcs, slow over fast at least 3.00
   views corners: pass
   timing check: build/views/dtu_shift_slow.lib, 201 pins, 384 arc sets
   timing check: build/views/dtu_shift_typical.lib, 201 pins, 384 arc sets
   timing check: build/views/dtu_shift_fast.lib, 201 pins, 384 arc sets
   A's routed netlist against its RTL: EQUIVALENT, proved

The idle ratios are those of run 16, 13.5% for each revision (4.849 of
35.916 mW for A, 4.854 of 35.946 mW for B).

3 Release bars
==============

``signoff run --release`` was started on this checkout and stopped before
it ended, because the scan enable check (run 18) was added first. The
release bars of the same layouts are those of run 18.

4 Not checked
=============

The SRAM paths and power rest on the kit's typical view, and density fill
is left to the chip. The sign-off command's comparison of each layout's
netlist with its RTL still rests on random cycles for 3 (A) and 1 (B) of
its 12,960 compare points. The own checks now prove both routed netlists
equivalent to their RTL, which covers those points. ``scan_en`` and
``test_mode`` are held constant by both modes and were not timed in this
run. Run 18 adds a timing check of ``scan_en``.
