.. ===========================================================================
.. 30_signoff_four.rst: release build of the four levels, release 5.0
.. ===========================================================================

=========================================================
Run 30: release build of the four levels, dtu-2k at 74 mW
=========================================================

1 Result
========

One ``make signoff`` on a clean checkout of commit e69d3b1, with the build
folder empty, built all four levels from the committed files and ran the
whole sign-off command on each with ``--record`` (70 minutes on 15 cores,
alone on the machine). Revisions A and B and ``dtu-100`` passed, and
``dtu-2k`` ended open on the one item of ``signoff/pending``, its
standard-cell power. The make run therefore ended with status 2: its last
step requires ``SIGNOFF PASS`` of every level. Every own check passed, and
each selftest detected its bad input.

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dtu-2k (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   fail standard_cell_power_mw: 31.591 (at most 31) [open: ...]

The synthesized netlists of ``dtu``, ``dtu-b`` and ``dtu-100`` are equal
byte for byte to those of release 3.0 (``make release-netlists``), and
their figures equal run 27's. A first ``make signoff`` on commit 1bb1010
gave the same sign-off figures on all four levels, and stopped in the
path report, whose reading of sign-off's effective constraints that
commit had added; commit e69d3b1 takes that reading back.

2 The derivative dtu-2k
=======================

Table 1 gives the derivative's figures beside release 4.0's (run 27,
commit be9068a). Power is the sign-off power check at the typical corner
on the workload run (13.75 us, full load) and on the idle run (25 us, input
invalid); the split of the standard cells comes from ``make
d2k-power-breakdown`` on the same two runs.

=====================================  ==================  ==================
Figure                                 Release 5.0         Release 4.0
=====================================  ==================  ==================
full load, whole block                 74.30 mW            87.48 mW
  SRAMs (4 x 9 mW and Liberty view)    42.71 mW            53.76 mW
  standard cells                       31.59 mW            33.73 mW
    clock tree and gates               7.51 mW             8.63 mW
    registers                          11.48 mW            12.21 mW
    logic                              12.60 mW            12.89 mW
idle, standard cells                   3.66 mW             4.95 mW
idle ratio                             11.6%               14.7%
idle, whole block                      39.73 mW            41.02 mW
setup, slow corner                     +1.279 ns           +1.038 ns
hold, every corner                     +0.084 ns           +0.088 ns
shift setup, slow corner               +4.705 ns           +5.391 ns
``clk`` insertion, slow corner         3.694 to 4.032 ns   3.804 to 4.090 ns
``clk`` skew (sign-off)                0.307 ns            0.274 ns
SRAM clock pins, slow corner           3.861 to 4.200 ns   4.109 to 4.176 ns
static IR drop (worst rail)            0.22% (4.0 mV)      0.25% (4.6 mV)
die                                    1,947,685 um^2      1,947,685 um^2
synthesized cells                      21,115              20,869
registers                              4,307               4,259
spare cells                            430                 430
standard-cell area                     300,861 um^2        294,764 um^2
=====================================  ==================  ==================

Table 2 gives the worst path of each timing group at the slow corner (hold
at the fast), from ``make d2k-path-report`` on the sign-off parasitics.

================================  ========  ==========================================================
Group                             Slack     Path
================================  ========  ==========================================================
``clk`` register to register      +1.278    ``g_lane[4].u_fir.product_q[1][1]`` to ``g_lane[4].u_fir.lower_q[9]``
SRAM read data to capture         +4.585    ``clk1`` of bank 2 to ``g_bank[2].u_bank.cap_data[1]``
bank address                      +1.903    ``u_addr.row_base_q[3][1]`` to ``addr1[7]`` of bank 3
sample inputs                     +1.603    ``smp_valid`` to ``u_timebase.epoch_count[29]``
sample outputs                    +4.540    ``u_out.invalid_q[11]`` to ``out_invalid``
``hclk`` registers and AHB        +3.662    ``hwdata[6]`` to ``u_cdc.cmd_q[4]``
crossings                         +5.215    ``u_ahb.g_stage[0].lo_q[31]`` to ``u_model.next_dw[12]``
``shift``                         +4.703    ``rst_n`` to ``u_model.next_set[258]``
hold, fast corner                 +0.084    ``u_addr.guard_sticky`` to ``u_addr.dw_q[12]`` (scan input)
================================  ========  ==========================================================

The bank address keeps more than the +1.0 ns of section 17.5. The path
report's worst hold equals sign-off's on this layout. On release 4.0's
layout it read +0.072 ns at ``out_data[28]``, where sign-off reads
+0.186 ns at that port and +0.088 ns at worst. The port budgets count from
the register nearest the mean clock arrival, and the SDC's helper picks it
with other commands in the router than in sign-off's timer:
``u_model.d2[11]`` in the report, ``u_write.stretch_start[28]`` in
sign-off (rebuilt and read on commit 958cb33). Reading sign-off's
effective SDC in the router gave its hold figures, but setup slacks near
-28 ns, so the report keeps the project's constraints, and its port paths
can differ from sign-off's by that register's arrival.

The clock report gives the ``clk`` tree 483 buffers and 92 gates, the
``hclk`` tree 114 buffers and 21 gates. The part that runs in idle holds
85 buffers and 10.7 mm of wire on ``clk`` and 46 buffers and 3.3 mm on
``hclk``. The eight SRAM clock pins arrive 3.861 to 4.200 ns at the slow
corner, 0.339 ns after the registers' mean of 3.861 ns at most, within
the 0.5 ns of section 17.5, and 1.387 to 1.485 ns at the fast corner.

The floorplan check passed on the placed DEF (start 44.3%, total 51.6%,
central channel 48.7%, east region 54.2%, around ``dtu_addr`` 44.5%) and
on the routed one (for information: total 54.2%, central channel 51.1%,
east region 57.0%, around ``dtu_addr`` 48.7%). The densest 60 um window is
60.5% placed and 69.7% routed (limit 85%). The seven ``clk`` chains hold
528 flops each and the ``hclk`` chain 635, 4,331 in all, and every chain
shifted on the routed netlist. The routed netlist is proved equal to the
derivative's RTL, the four-state reset check passed (the ID register reads
44540108), and ``scan_en`` meets the shift budget by +13.436 ns (setup)
and +0.706 ns (hold, fast corner). The hand-off views passed the checks of
``make handoff`` (abstract 1,750.76 x 1,112.48 um with 201 signal pins,
352 arc sets in each functional model and 384 in each shift model, every
clock-to-output arc slowest at the slow corner). The supply points are the
162 of release 4.0, matched against the routed grid.

