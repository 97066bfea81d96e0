.. ===========================================================================
.. 13_pipeline_gate.rst: pipeline clock gate at the root
.. ===========================================================================

=======================================
Run 13: pipeline clock gate at the root
=======================================

1 Cause
=======

Run 11 left idle at 17.9% of full load (6.31 of 35.32 mW). Its idle table
gave 2.97 mW to the ``clk`` buffers above the gates, the largest line. A
walk of that part of the routed tree (from the ``clk`` port down to the
clock gates) showed that the tree builder had placed every stage gate
beside its own registers, so the trunk above the gates crossed the whole
pipeline band and ran on through idle. Of its 180 buffers, 154 lay in the
band and served its gates and the 63 free-running flags there. The model's
389 registers in the north-east corner took only 23.

===============================  ==========  ==========  ==========
Buffers above the gates, run 11  Band        North-east  All
===============================  ==========  ==========  ==========
serving gates only               53          3           56
serving registers only           59          19          78
serving both                     42          4           46
===============================  ==========  ==========  ==========

2 Change
========

One clock gate at the root of the pipeline (DTU specification, section
8.2) stops that trunk while no valid word is at the input or in flight.
It is an RTL change after freeze, with the line above as its reason, and
its plan was reviewed while the trial was built (design review, section
4, P4 to P15). Three layouts were routed from the same RTL:

- 13a: the gate alone, with the flow of run 11.
- 13b: 13a with the tree builder's skew bounded to 0.15 ns, tried
  because 13a missed setup on a scan port path (section 3).
- 13c: 13a with every scan chain starting and ending at the flops nearest
  the scan pins.

3 Result
========

Table 2 gives the figures. Power comes from the sign-off's power check on
each layout, full load and idle, compared by ``scripts/idle_ratio.py``.
Setup and hold are the sign-off's (``--only slack``) for 13a and 13c, and
the flow's ECO stage for 13b.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 11      13a         13b         13c
===================================  ==========  ==========  ==========  ==========
``clk`` buffers above the gates      180         132         \-          145
wire above the gates (mm)            24.1        \-          \-          13.3
above the gates, idle (mW)           2.97        1.74        \-          1.72
idle standard cells (mW)             6.31        4.85        \-          4.85
full-load standard cells (mW)        35.32       35.22       \-          35.92
idle ratio                           17.9%       13.8%       \-          13.5%
``clk`` register latency, ss (ns)    4.10-4.36   4.06-4.36   4.63-4.89   4.46-4.84
setup, ss (ns)                       +0.119      -0.090      -0.198      +0.108
hold, ff (ns)                        +0.077      +0.086      +0.055      +0.089
===================================  ==========  ==========  ==========  ==========

In 13a the model's registers, now on a branch of their own, took their
clock about 0.4 ns before the gated registers that the port budgets count
from, and the first flop of scan chain 5, a model register 1.3 mm from the
scan pins, missed its 2.1 ns budget in ``func``:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.090262 ns (at least 0), scan_in[5] to u_model.p[41]$_DFF_PP0_/SCD

Bounding the skew (13b) brought the model's registers to the gated ones'
latency, but then the last flops of the model's chains launched too late
for ``scan_out`` (-0.198 ns at ``scan_out[5]``), so the path length
itself was the cause. 13c keeps the tree of 13a and takes each chain's two
ends from the 14 flops nearest the pins, about 0.5 mm away, instead of
the nearest of its wedge. All port paths then meet, the worst with
0.108 ns (``scan_in[6]``). The flow now builds 13c.

Table 3 gives the largest lines of 13c's idle table (``scripts/power_table.py``).

==================================  ======  ==========  ==========
Group                               Cells   Full (mW)   Idle (mW)
==================================  ======  ==========  ==========
``clk`` buffers above the gates     145     1.723       1.723
``u_model`` registers               933     1.888       1.686
``hclk`` buffers above the gates    27      0.329       0.329
``u_model`` logic                   2,713   0.668       0.274
shared logic                        1,435   0.500       0.219
``clk`` gates                       76      0.612       0.020
==================================  ======  ==========  ==========

What runs in idle is now mostly the model, which must advance on every
clock, and the free branch that serves it, the write pointer, the
stretch list, GUARD and the reset synchronizer. The tree builder pads the
16 free registers of the write side to the gated latency with about 35
buffers, so a scripted delay at that branch's root could still save some
of the 1.72 mW; it was not tried.

4 Checks
========

The twelve runs pass on the changed RTL of both revisions, with a lone
valid slot added to the idle run (review case P5). Three hand-made
mutants, each leaving one term out of the gate's enable, fail that run
and passed every run before. The four-state reset check and the scan
shift through all eight chains were run on 13a's netlists during the
review, and on 13c they are part of runs 14 and 15. Revision B's
patch was rebased on the new context of ``dtu_addr`` and its ECO taken
again on 13c. The sign-off of both revisions from a clean checkout is
runs 14 and 15.
