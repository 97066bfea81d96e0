.. ===========================================================================
.. 15_signoff_b.rst: revision B on the gated layout, and its sign-off
.. ===========================================================================

=====================================================
Run 15: revision B on the gated layout, and sign-off
=====================================================

1 The ECO
=========

In the ``make signoff`` run of run 14 (commit 5d70ad8), the revision B
patches, rebased on the gated ``dtu_addr``, were applied to a copy of the
sources, the copy was synthesized, and the ECO stage was run on revision
A's routed database of run 14. ``scripts/eco_patch.py`` found the same 16
changed points as in run 12 and built the patch from revision A's nets,
39 cells.

A first build on this layout, on commit 48aa8b9, passed sign-off but added
184 cells, over the limit of 150. The copied gate that selects the held
``Dw`` (``and2b_4``) stood at its sinks beside ``dtu_addr``, 1 mm from the
weak model gates that drive it, and the repair put 145 buffers on that
wire and on the rest of the patch. The stage now places a new cell of
drive 4 or more beside its drivers, uses no repair buffer weaker than
``buf_4`` (a ``buf_2`` with 442 um of routed wire had given 0.77 ns of
slew), and gives a flop of revision A that is left over its slew limit
after routing one buffer at its output (``u_addr.below_q`` and
``above_q``, 0.50 and 0.55 ns, which the repair must not touch). Table 1
gives the stage's figures and the count of ``revb-count``.

===========================================  ====================================
Figure                                       Value
===========================================  ====================================
room around ``dtu_addr`` before the patch    cells 50.6%, decap 37.7%,
                                             1,743 free sites (2,181 um^2)
patch cells                                  39
buffers of the limit and setup repair        65
cells added / removed (swept)                104 / 29
cells of revision A resized / moved          0 / 0
added and moved, against the limit           104 of 150
setup of the changed paths, slow, flow       +1.049 ns before, -0.165 ns after
                                             the patch, +0.060 ns at the end
hold of the changed paths, fast, flow        +0.357 ns before, +0.456 ns after
router and antenna violations                0, 0
===========================================  ====================================

No flip-flop was added, so no clock leaf or scan chain changed.

2 Checks
========

The own checks of ``make signoff`` on revision B gave:

.. code-block:: text

   added and moved 104, limit 150
   Verdict: EQUIVALENT (exit 0)          (B's final netlist against B's RTL)
   Verdict: NOT-EQUIVALENT (exit 1)      (A's final netlist against B's RTL)
   revision A against B's RTL: change detected
   chain 0 ... chain 7: PASS             (scan shift on B's final netlist)
   reset X check PASS
   views corners: pass                   (B's hand-off timing models)

The count's selftest is seen to fail on its case, a layout with cells of
revision A moved (180 cells over the limit).

3 Sign-off
==========

The whole sign-off of revision B ran in the same ``make signoff`` run,
with ``--record``:

.. code-block:: text

   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack at ss is +0.111 ns, hold at ff +0.089 ns, shift setup at ss
+4.730 ns, static IR drop 0.36% (6.4 mV). The frozen check reported 7 of
7 items passed, with 0 changes of placement, clock tree, pins, pin order,
outline and ports beyond the 29 listed cells, and no listed name without
a change. Its start is revision A's routed DEF of run 14.

The sign-off command's comparison of the layout's netlist with revision
B's RTL notes that 1 of its 12,960 compare points (``u_lanes.lane_nco[40]``)
rests on 20,000 random cycles rather than a proof; the project's own
proof of the ECO netlist against B's RTL (section 2) is complete.
``signoff run --release`` on the same checkout gave:

.. code-block:: text

   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults
