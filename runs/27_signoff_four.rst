.. ===========================================================================
.. 27_signoff_four.rst: release build of dtu, dtu-b, dtu-100 and dtu-2k
.. ===========================================================================

=====================================================
Run 27: sign-off of dtu, dtu-b, dtu-100 and dtu-2k
=====================================================

1 Result
========

One ``make signoff`` on a clean checkout of commit be9068a, with the build
folder empty, built all four levels from the committed files and ran the
whole sign-off command on each with ``--record`` (66 minutes on 15 cores,
the first 11 of them beside a CI run). The make run ended with status 0:
every level passed, every own check passed, and each selftest detected its
bad input.

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The synthesized netlists of ``dtu``, ``dtu-b`` and ``dtu-100`` are equal
byte for byte to those of release 3.0 (``make release-netlists``), and
their layouts and figures equal those of run 25, but for static IR drop:
6.3 mV where run 25 gives 6.4 mV at 80 MHz, and 7.9 where it gives 8.0 mV
at 100 MHz. Their east supply points were printed again from the routed
grid in between (design review, K1); run 25's IR report was not kept, so
that change was not told apart from rounding. The ``--record`` run
added the rows of ``dtu-2k`` to ``runs/signoff.csv`` and left the other
rows as they were. Table 1 gives the sign-off figures.

==============================  ================  ================  ================  ================
Figure                          ``dtu``           ``dtu-b``         ``dtu-100``       ``dtu-2k``
==============================  ================  ================  ================  ================
clock period                    12.5 ns           12.5 ns           10 ns             12.5 ns
setup, slow corner              +1.244 ns         +1.247 ns         +0.223 ns         +1.038 ns
hold, every corner              +0.087 ns         +0.085 ns         +0.097 ns         +0.088 ns
shift setup, slow corner        +4.336 ns         +4.334 ns         +2.092 ns         +5.391 ns
static IR drop (worst rail)     0.35% (6.3 mV)    0.35% (6.3 mV)    0.44% (7.9 mV)    0.25% (4.6 mV)
idle ratio                      14.1%             14.0%             14.4%             14.7%
synthesized cells               20,764            20,911            21,721            20,869
spare cells                     430               47 used           430               430
standard-cell area              304,367 um^2      304,367 um^2      306,142 um^2      294,764 um^2
die area                        2,615,824 um^2    2,615,824 um^2    2,615,824 um^2    1,947,685 um^2
clock skew (sign-off)           0.286 ns          0.306 ns          0.239 ns          0.274 ns
==============================  ================  ================  ================  ================

Revision B added, removed, resized and moved no cell (``revb-count``),
``[frozen]`` with ``base_layers`` passed, its routed netlist is proved
equal to B's RTL and revision A's is proved to differ from it. Each
level's routed netlist is proved equal to its own RTL, and the four-state
reset check passed on each level's netlist and RTL. Every chain of each
level traced and shifted.

2 The derivative dtu-2k
=======================

Revision B's sources with ``DTU_SRAM_2K`` defined were synthesized, placed
in the outline of the plan (DTU specification, section 17.5), routed and
taken through the scripted ECO stage, which found no setup or hold
violation and placed no cell; the flow's own routed figures were +0.904 ns
of setup and +0.088 ns of hold. The die is 1,750.76 x 1,112.48 um,
1,947,685 um^2 (limit 2,000,000) at an aspect of 1.57. The block holds
20,869 cells after synthesis (limit 42,000), 4,259 of them registers,
28,935 placed with taps, tree and repair, and 430 spare cells in islands
and banks, with the ID revision field on tie cells.

Table 2 gives the worst path of each timing group at the slow corner (hold
at the fast), from ``make d2k-path-report`` on the sign-off parasitics.

================================  ========  ==========================================================
Group                             Slack     Path
================================  ========  ==========================================================
``clk`` register to register      +1.038    ``g_lane[7].u_fir.y[6]`` to ``g_lane[7].u_rot.cos_high_q[10]``
SRAM read data to capture         +4.337    ``dout1`` of bank 1 to ``g_bank[1].u_bank.cap_data[11]``
bank address                      +1.494    ``u_addr.dw_q[0]`` to ``addr1[8]`` of bank 2
sample inputs                     +1.784    ``smp_epoch`` to the time base's upper clock gate
sample outputs                    +4.237    ``u_out.epoch_q[11]`` to ``out_epoch``
``hclk`` registers and AHB        +3.358    ``u_ahb.read_word_q[1]`` to ``hrdata[15]``
crossings                         +5.391    ``u_ahb.g_stage[0].lo_q[31]`` to ``u_model.next_dw[12]``
``shift``                         +5.391    the same crossing path
hold, fast corner                 +0.072    ``u_out.out_data[28]`` to ``out_data[28]``
================================  ========  ==========================================================

The bank address keeps the +1.0 ns that the plan asks for (section 17.5,
table 21). The path report's worst hold path ends at an output port and
reads 16 ps below sign-off's hold slack of +0.088 ns; the cause of that
difference was not looked into, and sign-off's figure is the one that
counts.

The clock report (``make d2k-clock-report``) gives the insertion delay of
``clk`` at the slow corner as 3.804 to 4.090 ns over 3,648 registers
(spread 0.286 ns, mean 3.930 ns), 3.804 to 4.000 ns at the 184 port
registers, and 4.109 to 4.176 ns at the 8 SRAM clock pins, within the
0.5 ns of the plan; ``hclk`` has 2.286 to 2.378 ns over 635 registers. At
the fast corner ``clk`` spreads 0.088 ns and the SRAM pins 0.011 ns. The
``clk`` tree holds 434 buffers and 76 gates, the ``hclk`` tree 103
buffers and 21 gates.

The floorplan check on the routed DEF passed: start utilization 43.8%
(limit 44.5%) and, for information against the placement limits, total
53.1% (53%), central channel 49.9% (58%), east region 56.0% (58%) and
around ``dtu_addr`` 50.4% (50%). At placement the same figures were
51.2%, 48.6%, 53.6% and 45.6%, inside every limit. The densest 60 um
window is 59.9% placed and 70.0% routed, at the west end of the central
channel beside the write bank (limit 85%). The eight chains hold 521 or
522 flops on ``clk`` and 635 on ``hclk``, 4,283 in all, and every chain
shifted on the routed netlist. The routed netlist is proved equal to the
derivative's RTL, the four-state reset check passed on the netlist and
the RTL (the ID register reads 44540108, revision B's), and ``scan_en``
meets the shift budget by +14.622 ns (setup) and +0.678 ns (hold, fast
corner).

Table 3 gives the sign-off power check of revision B and the derivative
on the same workload (``test=workload``, typical corner, 13.75 us).

==============================  ============  ============  ============
Power                           ``dtu-b``     ``dtu-2k``    Change
==============================  ============  ============  ============
total                           108.20 mW     87.48 mW      -19.1%
SRAMs                           72.12 mW      53.76 mW      -25.5%
standard cells                  36.08 mW      33.73 mW      -6.5%
of which clock tree             9.58 mW       8.63 mW       -9.9%
idle standard cells             5.07 mW       4.95 mW
idle ratio                      14.0%         14.7%
==============================  ============  ============  ============

Static IR drop is 0.23% (4.1 mV) on VDD and 0.25% (4.6 mV) on VSS, at
bank 2, with each SRAM at 9 mW and the 162 supply points of
``signoff/dtu_2k_power.toml``, which the project's power sources check
matched against the routed grid.

The hand-off views in ``build/d2k/views`` (GDS, abstract LEF, Liberty of
``func`` and ``shift`` at the slow, typical and fast corners, each written
in a session of its own, netlist, SPEF and the SDC of each mode) passed
the checks of ``make handoff``: the abstract read back (1,750.76 x
1,112.48 um, class BLOCK, 201 signal pins on the edges, VDD and VSS), both
SDCs read on the netlist, 201 pins and 352 arc sets in each functional
model and 384 in each shift model, and every clock-to-output arc slowest
at the slow corner and fastest at the fast one (101 and 109 arcs).

.. image:: 27_routed_2k.png
   :width: 100%

3 Release runs
==============

After the make run, ``signoff run --release`` was run on each level in
the same checkout, one after the other (11 to 12 minutes each), with
these verdicts:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-2k: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run passed the ``record`` check against the rows that the
``--record`` run had written.

4 Not checked
=============

SRAM timing and power rest on the kit's typical view and are estimates.
The sign-off command's own comparison of each netlist with its RTL rests
on random cycles for a few compare points (3 of 12,960 for ``dtu``, 1 for
``dtu-b``, 5 for ``dtu-100``, 2 of 13,131 for ``dtu-2k``), which the
project's proofs cover. The derivative's side-by-side compare with
revision B leaves out ``out_data`` after a read made in a test mode
(DTU specification, section 17.1). No proof compares the RTL before and
after release 3.0's change (design review, G6).
