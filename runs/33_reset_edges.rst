.. ===========================================================================
.. 33_reset_edges.rst: resets at clock edges, four layouts, release build
.. ===========================================================================

==========================================================
Run 33: resets at clock edges, four layouts, release build
==========================================================

1 Cause and fix
===============

Release 6.0 still let a reset reach the handshake's crossing registers
between two edges. ``hold_count``, ``result_q`` and ``ack`` had no reset
and sampled the time base, PENDING and ``act``, which ``rst_clk_n``
cleared along different branches of its tree. An ``rst_n`` just before
the edge where a SNAPSHOT acts reached the time base first, and the
SNAPSHOT was answered OKAY with the reset count. On the ``hclk`` side
``hresetn`` cleared ``hs_state`` asynchronously, and ``req`` took its next
value from it, so an ``hresetn`` in the setup window of ``req`` could
leave a runt that the ``clk`` side acted on.

The fix (DTU specification, section 7) takes both resets into the
handshake at clock edges. The ``hclk`` handshake registers lose their
asynchronous resets and the request's reset synchronizer; SRST clears them
at an edge, and the sequencer's decision reaches them through ``go`` one
edge before the request rises. The ``clk`` side's detector is reset
synchronously from ``rst_look`` and ``rst_held``. The result and held
counts are still taken at the action edge and are withdrawn two edges
later, with ``lost_q``, when ``rst_look`` has seen the reset. Table 1
gives the checks on release 6.0 (83dce26) and on commit 08a447c.

=============================  ====================================  ==================================
Check                          Release 6.0                           08a447c
=============================  ====================================  ==================================
``make reset-paths``           9 violations (ack, result_q, held     pass; 3 exceptions, all withdrawn
                               counts, req, hs_busy, cmd_q)          values
``reset_skew`` (4,500 tries)   240 OKAY with the reset COUNT         pass; OKAY with the right count
                                                                     from 11.3 ns after the action
locked bench                   pass                                  pass on every level
wait states, lone COMMAND      6                                     6
=============================  ====================================  ==================================

2 Layouts
=========

The new RTL changes every level's netlist, so all four were laid out
again. Revision A's ECO stage placed no cell, and the two pins that
release 6.0 left 0.0105 ns over the slew limit are gone with the new
placement. Synthesis folded GUARD into the ``o22ai`` before
``guard_sticky``, so no net of A carries it. The signal finder now notes
the signal as absent and the ECO stage takes the patch's third form,
which builds GUARD's complement from the held registers in a spare
``o21ai``; revision B used 31 spares, with no cell added, removed,
resized or moved. ``dtu-100`` and ``dtu-2k`` closed in the flow without a
change to their settings.

3 Release build
===============

``make signoff`` ran on a clean checkout of commit 08a447c, with CI on
the same commit beside it (CI passed in 10.4 minutes). It took 60
minutes. Table 2 gives the whole sign-off of each level.

=====================  ============  ============  ============  ============
Figure                 ``dtu``       ``dtu-b``     ``dtu-100``   ``dtu-2k``
=====================  ============  ============  ============  ============
verdict                PASS          PASS          PASS          OPEN (goals)
setup at ss            +1.500 ns     +1.500 ns     +0.391 ns     +1.891 ns
hold at ff             +0.091 ns     +0.091 ns     +0.087 ns     +0.093 ns
shift setup at ss      +4.444 ns     +4.443 ns     +3.021 ns     +5.346 ns
static IR drop         0.35%         0.35%         0.45%         0.22%
synthesized cells      20,885        20,922        21,795        21,028
mutants (extra bench)  93.3%         93.3%         96.7%         96.7%
idle ratio             14.1%         14.1%         14.6%         11.4%
=====================  ============  ============  ============  ============

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dtu-2k (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

``dtu-2k`` is open on its standard-cell power at full load:

.. code-block:: text

   fail standard_cell_power_mw: 31.959 (at most 31)
   pass power_mw: 74.668 (at most 75)

The own checks at the end passed on all four levels (hand-off views of
each, scan shift on the final netlists, the four-state reset check,
floorplan and density, proofs of the routed netlists, revision B's ECO
count and its proofs against both RTLs, the scan enable timing, the idle
ratios, supply points, path and clock reports), except one:

.. code-block:: text

   FAIL  1 logic cells in strips and channels, such as _22250_

That is the floorplan check on ``dtu-2k``'s routed DEF. ``_22250_`` is a
``nand2_1`` that placement left at x = 1,472.46 um, just east of the
south strip under ``g_bank[2]``, and that the legalization after the
clock tree moved to x = 1,469.70 um, inside it. No fix was tried.

``signoff run --release`` on each level in the same checkout then gave:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dtu-2k (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bar of the mutant check counts the released bench alone: 93.3%
on A and B and 96.7% on ``dtu-100`` and ``dtu-2k`` (at least 85%).

4 Not checked
=============

``make d2k-power-breakdown`` was not run on the new layout. The mutant
figures of table 2 are those of the bench at 08a447c: the bench that
judges the cut command in ``fabric_request_edge`` (commit ca33946) came
after the run, and catches the one survivor of the control draw, ``!go``
inverted in the load of ``cmd_q`` (testbench documentation, section 8).
``make reset-paths`` is not among ``make signoff``'s own checks; CI ran
it on 08a447c.
