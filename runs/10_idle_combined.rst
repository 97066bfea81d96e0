.. ===========================================================================
.. 10_idle_combined.rst: idle activity with the clock gates at the root
.. ===========================================================================

===============================================
Run 10: idle activity with the gates at the root
===============================================

1 Purpose
=========

Third attempt at the idle limit, chosen from the figures of runs 08 and 09.
After run 09 the clock tree above the gates is 2.91 mW of the 6.23 mW left
in idle. Run 08 showed that the tree above the gates shrinks when the gates
stand at the root, and that separate trees with delay cells cost far more
at full load than they save. Two variants were built on the RTL of run 09,
each routed and measured with the same power runs:

- 10a: ``clock_gate_cluster`` = 1, the structure of run 08 (a tree for
  each gate and for the free registers, balanced by delay cells), with a
  trim step of single clock buffers added to the balance.
- 10b: ``clock_gate_cluster`` = 2, the ``clk`` gates in a cluster under the
  pin before the tree is built, and one tree built through them by the tree
  builder, which balances the gated and the free branches itself.

2 Result
========

Table 1 gives both variants beside run 09.

==================================  ===========  ===========  ===========
Figure                              Run 09       Run 10a      Run 10b
==================================  ===========  ===========  ===========
``clk`` buffers above the gates     164          83           144
``clk`` buffers below the gates     358          770          377
idle standard cells (mW)            6.23         5.78         5.84
full-load standard cells (mW)       35.30        46.81        34.42
idle ratio                          17.6%        12.3%        17.0%
setup, slow corner, flow (ns)       +0.11        -1.14        +0.16
``clk`` register latency (ns)       3.93-4.33    4.21-5.51    3.66-4.00
==================================  ===========  ===========  ===========

The clock report (slow corner, extracted wires, no derate) gives the
trees of both variants:

=======================================  ======================  ======================
Figure                                   Run 10a                 Run 10b
=======================================  ======================  ======================
``clk`` insertion: min/mean/max (ns)     4.212 / 4.644 / 5.511   3.662 / 3.804 / 4.002
``clk`` spread over all registers        1.299 ns                0.340 ns
``clk`` port registers: spread           0.976 ns                0.232 ns
``clk`` part running in idle             83 buffers, 16.2 mm     145 buffers, 21.5 mm
``clk`` tree: buffers, wire              853, 200.4 mm           522, 80.5 mm
=======================================  ======================  ======================

Run 10a reads 12.3% only because its full load rose by 11.5 mW: the
delay cells and the unshared gated trees switch whenever their gate is
open. Its idle power fell by 0.45 mW, its trees span 1.3 ns, and setup
fails by 1.14 ns at the late port registers. It is not a fix and was not
kept.

Run 10b lowered both idle (0.39 mW) and full-load power (0.88 mW), with a
tighter tree than run 09 (0.34 ns of spread at the slow corner) and timing
met. It is the best figure of the three attempts and is the layout that
the flow now builds (``clock_gate_cluster`` = 2).

3 What limits it
================

The idle limit is still missed: 17.0% against 15%. At 34.42 mW of full
load the limit allows 5.16 mW, and 5.84 mW remain. Of these, the tree
above the gates takes 2.56 mW (144 buffers, which reach the model's 389
running registers in the north-east corner and the gate cluster at the
centre of the north edge) and the model's running terms 1.69 mW. Both
serve the model, which must advance on every clock through idle so that
the unit resumes sample-exact. Moving the model next to the ``clk`` pin
would shorten the free tree, but the pin lies between SRAM columns where
there is no room for the model's 47,000 um^2, and moving the pin to the
model lengthens the free branch to the write side (review case P3). A
check of that case, variant 10c, moved the ``clk`` pin of the flow of run
11 to the north edge of the east region, beside the model, with the
cluster under it (in ``flow/settings.tcl``, ``clk`` taken from
``pin_group(centre)`` into ``pin_group(ahb)``): idle 6.10 mW (run 11:
6.31 mW), 17.3%, setup +0.02 ns. The tree above the gates kept
172 buffers (2.83 mW), because the tree builder balances the short free
branch against the long gated ones with buffers above the gates; of the
buffers above the gates, only 8 (0.08 mW) form chains that serve one gate
alone and could move below it. The miss stays in ``signoff/pending`` with
the figure of run 10b, the best of the attempts.

4 Clock trees before and after
==============================

``make clock-report`` (``flow/clock_report.tcl``) measured the routed
trees of run 06 and of the layout that the flow now builds (the rebuild of
run 11, same settings as run 10b), on extracted wires without derate. The
arrival at every register is in the report's table (``clock_*.tsv``);
table 2 gives the summary.

=======================================  ======================  ======================
Figure                                   Run 06                  Run 11
=======================================  ======================  ======================
``clk`` insertion, ss: min/mean/max      3.656 / 3.769 / 3.899   4.103 / 4.217 / 4.358
``clk`` spread over all registers, ss    0.243 ns                0.255 ns
``clk`` insertion, ff: mean, spread      1.380, 0.075 ns         1.532, 0.082 ns
``clk`` port registers, ss: spread       0.118 ns (198)          0.201 ns (197)
``clk`` port registers, ff: spread       0.064 ns                0.060 ns
``hclk`` insertion, ss: mean, spread     1.894, 0.116 ns         2.109, 0.072 ns
``clk`` tree: buffers, wire              442, 73.8 mm            464, 79.3 mm
``clk`` part running in idle             152 buffers, 24.9 mm,   180 buffers, 24.1 mm,
                                         69 gates, 808 registers 75 gates, 452 registers
=======================================  ======================  ======================

With the gates under the pin, the part of the tree that runs in idle kept
its wire length: it no longer reaches the gates across the die, but it
still reaches the 452 free-running registers, most of them the model's in
the north-east corner, and the tree builder added buffers above the gate
cluster to balance the long gated branches against them. The 3.8 ns of
insertion delay across a 2.3 mm block becomes 4.2 ns at the slow corner.
