.. ===========================================================================
.. 18_signoff_scan_en.rst: both revisions with scan enable timing
.. ===========================================================================

==========================================================
Run 18: both revisions with scan enable timing, signed off
==========================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 2f8cfbc with an empty
``build/``. Against run 17 only the own checks changed: ``scan_en``, which
both modes hold by case analysis, is now timed on each revision's routed
block. The verdicts were:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off verdict dtu: PASS
   sign-off verdict dtu-b: PASS

The run took 64 minutes and exited with status 0.

The final DEF and netlist of each revision have the same SHA-256 sums as
in runs 16 and 17, and the GDS files differ only in their date records.
Every figure of both sign-off reports equals that of run 17, so
``--record`` left ``runs/signoff.csv`` unchanged. The function checks,
the hand-off views and the other own checks gave the results of run 17.

2 Scan enable timing
====================

The check frees ``scan_en`` on the routed block and gives it the budget of
the other shift-mode ports: it may change from 0 ns to 10 ns after the mean
clock arrival at the registers of each domain, in the 40 ns shift period.
Each domain is timed against its own clock. It reads the hand-off
parasitics at the slow and fast corners and fails on a negative setup or
hold slack, or if ``scan_en`` reaches fewer endpoints than there are
registers. The selftest gives it a 39 ns budget and must see the setup
check fail. Table 1 gives the results.

=========  ======  ============  ===========  =========
Revision   Corner  Setup (ns)    Hold (ns)    Endpoints
=========  ======  ============  ===========  =========
A          slow    +22.010       +2.195       4,291
A          fast    +26.941       +0.778       4,291
B          slow    +22.002       +2.196       4,291
B          fast    +26.939       +0.779       4,291
=========  ======  ============  ===========  =========

The 4,291 endpoints include the scan enables of the 4,193 flops and the
test enables of the clock gates. The worst setup path runs through the
eight buffers of the ``scan_en`` tree to the test enable of the pipeline's
clock gate at the root, whose clock arrives at 1.0 ns, against 4.9 ns at
the register that the budget refers to, at the slow corner. The worst hold
path at the fast corner ends at a scan flop of the ``clk`` domain whose
clock arrives 0.21 ns after that register's.

.. code-block:: text

   scan enable: slow, budget 10.0 ns, setup +22.010 ns, hold +2.195 ns, 4291 endpoints, 4201 registers
   scan enable: pass
   scan enable: fast, budget 10.0 ns, setup +26.941 ns, hold +0.778 ns, 4291 endpoints, 4201 registers
   scan enable: pass
   scan enable: 39 ns budget detected

3 Release bars
==============

``signoff run --release`` was run on each level in the same checkout:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults

4 Not checked
=============

The SRAM paths and power rest on the kit's typical view, and density fill
is left to the chip. The sign-off command's comparison of each layout's
netlist with its RTL rests on random cycles for 3 (A) and 1 (B) of its
12,960 compare points, which the own proofs of both routed netlists cover.
``test_mode`` is held high through a test and is not timed.
