.. ===========================================================================
.. 21_signoff_metal.rst: spare base and metal-only revision B signed off
.. ===========================================================================

==================================================================
Run 21: revision A with spare cells and revision B in metal only
==================================================================

1 Result
========

``make signoff`` ran once on a fresh clone of commit 4229a9b with an empty
``build/``. It built revision A with the spare cells, setup reserve and
revision-field ties of section 15 of the DTU specification, took revision
B from A's routed database in metal and via layers alone, and ran the
whole sign-off command and every own check on both. It took 65 minutes
and exited with status 0:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off verdict dtu: PASS
   sign-off verdict dtu-b: PASS

``signoff run --release`` on each level in the run's checkout then gave:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults

Revision B's ``frozen`` check kept ``base_layers`` beside the placement,
clock tree, pins, pin order, outline and ports, so the sign-off command
itself found the two revisions equal below metal 1, fill included.
``--record`` wrote the figures to ``runs/signoff.csv``. Table 1 compares
the two revisions with run 19, the last release without spares.

=============================================  ==============  ==============  ==============
Figure                                         Run 19 (A)      Revision A      Revision B
=============================================  ==============  ==============  ==============
setup at ss, ``func`` (worst: a scan input)    +0.108 ns       +0.204 ns       +0.207 ns
hold, ``func`` and ``shift`` (scan input)      +0.089 ns       +0.078 ns       +0.076 ns
setup at ss, ``shift``                         +4.744 ns       +5.579 ns       +5.579 ns
worst ``clk`` register to register             +0.968 ns       +0.704 ns       +0.704 ns
IR drop                                        0.36%           0.35%           0.35%
standard-cell area                             299,672 um^2    300,807 um^2    300,807 um^2
cells of the synthesized netlist               20,742          20,765          20,991
spare cells (islands, banks)                   \-              430             396 free
idle ratio (standard cells)                    13.5%           13.9%           13.9%
cells added, removed, resized, moved           \-              \-              0, 0, 0, 0
nets rerouted (``frozen``)                     \-              \-              78
=============================================  ==============  ==============  ==============

Idle takes 4.973 of 35.801 mW in revision A and 4.975 of 35.818 mW in
revision B. The half point more than run 19 comes from the spares and the
setup reserve, which changed the placement and the trees. The ``clk``
register-to-register margin is lower because the base placed the model
otherwise, and it is not a changed path.

2 Revision B
============

The ECO stage used 34 spare cells, 29 of them from the two halves of the
``dtu_addr`` bank, routed 59 changed nets, and let 19 signal nets over
used spares move; every other net, the clock tree among them, kept its
wires. The router left no violation and no antenna violation, and the
mean ``clk`` latency of the two revisions differs by 4 ps (4.257 and
4.261 ns, slow). The changed registers' setup at the slow corner, before
the change on revision A and after it on revision B:

.. code-block:: text

   before     slow        changed paths setup    1.476 at u_addr.a3_invalid$_DFF_PP0_/D
   before     slow        select source below  setup    2.527 at u_addr.below_q$_DFF_PP0_/D
   before     slow        select source above  setup    2.581 at u_addr.above_q$_DFF_PP0_/D
   after      slow        changed paths setup    0.576 at u_addr.a3_invalid$_DFF_PP0_/D
   after      all         slew 0  capacitance 0  fanout 0 over their limits

These come from the ECO stage's own extraction. On sign-off's parasitics
the changed registers end at +0.800 ns (``a3_invalid``) and +1.251 to
+1.568 ns (``Dw``). ``revb-count`` found no cell added, removed, resized
or moved, fill included, and listed the spares that drive a net:

.. code-block:: text

   region     type          cells
   addr       buf_8             4
   addr       inv_4             4
   addr       mux2_2           13
   addr       nand2_4           2
   addr       nor2_4            4
   channel    buf_2             1
   channel    buf_8             1
   channel    inv_2             2
   channel    mux2_2            2
   channel    nor2_2            1
   all                         34

3 Worst paths
=============

``make path-report`` timed each routed database on sign-off's own
parasitics, one corner a session. Revision A's worst setup path of each
group in ``func`` at the slow corner:

=================================  ========  ===============================================
Group                              Slack     Path, largest stage
=================================  ========  ===============================================
``clk`` register to register       +0.704    ``u_model.g2[0]`` to ``u_model.g2[71]``,
                                             full adders of 0.96 to 0.98 ns
SRAM read data to capture          +4.368    ``g_bank[3]`` south ``dout1[0]`` to
                                             ``cap_data[0]``, SRAM 0.425 ns
bank address                       +1.284    ``u_addr.dw_q[1]`` to ``addr1[9]`` of bank
                                             3 north, full adders of 0.92 to 0.96 ns
sample inputs                      +1.090    ``smp_valid`` to ``u_timebase.epoch_count[24]``,
                                             or2b_4 0.686 ns
sample outputs                     +3.826    ``u_out.epoch_q[11]`` to ``out_epoch``,
                                             flop 0.781 ns
``hclk`` registers and AHB         +3.877    ``hwdata[6]`` to ``u_cdc.cmd_q[1]``,
                                             or4_4 1.084 ns
crossings (maximum delay)          +5.579    ``u_ahb.g_stage[0].lo_q[29]`` to
                                             ``u_model.next_dw[12]``, flop 0.820 ns
=================================  ========  ===============================================

In ``shift`` the worst setup path is the same crossing at +5.579 ns. The
worst hold path of both modes runs from ``scan_in[1]`` to the scan input
of ``g_lane[1].u_fir.product_q[5][3]`` at +0.077 ns (fast). The worst
setup path of the whole ``func`` mode is a scan input as well,
``scan_in[6]`` to ``u_lanes.lane_frac[4]`` at +0.204 ns, through a hold
buffer that the port budget needs. Revision B's excerpts equal these
within 0.017 ns (bank address +1.267 ns, sample inputs +1.079 ns).

4 Own checks
============

Scan shift passed through all eight chains of both final netlists
(4,217 flops, chains of 511 or 512 on ``clk`` and 636 on ``hclk``), the
four-state reset check passed on both, each revision's routed netlist was
proved equal to its own RTL, revision A's netlist was proved different
from revision B's RTL, the idle ratio passed on both, ``scan_en`` met its
shift-mode port budget on both, and the floorplan and model checks
passed. Each check's selftest failed on its bad input as it should. The
hand-off views of both revisions were written, and their abstracts and
timing models passed the checks of ``make handoff``.

5 Not checked here
==================

The SRAMs have only the kit's typical view, so paths and power that
touch them are estimates. The sign-off command's own comparison of each
netlist with its RTL rests on random cycles for 2 (A) and 3 (B) of its
12,960 compare points; the own proofs cover them. The cost of the setup
reserve to revision A was not measured against a base without it.
