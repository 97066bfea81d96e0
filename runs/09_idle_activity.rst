.. ===========================================================================
.. 09_idle_activity.rst: event-gated registers and isolated lane arithmetic
.. ===========================================================================

=====================================================
Run 09: idle activity, gated registers and isolation
=====================================================

1 Purpose
=========

Second attempt at the idle limit (DTU specification, section 8.1): an RTL
change after freeze, with the clock tree stage as in run 06. Each change
answers a line of the idle table of run 07:

===========================  ===========  ========================================
Line of run 07               Idle (mW)    Change
===========================  ===========  ========================================
``u_lanes`` logic            1.06         model terms through an AND with a local
                                          copy of the E2 valid flag
``u_timebase`` registers     0.54         upper part on the carry of the lower
                                          part or a load; epoch count and armed
                                          value on their events
``u_write`` registers        0.51         slot counter's upper part on the carry;
                                          stretch starts and ends on open, close
                                          and drop
``u_addr`` registers         0.37         window registers only in a valid slot
===========================  ===========  ========================================

The model still advances on every clock, and function and latency are
unchanged: the whole testbench passes, the ``idle`` run included, and the
sign-off function checks (design, bench, coverage, mutants) pass on the new
RTL. The review case P1 (a time-base load in a slot without a carry) is
met by opening the upper part's gate on a load too.

2 Result
========

Table 2 compares the routed layouts, measured with the same power runs
as run 06.

==================================  ===========  ===========
Figure                              Run 06       Run 09
==================================  ===========  ===========
idle, ``clk`` above gates (mW)      3.23         2.91
idle, ``u_lanes`` logic (mW)        1.06         0.05
idle, ``u_timebase`` regs (mW)      0.54         0.05
idle, ``u_write`` regs (mW)         0.51         0.06
idle, ``u_addr`` regs (mW)          0.37         0.04
idle standard cells (mW)            9.25         6.23
full-load standard cells (mW)       36.05        35.30
idle ratio                          25.7%        17.6%
setup, slow corner, flow (ns)       +0.31        +0.11
logic cells, synthesized            20,667       20,942
==================================  ===========  ===========

Idle power fell by 3.0 mW. What is left is the clock tree above the gates
(2.91 mW, 164 buffers), the model's running terms (1.69 mW in 933
registers, 389 of them clocked every cycle) and the ``hclk`` tree
(0.32 mW). The change was kept.
