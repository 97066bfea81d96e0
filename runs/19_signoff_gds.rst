.. ===========================================================================
.. 19_signoff_gds.rst: both revisions with repeatable GDS
.. ===========================================================================

================================================
Run 19: both revisions with repeatable GDS files
================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 290631f with an empty
``build/``. Against run 18 two inputs changed. The GDS merge writes its
date records as zero, and the reference model's ``out_invalid`` mismatch
message names the real reason of the expectation. Neither changes the
layout or what the testbench checks. The verdicts were:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off verdict dtu: PASS
   sign-off verdict dtu-b: PASS

The run took 58 minutes and exited with status 0. Every figure of both
sign-off reports equals that of run 18, so ``--record`` left
``runs/signoff.csv`` unchanged. The idle ratio is 13.5% on both revisions
(4.849 of 35.916 mW and 4.854 of 35.946 mW), the ECO added 104 cells and
moved none, and the own checks and the hand-off views gave the results of
run 18.

2 Repeatable GDS
================

Until run 18 the merge wrote the time of the run into the GDS library and
cell records, so two clean rebuilds gave files that differed there alone.
The merge now writes those records as zero. Table 1 gives the SHA-256
sums of the final files. The GDS of run 18 was merged again from its own
final DEF with the changed script, for comparison.

=========  ====================  ====================  ====================
Revision   File                  Run 18                Run 19
=========  ====================  ====================  ====================
A          final DEF             ``af8d4fdd...``       ``af8d4fdd...``
A          GDS, merged again     ``3177ead9...``       ``3177ead9...``
B          final DEF             ``a4e71cba...``       ``a4e71cba...``
B          GDS, merged again     ``8c6cf400...``       ``8c6cf400...``
=========  ====================  ====================  ====================

The GDS of run 18 as it was written (``bfb51f18...`` for A) compares equal
to the merged-again file shape for shape, 391 cells in each.

3 Model message
===============

Every ``out_invalid`` mismatch that was not a window invalid used to be
labelled ``guard``. The label now reads ``no valid word``, ``window``,
``guard`` or ``no invalid expected``. Each was seen once on a scratch copy
of the RTL that forces the matching mistake, for example:

.. code-block:: text

   BENCH FAIL workload t=1200.0ns: slot 71: out_invalid exp 0 got 1 (no invalid expected, Interface 4.3/4.4) d0=6404/16 phi0=46 W=20 window_invalid=0 guard=0
   BENCH FAIL mixed t=375.0ns: slot 4: out_invalid exp 0 got 1 (no valid word, Interface 4.3/4.4) d0=0/16 phi0=0 W=3 window_invalid=1 guard=1

Both revisions' testbenches pass 12 of 12 runs, in RTL and in the sign-off
command's gate-level simulation of the synthesized and final netlists.

4 Release bars
==============

``signoff run --release`` was run on each level in the same checkout:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults

5 Not checked
=============

The SRAM paths and power rest on the kit's typical view, and density fill
is left to the chip. The sign-off command's comparison of each layout's
netlist with its RTL rests on random cycles for 3 (A) and 1 (B) of its
12,960 compare points, which the own proofs of both routed netlists cover.
``test_mode`` is held high through a test and is not timed. The scratch
copies that forced the mismatch messages were not kept.
