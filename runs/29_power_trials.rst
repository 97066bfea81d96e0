.. ===========================================================================
.. 29_power_trials.rst: power trials of the dtu-2k derivative
.. ===========================================================================

=============================================
Run 29: power trials of the dtu-2k derivative
=============================================

1 Method
========

Each change of the plan (DTU specification, section 17.7) was judged in
two ways. At the tree stage the flow's own power report (``make
d2k-power-report``) plays the ports of the workload run through the
netlist of ``04_cts``, with placement parasitics, and ``make
d2k-power-breakdown`` sorts the result as in run 28. Its figures take the
whole run, start-up included, so they sit about 1 mW below sign-off's.
Trial layouts were then built to GDS and measured by the sign-off power
check alone, at full load and in idle, as in run 28, and the later ones
also by its slack, clocks and electrical checks. Tables 1 and 2 give the
results. Trial layouts are not signed off.

2 Tree stage
============

Table 1 gives the flow's estimate of the standard cells at the tree stage,
all on C1's netlist but the first row.

=========================================================  ===========  ============
Setting                                                    Cells (mW)   Clock buffers
=========================================================  ===========  ============
release 4.0 (one SRAM clock gate)                              32.695          432
C1, base tree settings                                         32.187          437
C1, no ``clkbuf_16`` below the root                            32.538          818
C1, ``hclk`` gates in a cluster under their pin                32.254          439
C1, no non-default rule on clock wires                         32.187          437
C1, sink clusters of 30 pins and 100 um                        31.656          578
C1, slew aim 0.25 ns                                           31.533          462
C1, slew aim 0.25 ns, clusters of 30 pins and 100 um           31.533          573
C1, slew aim 0.27 ns, clusters of 30 pins and 100 um           31.535          586
C1, slew aim 0.25 ns, clusters up to 150 um (C2)               31.369          400
C1, slew aim 0.25 ns, clusters of 40 pins and 150 um           31.993          404
C1, slew aim 0.25 ns, clusters of 64 pins and 200 um           31.926          389
C1 and C2, setup margin 0.1 or 0 ns at the tree stage          31.368          400
=========================================================  ===========  ============

Power recovery by downsizing after the setup repair on global routes
(``repair_timing -recover_power``) resized no cell, and slack spent on
area cut the area by 0.1% with no change in power. A placement density of
0.70 in place of 0.50 gave 0.45 mW less at the tree stage, and 0.85 no
more than 0.70.

3 Trial layouts
===============

Table 2 gives the sign-off power check on the routed trial layouts. The
slacks come from the sign-off slack check where it was run.

=====  ======================================  =========  ==========  ==========  =======  ========  =======
Trial  Changes                                 Total      Cells       Idle        Ratio    Setup     Hold
                                               (mW)       (mW)        (mW)                 (ns)      (ns)
=====  ======================================  =========  ==========  ==========  =======  ========  =======
base   release 4.0 (run 28)                    87.483     33.727      4.951       14.7%    \-        \-
t4     C1, placement density 0.70              75.938     33.229      5.109       15.4%    \-        \-
t5     C1 to C3                                74.630     31.921      3.880       12.2%    \-        \-
t6     C1 to C4                                74.352     31.642      3.471       11.0%    +1.205    +0.088
t7     C1 to C4, C5 with its gates on          74.642     31.933      3.943       12.3%    \-        \-
       ``clk``, data registers fenced
t9     C1 to C4, buffers at the macro          74.593     31.883      3.486       10.9%    +0.990    +0.096
       clock pins
t10    C1 to C5, buffers at the macro          74.301     31.591      3.659       11.6%    +1.279    +0.084
       clock pins
t11    as t10, all write registers fenced      74.571     31.863      3.786       11.9%    +1.066    +0.078
=====  ======================================  =========  ==========  ==========  =======  ========  =======

Trial t8 rebuilt t6 and gave the same figures. t11 also failed the
electrical check, and the others passed the slack, clocks and electrical
checks where they were run. The SRAMs' Liberty part fell from 17.755 to
6.709 mW in every trial with C1.

4 Reading
=========

C1 takes the SRAMs' Liberty part down by 11.05 mW, as estimated, and the
SRAM clock class from 0.494 to 0.131 mW. C2 and C3 together take 1.31 mW
off the standard cells and 1.07 mW off idle: the tree above the gates
falls from 2.13 to 1.42 mW and the model's clock pins from 1.47 to
0.91 mW. C4 adds 0.28 mW at full load and 0.41 mW in idle. C5 takes the
write data wires from 1.409 to 0.585 mW, but its fence pushes the
free-running write registers out, and the tree above the gates rises by
0.12 mW (t10 against t9). Clocked from ``clk`` with its gates in the root
cluster (t7) it cost more than it saved. Between layouts that differ in a
few cells, the lanes' logic moves by 0.1 to 0.4 mW with placement alone,
so changes below about 0.3 mW cannot be read from one trial.

The best trial, t10, meets the whole-block goal (74.30 against 75.0 mW)
and the idle ratio (11.6%), and misses the standard-cell goal by 0.59 mW
(31.59 against 31.0 mW). The largest items left are the tree below the
gates (5.1 mW), the rotator logic (3.1 mW) and the FIR registers' clock
pins (2.5 mW), which switch on every clock of a full load by function.
