.. ===========================================================================
.. 25_signoff_three.rst: release build of dtu, dtu-b and dtu-100
.. ===========================================================================

=================================================
Run 25: sign-off of revisions A and B and dtu-100
=================================================

1 Result
========

One ``make signoff`` on a clean checkout of commit e76f902, with the build
folder empty, built all three levels from the committed files and ran the
whole sign-off command on each with ``--record`` (93 minutes on 15 cores).
Each level passed:

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The make run ended with status 1, because the project's scan shift check
failed on revisions A and B (section 3). Every other own check passed,
and each selftest detected its bad input. Table 1 gives the sign-off
figures.

==============================  ===================  ===================  ===================
Figure                          ``dtu``              ``dtu-b``            ``dtu-100``
==============================  ===================  ===================  ===================
clock period                    12.5 ns              12.5 ns              10 ns
setup, slow corner              +1.244 ns            +1.247 ns            +0.223 ns
hold, every corner              +0.087 ns            +0.085 ns            +0.097 ns
shift setup, slow corner        +4.336 ns            +4.334 ns            +2.092 ns
static IR drop                  0.35% (6.4 mV)       0.35% (6.4 mV)       0.44% (8.0 mV)
idle ratio                      14.1%                14.0%                14.4%
synthesized cells               20,764               20,911               21,721
spare cells                     430                  47 used              430
standard-cell area              304,367 um^2         304,367 um^2         306,142 um^2
clock skew (sign-off)           0.286 ns             0.306 ns             0.239 ns
==============================  ===================  ===================  ===================

Revision B added, removed, resized and moved no cell (``revb-count``), and
its routed netlist is proved equal to B's RTL, while revision A's differs
from it. Each routed netlist is proved equal to its own RTL, and the
four-state reset check passed on each level's netlist and RTL.

2 The grade
===========

Table 2 gives the worst path of each timing group of ``dtu-100`` at the
slow corner, from ``make g100-path-report`` on the sign-off parasitics.

================================  ========  ==========================================================
Group                             Slack     Path
================================  ========  ==========================================================
``clk`` register to register      +0.373    ``g_lane[3].u_fir.y[4]`` to ``g_lane[3].u_rot.sin_high_q[10]``
SRAM read data to capture         +2.903    ``dout1`` of bank 3 south to ``cap_data[3]``
bank address                      +0.607    ``u_addr.dw_q[0]`` to ``addr1[8]`` of bank 1 north
sample inputs                     +0.223    ``smp_valid`` to ``u_timebase.epoch_count[9]``
sample outputs                    +1.699    ``u_out.invalid_q[11]`` to ``out_invalid``
``hclk`` registers and AHB        +4.035    ``u_ahb.read_word_q[1]`` to ``hrdata[0]``
crossings                         +2.325    ``u_ahb.g_stage[0].lo_q[30]`` to ``u_model.next_dw[12]``
``shift``                         +2.091
hold, fast corner                 +0.098
================================  ========  ==========================================================

The clock report (``make g100-clock-report``) gives the insertion delay
of ``clk`` at the slow corner as 4.150 to 4.433 ns over 3,581 registers
(spread 0.282 ns), 4.165 to 4.395 ns at the 184 port registers, and 4.341
to 4.473 ns at the 16 SRAM clock pins; ``hclk`` has 2.119 to 2.212 ns.
The ``clk`` tree holds 556 buffers and 76 gates. The floorplan check gives
the start utilization as 44.7% and the total as 53.1% (limits 45% and
54%), the central channel 50.4%, the east region 56.6% and the area
around ``dtu_addr`` 46.6%. The densest 60 um window is 64.1% placed and
76.0% routed, in the north-east corner (limit 85%). The eight chains hold
511 or 512 flops on ``clk`` and 636 on ``hclk``, and scan shift passed
through every chain. The hand-off views in ``build/g100/views`` passed
the checks of ``make handoff``, and ``scan_en`` meets the shift budget by
+13.727 ns (setup) and +0.768 ns (hold, fast corner).

.. image:: 25_routed_100.png
   :width: 100%

3 Scan shift on revisions A and B
=================================

Timing repair after routing had remapped three scan input gates of
revision A (``scan_in_gate_1``, ``_5`` and ``_6``) into a NAND and an
inverter, which revision B inherits. The chain tracer of ``scan-shift``
followed an AND only, and stopped:

.. code-block:: text

   1      -              0  FAIL
          broken: chain passes through sky130_fd_sc_hd__nand2_1 remap9252

The gate still passes the chain only while ``scan_en`` is high. The
tracer now takes an AND or a NAND whose one input is ``scan_en`` and
counts the NAND's inversion, and a new selftest case (the enable of chain
0's input gate tied high) must fail. With that change (commit 680568a),
``scan-shift-final``, ``revb-scan-shift``, ``g100-scan-shift-final`` and
``scan-shift-selftest`` were run again in the same checkout on the same
build, and every chain of each level traced and shifted. No layout input
changed, so the sign-off results stand.

4 Not checked
=============

SRAM timing and power rest on the kit's typical view and are estimates.
The sign-off command's own comparison of each netlist with its RTL rests
on random cycles for a few compare points, which the project's proofs
cover. No proof compares the RTL before and after release 3.0's change
(design review, G6).
