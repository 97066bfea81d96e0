.. ===========================================================================
.. 32_signoff_stopped.rst: release build of release 6.0, stopped
.. ===========================================================================

===========================================
Run 32: release build of release 6.0, stopped
===========================================

1 Result
========

``make signoff`` ran on a clean checkout of commit 413081e, beside CI on
the same commit, and was stopped during the sign-off of ``dtu-100`` when
the release landed. Table 1 gives the whole sign-off of the two revisions.

=====================================  ==========================  ==========================
Figure                                 Revision A (``dtu``)        Revision B (``dtu-b``)
=====================================  ==========================  ==========================
verdict                                OPEN (28 passed)            OPEN (29 passed)
setup at ss, 12.5 ns                   +1.431 ns                   +1.428 ns
hold at ff                             +0.083 ns                   +0.080 ns
shift mode setup at ss                 +5.524 ns                   +5.524 ns
static IR drop                         0.35% (6.3 mV)              0.35% (6.3 mV)
synthesized cells                      20,840                      21,055
mutants, with the extra bench          86.7% (26 of 30)            passed
idle ratio (``make idle-ratio``)       13.8%                       13.8%
=====================================  ==========================  ==========================

Both verdicts are open on the electrical check alone, which
``signoff/pending`` lists:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew12429/A 0.5105 ns (at most 0.5)
   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew12429/A 0.5101 ns (at most 0.5)

2 Not checked
=============

The sign-off of ``dtu-100`` and ``dtu-2k``, the hand-off views and every
own check at the end of ``make signoff`` (path report, proofs of the
routed netlists, scan shift on the final netlists, ECO count, floorplan
and density of the final layouts) did not run. CI on the same commit
passed in 15.6 minutes.
