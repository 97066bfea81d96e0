.. ===========================================================================
.. 23_routed_trials.rst: first routed trials of the 10 ns grade
.. ===========================================================================

=============================================
Run 23: first routed trials of the 10 ns grade
=============================================

1 Result
========

Release 2.0's RTL was taken through the whole flow at 10 ns
(``make g100-gds``), first with the flow of run 22, then with the scan
ports gated (23a, medium synthesis effort) and with synthesis at high
effort as well (23b). The figures are the flow's own after detailed
routing, slow corner for setup and fast for hold, with the layout's
setup reserve in. Table 1 gives them.

=====  ===============================  =========  ========  =======  =======  ========
Run    Change                           Setup      TNS       Hold     Cells    DRC
=====  ===============================  =========  ========  =======  =======  ========
23     none (run 22's flow)             -2.094     -20.805   +0.022   22,480   0
23a    scan ports gated                 -0.662     -1.256    +0.093   22,480   0
23b    23a, synthesis at high effort    -0.952     -0.952    +0.082   21,533   0
=====  ===============================  =========  ========  =======  =======  ========

Cells are those of synthesis. Table 2 gives the failing endpoints of runs
23a and 23b at routing.

=========================================  =========  =========
Endpoint                                   23a        23b
=========================================  =========  =========
``u_pipe_gate.u_cell/GATE``                -0.71      -0.87
``u_timebase.count_low[6]/D``              -0.20      met
``u_timebase.u_upper_gate.u_cell/GATE``    -0.19      met
``u_timebase.epoch_count[30]/D``           -0.12      met
=========================================  =========  =========

2 Causes
========

Run 23 failed at ``scan_in[k]`` to the first flop's ``SCD`` (-2.09 ns) and
at the scan outputs, as run 22 foresaw: the ports' functional budget of
10 ns from the sample clock leaves nothing at a 10 ns period. Gating
both ends of each chain with ``scan_en`` removed the functional paths.

The pipeline gate failed once the tree was built. ``smp_valid`` is part
of its enable, and the path runs from the west pins to the gate in the
central channel:

.. code-block:: text

   clk to u_pipe_gate.u_cell/CLK                 0.820  (two buffers below the pin)
   mean register arrival (reference pin)         4.581
   smp_valid at the pin                          9.581  (5.0 ns input budget)
   port buffer, enable logic, four inverters     1.303
   arrival at GATE                              10.884
   required (10.820 - 0.375 - 0.433 setup)      10.012
   slack                                        -0.872

The gate's clock leads the registers by 3.8 ns, so even a path of no
delay would leave 0.43 ns. No repair or placement can close it while
``smp_valid`` reaches the gate at the root.

The time-base endpoints at medium effort come from ``smp_valid`` and the
lower count through the upper count's gate. High effort closes them, as
synthesis's own note advises for a clock missed by under 3%.

3 Fixes
=======

The input stage moved to a gate of its own on ``clk`` and the pipeline
gate's enable kept registered flags only (DTU specification, sections 14
and 16.3). The grade synthesizes at high effort. Run 24 takes both.

4 Not checked
=============

These runs were not signed off. Their figures are the flow's, which read
the layout-only setup reserve (section 15.2 of the specification), so the
bank-address paths read up to 1.0 ns lower than sign-off will. The runs
were made before the plan's review; they were used to find causes only.
