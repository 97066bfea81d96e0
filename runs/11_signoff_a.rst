.. ===========================================================================
.. 11_signoff_a.rst: whole sign-off of revision A from a clean checkout
.. ===========================================================================

===================================================
Run 11: revision A, make signoff from a clean checkout
===================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 4356826 with an empty
``build/`` and an empty ``HOME``. It rebuilt revision A from the RTL to
GDS, with the idle power changes of run 09 and the gate cluster of run
10b, ran the whole sign-off command with ``--record``, then built and
signed off revision B (run 12). The verdict line for revision A was:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 gives the main figures from its report beside those of run 06.

=============================  ======================  ======================  ============
Figure                         Run 06                  Run 11                  Limit
=============================  ======================  ======================  ============
setup slack, func, ss          +0.309 ns               +0.119 ns               >= 0
setup slack, shift, ss         +4.977 ns               +5.413 ns               >= 0
hold slack, worst (ff)         +0.108 ns               +0.077 ns               >= 0
clock latency / skew (ss)      3.836 / 0.223 ns        4.287 / 0.283 ns        \-
port register skew             0.075 ns                0.117 ns                3% or 0.5 ns
clock slew (tt)                117 ps                  117 ps                  150 ps
static IR drop                 0.35% (6.3 mV)          0.35% (6.3 mV)          3%
DRC, LVS                       clean                   clean                   clean
logic cells                    20,667                  20,924                  42,000
mutants caught, all / control  86.7% / 100%            90.0% / 100%            85% / 70%
samples per clock / latency    8.0 / 11 clocks         8.0 / 11 clocks         >= 8 / <= 14
standard-cell area             297,457 um^2            298,272 um^2            \-
die                            2,268.2 x 1,153.3 um    2,268.2 x 1,153.3 um    2,616,000 um^2
=============================  ======================  ======================  ============

The outline is the frozen one. The floorplan check reports the
utilization after the change: 44.3% at the start (limit 44.5%), 51.4% in
total after placement (52%), 49.0% in the central channel and 54.6% in
the east region (58%), and 43.8% around ``dtu_addr`` (50%).

2 Own checks
============

The same ``make signoff`` ran the project's own checks on this layout:
the scan shift through all eight chains of the final netlist, the
four-state reset check on the netlist and the RTL, the floorplan check,
the model format check and the idle ratio. The idle ratio fails:

.. code-block:: text

   standard cells (mW)           35.319       6.309
   idle ratio 17.9% (at most 15%): FAIL

This is 0.9 points above run 10b (17.0%) on the same RTL and the same
tree setting. The tree builder put 180 buffers above the gates here
against 144 there (2.97 against 2.56 mW in idle), after every switching
port received its own buffer (commit bffb287), which moved the cells
near the pins. The miss stays in ``signoff/pending``.

3 Hold repair
=============

Run 06 carried 523 hold cells (instances named ``hold*``), 128 of them
from the ECO stage, which padded 161 endpoints that already met its margin
of 0.05 ns. The router's hold repair padded endpoints that met the margin
narrowly; the route stage's margin of 0.13 ns, on global-route estimates,
had added 271 more where none was below zero. A trial on the layout of
run 06 compared each endpoint's hold slack with sign-off's at the fast
corner: the ECO stage's extraction read at most 0.042 ns above it, and the
route stage's estimate 0.046 ns for 99% of the near endpoints. Both stages
now repair only endpoints below a margin of 0.05 ns, with the option that
stops the padding. That trial went from 523 to 139 hold cells (2,641 to
729 um^2) and still passed sign-off timing (hold +0.058 ns at ff). This
layout has 120 hold cells, and its worst hold at sign-off is +0.077 ns.

4 Fixes on the way
==================

Three earlier starts of this run led to fixes. In the first, the
floorplan still derived the core from the measured area, and the larger
netlist after freeze grew the die to 2,624,737 um^2, over the frozen
2,616,000: the derivation now takes the area at freeze. In the second,
the port-buffer check failed on ``smp_epoch`` and ``hwdata[28]``, which had
met only a repeater when the tree stage buffered the ports; a later
repair removed the repeater and put logic on the port. Every switching
port now gets its own buffer. The third, on commit bffb287, passed for
revision A but showed two faults on revision B (run 12, section 3). This
run rebuilt revision A's layout identically to that one (the same DEF,
byte for byte), so the layout does not depend on the run.
