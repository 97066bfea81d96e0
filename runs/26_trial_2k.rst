.. ===========================================================================
.. 26_trial_2k.rst: trial of the dtu-2k derivative at placement
.. ===========================================================================

=============================================
Run 26: trial of the dtu-2k derivative, placed
=============================================

1 Result
========

Revision B's sources with ``DTU_SRAM_2K`` defined were synthesized and
placed (``make d2k-place d2k-timing d2k-picture``, then ``make
d2k-path-report PATH_STAGE=03_place PATH_CORNERS=slow PATH_MODES=func``),
with scan flops, clock gates, spares, OCV and uncertainty in. Clocks are
ideal and the parasitics are placement estimates. The congestion figures
come from the router's global route of the placed block with the route
stage's layer adjustments, before the tree (``make congestion``). The map
is the picture tool's own global route of the same block (``make
congestion-picture``).

Synthesis gave 20,873 cells, 4,259 of them registers, and met its own
estimate with 0.08 ns to spare. The outline was sized from the scan
netlist, 239,017 um^2, at 44% (DTU specification, section 17.5). Table 1
gives the worst path of each group at the slow corner.

================================  ========  =================================================
Group                             Slack     Worst path
================================  ========  =================================================
``clk`` register to register      +0.857    ``u_lanes.active_q`` to ``u_lanes.lane_nco[46]``
SRAM read data to capture         +4.657    ``dout1[1]`` of bank 0 to ``cap_data[1]``
bank address                      +1.454    ``u_addr.dw_q[0]`` to ``addr1[8]`` of bank 1,
                                            a ripple of nine full adders (8.5 ns)
sample inputs                     +2.292    ``smp_valid`` to the time base
sample outputs                    +5.141    ``u_out.epoch_q[11]`` to ``out_epoch``
``hclk`` registers and AHB        +3.979    AHB read word to ``hrdata``
crossings                         +5.720    staging register to ``u_model.next_dw``
``shift``                         +5.720
================================  ========  =================================================

The floorplan check passed: start 43.8%, total 51.2%, central channel
48.6%, east region 53.6%, around ``dtu_addr`` 45.6%, and the densest
60 um window 59.9% (``check_density.py``). The die is 1,750.76 x
1,112.48 um, 1,947,685 um^2 at an aspect of 1.57.

.. image:: 26_placed_2k.png
   :width: 100%

2 Outline and congestion
========================

The first outline placed the south macros' top edge 0.8 um into its
gcell, as the base does. The picture tool's global route overflowed 65
gcells, 61 of them on met2, all in the gcell row along that edge (y = 462.3 to
469.2 um), on the ``dout1`` nets and their repair buffers. The macro's met1
and met2 obstruction ends 0.62 um below its edge, so 0.18 um of it lay
in that gcell and left it no vertical capacity. Two trials in copies of
the flow moved the edge 0.4 um and 1.5 um into the gcell: 0 and 74 gcells
overflowed. The outline keeps 0.4 um. The router's global route of it
uses 33% of the tracks (met1 30%, met2 40%, met3 38%, met4 19%), with no
gcell along the macro edges over its capacity and eight gcells elsewhere
one track over their adjusted capacity, real tracks still free. The
tightest area, (924.6, 607.2) to (952.2, 634.8) um just north of bank 3's
capture register, reaches 109% of what detailed routing can fill. The
released levels keep 0.8 um, at which the picture tool's global route of
their placed block shows no overflow.

The first outline's south strip was also 38.4 um where rows exist, since
its core edge lay between two row lines. The derivative's floorplan now
starts the core on a row line (``core_on_rows``).

.. image:: 26_congestion_2k.png
   :width: 100%

3 Not checked
=============

Hold, the clock tree, the gating checks and the idle power are not judged
at placement. The SRAM clock's arrival against the ``Dw`` register and the
capture registers shows only after the tree.
