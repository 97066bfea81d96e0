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
model lengthens the free branch to the write side (review case P3). The
miss stays in ``signoff/pending`` with this figure.
