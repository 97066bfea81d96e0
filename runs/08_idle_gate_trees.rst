.. ===========================================================================
.. 08_idle_gate_trees.rst: clock gates at the root, trees balanced
.. ===========================================================================

=====================================================
Run 08: clock gates at the root, each tree balanced
=====================================================

1 Purpose
=========

First of three attempts at the idle limit (DTU specification, section 8.1),
on the RTL of run 06. The table of run 07 puts 3.23 mW of the 9.25 mW idle
power in the ``clk`` buffers above the clock gates. This run moves every
clock gate of ``clk`` and ``hclk`` into a cluster beside its clock pin,
hangs the registers of the root net on a free net behind one buffer there,
builds a tree for each gate output and the free net, and brings the trees
to a common latency by delay cells inserted below each gate
(``flow/clock_cluster.tcl``, ``clock_gate_cluster`` = 1). The rest of the
flow and both power runs are those of run 06.

2 Result
========

The balance converged in three rounds with 171 delay cells
(``clkdlybuf4s50_1``); a cell gained 0.5 to 0.9 ns, depending on what it
drove. Table 1 compares the routed layouts.

================================  ===========  ===========
Figure                            Run 06       Run 08
================================  ===========  ===========
``clk`` buffers above the gates   152          97
``clk`` buffers below the gates   288          721
idle power, clk above gates (mW)  3.23         2.83
idle standard cells (mW)          9.25         8.95
full-load standard cells (mW)     36.05        47.46
idle ratio                        25.7%        18.9%
setup, slow corner, flow (ns)     +0.31        -0.64
``clk`` register latency (ns)     3.93-4.33    4.04-5.41
================================  ===========  ===========

Idle power fell by only 0.3 mW. The 808 free-running registers still lie
over the whole die (model in the north-east, write pointer and stretch
list at the west end, row registers in the middle), so the free tree keeps
97 buffers. Full load rose by 11.4 mW: every gated tree is now built from
its own root at the cluster, without shared trunks, and the delay cells
switch whenever their gate is open. The lower ratio comes from the higher
full load, not from a saving, and is not counted as a gain. The trees
were balanced on their mean latency, but each spans up to 1.4 ns, and the
port registers at the late end miss their budgets (``scan_out[5]`` at
-0.64 ns in ``func``).

The clock report (``flow/clock_report.tcl``, slow corner, extracted
wires, no derate) gives the trees of this run beside run 06:

=======================================  ======================  ======================
Figure                                   Run 06                  Run 08
=======================================  ======================  ======================
``clk`` insertion: min/mean/max (ns)     3.656 / 3.769 / 3.899   4.041 / 4.727 / 5.406
``clk`` spread over all registers        0.243 ns                1.365 ns
``clk`` port registers: spread           0.118 ns                0.987 ns
``hclk`` spread over all registers       0.116 ns                0.762 ns
``clk`` part running in idle             152 buffers, 24.9 mm    97 buffers, 19.6 mm
``clk`` tree: buffers, wire              442, 73.8 mm            818, 191.5 mm
=======================================  ======================  ======================

3 Conclusion
============

Clustering the gates does not pay while the free registers are spread over
the die. The attempt was not kept. The script stays as an option of the
clock tree stage; run 10a added a trim step of single clock buffers to
its balance, so a rebuild of run 08 with the present script differs in
the last rounds of the balance.