.. image:: 30_routed_2k.png
   :width: 100%

3 Release runs
==============

After the make run, ``signoff run --release`` was run on each level in the
same checkout, one after the other (8 to 13 minutes each), with these
verdicts. The release bars allow no open item, so ``dtu-2k`` fails on its
standard-cell power (31.591 mW, at most 31), the item that
``signoff/pending`` holds; every other check of it passed.

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dtu-2k (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

4 Time
======

The make run took 70 minutes (4,204 s) with nothing else on the machine.
Its steps run one after the other, and the four whole sign-off runs take
most of it. Table 3 gives the steps, from the times of their outputs.

===========================================================  ==========
Step                                                         Minutes
===========================================================  ==========
revision A: synthesis and layout                             2
revision A: whole sign-off and idle power run                13
revision B: patches, synthesis, metal ECO, sign-off, idle    15
``dtu-100``: synthesis and layout                            3
``dtu-100``: whole sign-off and idle power run               14
``dtu-2k``: synthesis and layout                             2
``dtu-2k``: whole sign-off and idle power run                14
hand-off views, proofs, own checks, path and clock reports   7
===========================================================  ==========

A whole sign-off run takes 11 to 13 minutes of each level's share, most
of it in its simulations and timing at three corners. The first make run
of this release, on commit 1bb1010, took 73 minutes.
