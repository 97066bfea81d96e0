.. ===========================================================================
.. 05_idle_clock_tree.rst: clock gates at the clk root, a trial
.. ===========================================================================

==========================================
Run 05: clock gates at the clk root, trial
==========================================

1 Purpose
=========

Idle standard-cell power must be at most 15% of full load (DTU
specification, section 8). On the layout of run 04 it is 25.7%. This run
tried to lower the idle share of the ``clk`` tree by moving every clock
gate to the root and hanging the free-running registers on a branch of
their own. The trial did not keep timing or the clock limits, so the
committed clock tree stage and the built layout were left as they were.

2 Cause
=======

Table 1 gives the power that sign-off found on the layout of run 04.

==========================  ==============  ==============
Figure (mW)                 Full load       Idle
==========================  ==============  ==============
standard cells              36.0            9.33
clock buffers               9.58            3.69
``u_model``                 \-              1.70
``u_timebase``              \-              0.54
``u_write``                 \-              0.51
``u_addr``                  \-              0.37
clock gates                 \-              0.18
==========================  ==============  ==============

The tree builder treats the 69 gates of ``clk`` as part of one balanced
tree and puts the small lane gates 3.5 to 3.9 ns deep, under leaf
buffers that also drive free-running registers. Of the 3,562 ``clk``
registers, 808 are free-running (model terms, time base, write pointer,
stretch list, flags and synchronizers).

The part of the tree that toggles in idle was counted on the database
after the clock tree stage, by walking from the clock port through
buffers and stopping at the gates. In run 04 it holds 152 of the 440
``clk`` buffers and 21.5 mm of net half-perimeter. Most of it serves the
808 free registers, which are spread over the whole die, so a tree
rebuilt around the gates can remove only part of it. Table 1 also shows
that the 15% bar needs idle power to fall by about 3.9 mW at the present
full load, which is more than the 3.69 mW of all clock buffers in idle.
The clock tree alone therefore cannot meet section 8.

3 What was tried
================

Both variants were built from the placement of run 04 in a scratch
folder, through the clock tree stage only. In each, the 69 ``clk`` gates
were moved to eight columns of rows under the ``clk`` pin, after the
port buffers, and ``detailed_placement`` made them legal. The five gates
held by fences (four capture banks and ``u_sram_gate``) were taken out of
their groups, because a single far gate on the root net had set the
latency of the whole cluster to 1.9 ns in a first try. The 808
free-running registers were moved to a new net ``clk_free`` behind a
``clkbuf_16`` (``clk_free_root``) in the cluster.

Variant A built each net on its own with ``clock_tree_synthesis
-clk_nets``: the root nets, ``clk_free`` and the 90 gate outputs of
``clk`` and ``hclk``. The gates then sit 0.64 ns from the root, and the
free-running part shrinks to 97 buffers and 15.0 mm. The nets are not
balanced against each other, however.

.. code-block:: text

   Clock net "clk_free" has 808 sinks.
    Latency 3444.1 - 3501.7 ps, skew 57.6 ps, largest slew at a register 159.7 ps, wire 18411 um
   Estimated: skew of clk 3301.4 ps, ... setup slack -7100.4 ps, hold slack -4182.4 ps
   The skew of clk is 3301.4 ps (3301.4 before), over -max_skew.
   repaired   slow        clk   registers  3562  mean  3.135  min  1.879  max  4.373  port registers  198 within 1.234

``repair_clock_tree -max_skew 0.25 -judge_by skew`` changed no cell.
The ``clk`` registers spread from 1.88 to 4.37 ns, the port registers
stand up to 1.23 ns from the mean against the 0.5 ns that sign-off
allows, and setup repair ended at -0.826 ns.

Variant B kept the same netlist changes but built the trees without a
net list. The tree builder then balanced through the gates and the free
root buffer as before. Timing closed, but the gates went back to 2.0 to
4.4 ns and the free-running part grew to 181 buffers and 24.3 mm.

4 Results
=========

Table 2 compares the flow's own figures after the clock tree stage, at
the slow corner in ``func``. ``Free-running`` is the part of the ``clk``
tree above the gates.

===================================  ==========  ==========  ==========
Figure                               Run 04      Variant A   Variant B
===================================  ==========  ==========  ==========
free-running buffers                 152         97          181
free-running nets, HPWL (mm)         21.5        15.0        24.3
gate latency (ns)                    1.06-3.53   0.64-0.66   2.02-4.43
register latency, mean (ns)          3.85        3.14        4.77
register latency, spread (ns)        0.12        2.49        0.20
port registers from mean (ns)        0.066       1.234       0.110
setup slack after repair (ns)        0.275       -0.826      0.219
hold slack after repair (ns)         0.350       0.349       0.170
design area (um^2, with SRAMs)       1,940,542   1,963,319   1,940,699
===================================  ==========  ==========  ==========

Variant A fails ``slack`` and ``clocks`` in the flow already, and
variant B makes the idle tree larger than before, so neither was routed
or given to sign-off. ``flow/cts.tcl`` is unchanged. The layout in
``build/flow`` was built from it and was not rebuilt, so flow and layout
agree. The idle ratio stays at 25.7%, with 9.58 mW of clock buffers at
full load and 3.69 mW in idle.

5 Next steps
============

Variant A would need the gated nets and ``clk_free`` brought to a common
latency. A delay chain behind each gate, sized from the gap between its
subtree and the free branch, would toggle only when the gate is enabled.
From table 2, that could save about 30% of the free-running clock, or
roughly 1 mW in idle, which would still leave the ratio near 22%. The
rest must come from the logic that runs in idle (``u_model``,
``u_timebase``, ``u_write``, ``u_addr``), and the RTL is frozen.

6 Not checked
=============

No variant was routed, and sign-off's power, slack, clock, electrical
and deck checks were not run on either. The free-running figures are
counts and half-perimeters on the placed database, not power. The
enable paths of the moved gates were timed only in the flow's repair.
