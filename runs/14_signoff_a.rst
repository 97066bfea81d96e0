.. ===========================================================================
.. 14_signoff_a.rst: revision A with the pipeline clock gate, signed off
.. ===========================================================================

===========================================================
Run 14: revision A with the pipeline gate, make signoff
===========================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 5d70ad8 with an empty
``build/`` and an empty ``HOME``. It rebuilt revision A from the RTL to
GDS, with the pipeline clock gate and the scan chain ends of run 13, ran
the whole sign-off command with ``--record`` and the idle power run, then
built and signed off revision B (run 15), wrote the hand-off views of both
and ran the project's own checks. The verdict for revision A was:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 gives the main figures beside those of run 11.

=============================  ======================  ======================  ============
Figure                         Run 11                  Run 14                  Limit
=============================  ======================  ======================  ============
setup slack, func, ss          +0.119 ns               +0.108 ns               >= 0
setup slack, shift, ss         +5.413 ns               +4.744 ns               >= 0
hold slack, worst (ff)         +0.077 ns               +0.089 ns               >= 0
clock latency / skew (ss)      4.287 / 0.283 ns        4.687 / 0.387 ns        \-
port register skew             0.117 ns                0.107 ns                3% or 0.5 ns
clock slew (tt)                117 ps                  114 ps                  150 ps
static IR drop                 0.35% (6.3 mV)          0.36% (6.4 mV)          3%
DRC, LVS                       clean                   clean                   clean
logic cells                    20,924                  20,742                  42,000
mutants caught, all / control  90.0% / 100%            90.0% / 100%            85% / 70%
samples per clock / latency    8.0 / 11 clocks         8.0 / 11 clocks         >= 8 / <= 14
standard-cell area             298,272 um^2            299,672 um^2            \-
die                            2,268.2 x 1,153.3 um    2,268.2 x 1,153.3 um    2,616,000 um^2
=============================  ======================  ======================  ============

The outline is the frozen one. The floorplan check reports 44.1% at the
start (limit 44.5%), 51.2% in total after placement (52%), 49.0% in the
central channel and 54.1% in the east region (58%), and 44.1% around
``dtu_addr`` (50%). The mutation check drew the same three survivors as
run 11 (1, 9 and 25), which the testbench documentation argues are
unreachable.

2 Idle power
============

The idle ratio passes for the first time:

.. code-block:: text

                              full load        idle
   standard cells (mW)           35.916       4.849
   idle ratio 13.5% (at most 15%): pass

Full load is the workload run's steady window, 3,950 to 17,700 ns; idle is
the idle run's window, 30,200 to 55,200 ns, which starts after the lone
word of slot 901 has left the output at 11,575 ns, with the input invalid
and the model running. The clock tree above the gates takes 1.72 mW of
the idle figure and the model's registers 1.69 mW (run 13, table 3).

3 Own checks
============

The same run passed the scan shift through all eight chains of the final
netlist, the four-state reset check on the netlist and the RTL, the
floorplan check, the model format check, the idle ratio and its selftest,
and the hand-off views' checks, including the new corner-order check of
the timing models, which is seen to fail on the slow model given as the
fast one.

4 Notes of the report
=====================

The sign-off command's comparison of the layout's netlist with the RTL
notes that it compared with ``scan_en`` and ``test_mode`` at 0, left the
scan outputs out, and that 3 of its 12,960 compare points (bits of the
lane offsets and NCO phases behind the lane multipliers) rest on 20,000
random cycles rather than a proof. ``signoff run --release`` on the same
checkout gave:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
