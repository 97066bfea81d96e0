.. ===========================================================================
.. 24_signoff_trials.rst: trial sign-off of the three levels
.. ===========================================================================

===============================================
Run 24: trial sign-off of the three levels
===============================================

1 Result
========

The RTL change of section 16.3 of the specification (input stage on its
own gate, ``pipe_busy`` of registered flags) and the gated scan ports were
taken through the flow for revision A at 12.5 ns and for the grade at
10 ns with synthesis at high effort. Revision B was then taken in metal
on the new revision A. Each level was signed off once with the whole
sign-off command (``signoff run ... --out build/so-*-trial``) before the
release build, and the idle power runs and the idle ratio followed.
Table 1 gives the results.

==============================  ===================  ===================  ===================
Figure                          ``dtu``              ``dtu-b``            ``dtu-100``
==============================  ===================  ===================  ===================
verdict                         all checks but       electrical failed,   all checks but
                                ``record`` passed    then fixed (below)   ``record`` passed
setup, slow corner              +1.244 ns            \-                   +0.223 ns
hold, every corner              +0.087 ns            \-                   +0.097 ns
shift setup, slow corner        +4.336 ns            \-                   +2.092 ns
static IR drop                  0.35%                \-                   0.44% (7.5 mW SRAMs)
idle ratio                      14.1%                \-                   14.4%
synthesized cells               20,764               \-                   21,721
==============================  ===================  ===================  ===================

The ``record`` check fails on every trial, since the figures changed from
release 2.0's record (setup +1.244 ns against +0.204 ns on revision A,
where the scan input path no longer binds). The release build records
them again.

2 Revision B on the rebuilt base
================================

The GUARD finder took the complement of GUARD from an ``o21ai_0`` of the
new netlist, and the stage built ``a3_invalid`` from one spare
multiplexer 146 um away with that net on its select. Sign-off's
electrical check failed:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst
              spare_addr_bank1_mux2_2_0/S 1.314 ns (at most 0.5), _34454_/Y 1.314 ns

The stage now taps no cell of the least drive, and ``a3_invalid`` takes a
third form that builds GUARD from the three flag registers' outputs. That
form took gates of the ``dtu_addr`` bank, and one ``Dw`` bit then went to
an island 185 um from its register, whose ``mux2_2`` gave 0.514 ns of
slew. A spare now drives its sink from at most 160 um. The stage's own
timing then showed no slew, capacitance or fanout over its limit, 47
spares used, the changed paths at +1.193 ns, no cell added, removed,
resized or moved, and B's routed netlist equivalent to B's RTL.

3 Not checked
=============

The grade's trial ran on the layout of its flow before the grade's
utilization limits were set; the release build rebuilds every level from
the committed files. Revision B's second trial sign-off is recorded in
run 25.
