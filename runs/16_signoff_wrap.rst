.. ===========================================================================
.. 16_signoff_wrap.rst: both revisions with the wrap run, signed off
.. ===========================================================================

======================================================
Run 16: both revisions with the wrap run, make signoff
======================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 6dab7e9 with an empty
``build/``. Against run 14 the RTL, constraints and layout scripts are
unchanged. The testbench gains the wrap run, which takes the stretch list
past slot 65,536, where its 16-bit slot indices wrap, and the idle run a
second stretch whose start is held across that wrap (testbench
documentation, section 2). Revision B's idle power is now measured by the
sign-off power check, as revision A's is. The verdicts were:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off verdict dtu: PASS
   sign-off verdict dtu-b: PASS

The run took 65 minutes and exited with status 0.

Both layouts were rebuilt to the same figures as runs 14 and 15. The
report items of every layout check (timing, clocks, electrical, IR drop,
routing, DRC, LVS, frozen) read as in those runs, and the figures that
``--record`` wrote to ``runs/signoff.csv`` are the same, so the file is
unchanged. Table 1 gives the items that changed, which are the testbench's.

=====================================  ==================  ==================
Item                                   Runs 14 and 15      Run 16
=====================================  ==================  ==================
bench runs passed (A, B)               12, 12              12, 12, wrap in
                                                           place of dropouts
gate-level runs passed (A, B)          24, 24              24, 24
coverage, lines / branches (A)         99.5% / 98.7%       99.5% / 98.7%
mutants caught, all / control (A, B)   90% / 100%          90% / 100%
mutant survivors                       1, 9, 25            1, 9, 25
=====================================  ==================  ==================

The wrap run starts with the dropouts sequence, which ``+test=dropouts``
still runs alone, since sign-off takes twelve runs at most. On the final
netlist of revision A the wrap run takes 4.6 to 6.9 s of wall time per
start and the idle run, now 82,638 clocks long, 2.8 to 3.9 s.

2 Idle power
============

The idle power window is unchanged (30,200 to 55,200 ns of the idle run),
and the idle run is now 1,033,040 ns long. The idle ratios are:

.. code-block:: text

                              full load        idle
   revision A, standard cells (mW)  35.916       4.849    idle ratio 13.5%
   revision B, standard cells (mW)  35.946       4.854    idle ratio 13.5%

Revision B's figures come from ``signoff/dtu_b_idle.toml`` and
``make idle-ratio-revb``. Its 104 added cells raise full load by 0.030 mW
and idle by 0.005 mW.

3 Own checks
============

Both revisions passed the scan shift through all eight chains of their
final netlists, the four-state reset check, the ECO count (104 added, 0
moved, limit 150) and both proofs (B's final netlist equivalent to B's
RTL, A's not), the floorplan and model checks, the idle ratio with its
selftest, and the hand-off views' checks, with the corner-order selftest
seen to fail on its bad input.

4 Release bars
==============

``signoff run --release`` was run on each level in the same checkout:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults

5 Not checked
=============

As in runs 14 and 15, the SRAM paths and power rest on the kit's typical
view, density fill is left to the chip, and the sign-off comparison of
each layout's netlist with its RTL rests on random cycles for 3 (A) and 1
(B) of its 12,960 compare points. Three edge values of the wrap (a
stretch starting at slot 65,536 or 65,537, one ending at slot 65,536) are
not taken on their own (testbench documentation, section 6).
