.. ===========================================================================
.. 12_signoff_b.rst: revision B, the guard ECO, and its sign-off
.. ===========================================================================

================================================
Run 12: revision B, functional ECO and sign-off
================================================

1 The ECO
=========

In the ``make signoff`` run on commit 4356826, the revision B patches were
applied to a copy of the sources, the copy was synthesized, and the ECO
stage (``flow/eco_b.tcl``) was run on revision A's routed database of run
11. ``scripts/eco_patch.py`` found 16 changed points (the 14 bits of the
``Dw`` register, the E3 invalid flag and the ``hrdata[8]`` port, the ID's
revision bit) and built the patch from revision A's nets, 38 cells.

Table 1 gives the stage's figures and the cell count of ``revb-count``.

===========================================  ====================================
Figure                                       Value
===========================================  ====================================
room around ``dtu_addr`` before the patch    cells 50.5%, decap 33.5%,
                                             2,565 free sites (3,209 um^2)
patch cells                                  38
buffers of the limit and setup repair        86
cells added / removed (swept)                124 / 30
cells of revision A resized / moved          0 / 0
added and moved, against the limit           124 of 150
setup of the changed paths, slow, flow       +1.107 ns before, -0.272 ns after
                                             the patch, +0.071 ns after repair
hold of the changed paths, fast, flow        +0.330 ns before, +0.509 ns after
router and antenna violations                0, 0
===========================================  ====================================

No flip-flop was added, so no clock leaf or scan chain changed. The
repair could add buffers but not resize or move a cell of revision A.

2 Checks
========

The own checks of ``make signoff`` on revision B gave:

.. code-block:: text

   added and moved 124, limit 150
   Verdict: EQUIVALENT (exit 0)          (B's final netlist against B's RTL)
   Verdict: NOT-EQUIVALENT (exit 1)      (A's final netlist against B's RTL)
   revision A against B's RTL: change detected
   chain 0 ... chain 7: PASS             (scan shift on B's final netlist)
   reset X check PASS

The count's selftest is seen to fail on its case (181 cells of revision
A moved, 31 over the limit).

3 Sign-off
==========

The whole sign-off of revision B ran in the same ``make signoff`` run,
with ``--record``:

.. code-block:: text

   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack at ss is +0.115 ns, hold at ff +0.078 ns, static IR drop 0.35%.

The frozen check reported 7 of 7 items passed: placement, clock tree,
pins, pin order, outline and ports unchanged but for the 30 listed
cells. Its start is revision A's routed DEF of run 11.

4 Fixes on the way
==================

The run before this one, on commit bffb287, showed two faults on
revision B. The frozen check failed: the cells that the ECO stage swept
are changes of placement and were not listed, and a pattern for the
added cells matched no change. The frozen table now lists the 30 swept
cells by name; they follow revision A's build, which the rebuild of run
11 reproduced exactly. The count's selftest did not fail, because its
case moved too few cells of the rebuilt revision A; the case now appends
a digit to the x coordinate of 500 cell names.
