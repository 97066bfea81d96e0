.. ===========================================================================
.. 28_power_breakdown.rst: power of release 4.0's dtu-2k by class
.. ===========================================================================

===================================================
Run 28: where the power of dtu-2k goes, release 4.0
===================================================

1 Method
========

Release 4.0's layout of ``dtu-2k`` (commit 958cb33, built again with ``make
d2k-gds``) was measured by the sign-off power check alone, at full load
over the steady part of the workload run and in idle over the quiet part of
the idle run:

.. code-block:: text

   signoff run signoff/dtu_2k.toml --only power --out build/signoff/base-full
   signoff run signoff/dtu_2k_idle.toml --only power --out build/signoff/base-idle
   make d2k-power-breakdown BREAKDOWN_FULL=build/signoff/base-full BREAKDOWN_IDLE=build/signoff/base-idle

Both runs give release 4.0's figures: 87.48 mW at full load, 33.73 mW of
it in the standard cells, and 4.95 mW of standard cells in idle.

``scripts/power_split.tcl`` reads each run's layout, parasitics, port loads
and activity, and computes every register again with all pins but its
clock held still. That leaves the power of its clock pin. The rest of a
register's power is register data. ``scripts/power_breakdown.py`` then
sorts every instance of the run's table: the trees of ``clk`` and ``hclk``
are cut at their gates as in run 07, the SRAM clock gate and the buffers
below it form a class of their own with the wires they drive, registers
go to their unit by name, and other cells to the unit of the registers
that they drive ("ports" where they drive ports or the SRAM inputs alone,
"shared" where they drive several units). The split needs the open timer,
because the activity file of the sign-off run sets pin activities with a
command that the layout tool lacks.

2 Result
========

Table 1 gives the classes.

======================================  ============  ============
Class                                   Full (mW)     Idle (mW)
======================================  ============  ============
clock tree above the gates                     2.131         2.131
clock gates                                    0.647         0.051
clock tree below the gates                     5.356         0.011
SRAM clock gate, buffers and wires             0.494         0.000
register clock pins                            9.017         1.705
register data                                  3.189         0.203
logic                                         12.893         0.849
standard cells                                33.727         4.951
SRAMs, Liberty view                           17.755         0.071
======================================  ============  ============

Table 2 gives the ten largest items by unit and class at full load.

======================================  ============  ============
Unit and class                          Full (mW)     Idle (mW)
======================================  ============  ============
``clk`` tree below the gates                   5.355         0.011
rotator logic                                  3.058         0.000
FIR register clock pins                        2.544         0.000
FIR logic                                      1.935         0.000
align logic                                    1.880         0.000
lane arithmetic logic                          1.782         0.055
``clk`` tree above the gates                   1.751         1.751
model register clock pins                      1.468         1.468
rotator register clock pins                    1.322         0.000
sine register clock pins                       1.221         0.000
======================================  ============  ============

Table 3 gives the units, standard cells only.

======================================  ============  ============
Unit                                    Full (mW)     Idle (mW)
======================================  ============  ============
``clk`` tree                                   7.106         1.762
FIR lanes                                      5.503         0.000
rotator lanes                                  5.019         0.000
sine lanes                                     2.983         0.000
align                                          2.932         0.000
model                                          2.486         1.922
lane arithmetic                                2.371         0.055
ports and SRAM inputs                          1.204         0.124
banks (capture, SRAM clock)                    0.794         0.000
output                                         0.661         0.002
shared logic                                   0.632         0.259
``clk`` gates                                  0.619         0.023
read addressing                                0.466         0.030
``hclk`` tree                                  0.380         0.380
others                                         0.368         0.335
======================================  ============  ============

3 Reading
=========

At full load the SRAMs' Liberty part (17.76 mW) is the largest item: the
view charges every edge at ``clk0`` and ``clk1``, and ``u_sram_gate``
clocks all eight pins on every clock that writes or reads, while three
pins do work. Among the standard cells the clock trees and register clock
pins take 17.2 mW, half of the total. The tree below the gates holds 294
``clkbuf_16`` of its 655 buffers in all.

In idle the tree above the gates (1.75 mW on ``clk``, 0.38 mW on
``hclk``) and the model's register clock pins (1.47 mW) take most. Of the
model's 933 registers on the free clock, the second-order terms ``d2``
(76 bits) and ``g2`` (72 bits) never change in either run, since both
third-order terms are zero there, and the top 19 to 24 bits of ``p``,
``d1`` and ``g1`` change only by a carry. The ratio is 14.7%, so every
change that lowers full load alone must take idle power down with it.
