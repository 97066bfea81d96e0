.. ===========================================================================
.. 07_idle_causes.rst: idle power of run 06 by clock group and unit
.. ===========================================================================

=========================================
Run 07: where idle power goes in run 06
=========================================

1 Method
========

The layout of run 06 misses the idle limit of 15% (DTU specification,
section 8): idle standard-cell power is 9.25 mW against 36.05 mW at full
load, 25.7%. Both figures come from the sign-off power check with its own
method and parasitics (typical corner, extracted SPEF, activity of the
final netlist in the testbench): full load over the steady window of the
``workload`` run, idle over the quiet window of the ``idle`` run
(``signoff/dtu_idle.toml``).

In the ``idle`` run the model tracks a delay of about 2,000 samples (250
words), and from slot 1,500 on 1,990 samples. The input is invalid from slot
703 to 17,705. The last valid word (slot 702) is read about 250 slots later
and leaves the output 11 clocks after that, near slot 965. The power window
runs from slot 2,400 to slot 4,400, so the read side has drained, no bus
access falls in it, and only the model, the time base, the write pointer,
the stretch list and the clocks that feed them run.

``scripts/power_table.py`` splits the per-instance power of both runs
(``power/instances.tsv``) into groups. The ``clk`` and ``hclk`` trees are
cut at their clock gates into buffers above the gates, the gates and
buffers below them. Registers go to their unit by name. Other cells lose
their unit in flat synthesis, so each goes to the unit of the registers
that it drives, or to "shared logic" when it drives registers of more than
one unit. The table sums every instance, the SRAMs' own Liberty power
included (in "banks registers"), so its totals exceed the standard-cell
figures of the ratio.

2 Result
========

Table 1 gives the groups that take more than 0.05 mW in idle.

==========================  =====  ============  ============
Group                       Cells  Full (mW)     Idle (mW)
==========================  =====  ============  ============
``clk`` buffers above gates   152         3.230         3.230
``u_model`` registers         933         1.930         1.695
``u_lanes`` logic           3,115         1.365         1.060
``u_timebase`` registers      145         0.542         0.542
shared logic                1,674         0.818         0.531
``u_write`` registers         170         0.583         0.509
``u_addr`` registers           89         0.367         0.367
``hclk`` buffers above gates   27         0.261         0.261
``u_model`` logic           2,836         0.656         0.256
``clk`` gates                  69         0.592         0.150
port logic                  1,700         1.097         0.148
``u_write`` logic             894         0.140         0.128
``u_out`` registers            88         0.450         0.091
``u_addr`` logic              890         0.080         0.080
==========================  =====  ============  ============

The 2.3 mW that the unit totals of run 05 did not place are the cells with
generated names: mostly the lanes' delay and phase arithmetic (1.06 mW),
whose inputs are the model's visible terms and change on every clock while
the lane registers are gated, then logic shared by the model and the lanes
(0.53 mW) and the model's own adders (0.26 mW). The clock buffers above
the gates (3.23 mW) serve 808 free-running registers spread over the die:
the model in the north-east corner, the time base, the write pointer and
stretch list at the west end, and the row registers of ``dtu_addr`` in the
middle. Of these, the time base, write pointer, stretch list and row
registers change on every clock only because of the slot count.

3 SRAM power
============

The power check reports 72.1 mW for the eight SRAMs, 9.0 mW each. Of
this, 3.0 mW each is the kit's typical Liberty under the workload's
activity, and 6.0 mW each is the specification's figure, which the
limits add to every instance (``macro_mw``). The static IR-drop check
uses the same total, so it takes the SRAMs at 9 mW each and is
conservative by the Liberty's part. The idle ratio takes standard cells
only (total less macro power), so neither SRAM figure enters it. Both
SRAM figures rest on a typical-only model and are estimates.
