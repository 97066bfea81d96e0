.. ===========================================================================
.. 06_signoff.rst: whole sign-off of the revision A layout
.. ===========================================================================

==================================
Run 06: whole sign-off, revision A
==================================

1 Result
========

The layout of run 04 (frozen RTL, slew repair with the test ports free and
the ECO stage on the routed block) was signed off with the whole command,
both modes and all three corners, and its figures were recorded in
``runs/signoff.csv``. The verdict line was:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 gives the main figures from its report.

=============================  =======================  ============
Figure                         Value                    Limit
=============================  =======================  ============
setup slack, func, ss          +0.309 ns                >= 0
setup slack, shift, ss         +4.977 ns                >= 0
hold slack, worst (ff)         +0.108 ns                >= 0
clock latency / skew (ss)      3.836 / 0.223 ns         \-
port register skew             0.075 ns                 3% or 0.5 ns
clock slew (tt)                117 ps                   150 ps
static IR drop                 0.35% (6.3 mV)           3%
power, workload window         108.2 mW, SRAMs 72.1 mW  \-
DRC, router violations         0, 0                     0
logic cells                    20,667                   114,000
line / branch coverage         99.5% / 98.6%            90%
mutants caught, all / control  86.7% / 100%             85% / 70%
samples per clock / latency    8.0 / 11 clocks          >= 8 / <= 14
standard-cell area             297,457 um^2             \-
core                           2,257.7 x 1,131.5 um     \-
die                            2,268.2 x 1,153.3 um     \-
=============================  =======================  ============

2 Notes from the report
=======================

The SRAMs have only a typical timing view, so paths that touch them are
estimates, and their power is the 6 mW per macro that the limits state.
The DRC deck treats the SRAMs as black boxes, and metal density was not
checked. Activity for power comes from a run without cell delays, so
glitch power is left out. Equivalence and the RTL comparison hold
``scan_en`` and ``test_mode`` at 0; the scan chains are checked by the
project's scan shift simulation instead.

3 Open
======

The idle power target of the DTU specification (section 8) is not met:
idle standard-cell power is 25.7% of full load against 15% (run 05 and
``scripts/idle_ratio.py``). It stands in ``signoff/pending``.
