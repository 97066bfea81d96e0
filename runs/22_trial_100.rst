.. ===========================================================================
.. 22_trial_100.rst: trial of the 10 ns grade at placement
.. ===========================================================================

===========================================
Run 22: trial of the 10 ns grade, placement
===========================================

1 Result
========

Release 2.0's RTL and flow were synthesized and placed with the sample
clock at 10 ns (``make g100-place g100-timing``, then ``make
g100-path-report PATH_STAGE=03_place PATH_CORNERS=slow PATH_MODES=func``),
with scan flops, clock gates, spares, OCV and uncertainty in. Clocks are
ideal and the parasitics are placement estimates, so the clock gates'
lead on the registers does not show yet. The flow was release 2.0's
apart from the period, which the constraints now take from one variable
for both grades.

Synthesis met its own estimate within 0.03 ns, with 22,480 cells against
20,791 at 12.5 ns. Table 1 gives the worst path of each group on the
placed block at the slow corner.

================================  ========  =================================================
Group                             Slack     Worst path
================================  ========  =================================================
``clk`` register to register      -0.195    ``g_lane[1].u_fir.y[5]`` to ``u_rot.sin_high_q[10]``,
                                            a chain of full adders (1.33, 0.96, 0.95 ns)
SRAM read data to capture         +3.136    ``dout1[6]`` of bank 0 to ``cap_data[6]``
bank address                      +0.563    ``u_addr.dw_q[0]`` to ``addr1[8]``, full adders
sample inputs                     -0.077    ``smp_valid`` to ``u_timebase.epoch_count[38]``
sample outputs                    +2.180    ``u_out.out_data[7]`` to ``out_data[7]``
``hclk`` registers and AHB        +3.855    ``haddr[7]`` to ``u_ahb.write_select_q[19]``
crossings                         +3.148    ``u_ahb.g_stage[0].lo_q[29]`` to ``u_model.next_dw[12]``
whole block, ``func``             -1.953    ``u_align.off_q[12]`` to ``scan_out[3]``
whole block, ``shift``            +3.148
================================  ========  =================================================

The floorplan check failed on utilization alone: the start reached 45.2%
(limit 44.5%) and the total 53.1% (limit 53%), with every region under
58%. Hold (-0.529 ns with ideal clocks) is left to the stages after the
tree.

.. image:: 22_placed.png
   :width: 100%

2 Causes
========

The worst path of the block ends at a scan output. The constraints hold
the scan ports to a functional budget of 10 ns from the sample clock,
as the grade's limits keep it. At 12.5 ns that left 2.1 ns. At 10 ns the
required time lies before the clock edge, and no layout can meet it while
a flop drives the port. The same holds for ``scan_in`` to the first
flop's ``SCD``, which the tree makes visible after placement.

The paths between registers and from the sample inputs miss by less than
0.2 ns. Synthesis estimated them as met, so the placed wires take the
difference. Both groups are within the 0.5 ns that the flow's repair
after the tree can be expected to recover.

The start utilization grows because synthesis sizes cells for the shorter
clock. The outline stays frozen for the grade, so the start no longer
sizes the core, and the grade needs its own utilization limits.

3 Fixes
=======

The plan for the grade (DTU specification, section 16.3) follows from
this run and from the first routed trials (run 23).

4 Not checked
=============

Hold, the clock tree and the gating checks of the clock gates are not
judged at placement. The picture is the flow's placed view of this run.
