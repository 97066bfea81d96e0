.. ===========================================================================
.. 31_handshake_layouts.rst: handshake repair and the four rebuilt layouts
.. ===========================================================================

====================================================
Run 31: handshake repair and the four rebuilt layouts
====================================================

1 Handshake
===========

Three faults of the command handshake came from one reset applied alone.
``hresetn`` cleared the request while the ``clk`` side was acting on it,
so a late acknowledge pulse completed the next COMMAND with the cut
command's result. ``hresetn`` also cleared ``cmd_q`` while the
synchronized request qualified it. A short ``rst_n`` let the ``clk`` side
leave its reset, arm on the request still low in its synchronizer and act
on it, while the sequencer answered ERROR on SRST. The repair (DTU
specification, section 7) gives the request a reset of its own from the
sample-domain reset, keeps ``hresetn`` off the request and the command
word, takes the word one edge before the request rises and lets the
``clk`` side act on any rising request from its second edge after reset.

The directed bench (testbench documentation, section 8) gives table 1 on
release 5.0's RTL and on the repaired RTL, at all five phases of ``hclk``
against ``clk``.

===============  =====  ===============================================  ==========================
Run              Tries  Release 5.0                                      Repaired RTL
===============  =====  ===============================================  ==========================
fabric_snapshot  1,200  480 stale COUNTs after 3 wait states             1,200 with a fresh COUNT
fabric_segment   600    240 OKAY while PENDING, 360 ERROR                600 ERROR
sample_timeload  2,000  974 ERROR with the load armed                    2,000 ERROR, no load
sample_segment   2,000  974 ERROR with PENDING set                       2,000 ERROR, PENDING clear
===============  =====  ===============================================  ==========================

``make reset-crossings`` reads 57 paths between the clocks on the repaired
RTL of revision A and of ``dtu-2k``: 53 from registers without a reset and
4 into synchronizers, none from a reset register. On release 5.0 it finds
16 paths from ``cmd_q``, which ``hresetn`` cleared, into the ``clk``
domain. The released bench passes on the repaired RTL.

The repaired handshake raises its request one ``hclk`` edge later than
release 5.0, so every transfer of the released bench after its first
COMMAND moves, and the side-by-side compare with release 2.0 differs on
2,382 of the workload run's 2,487 edges from the first COMMAND's
``hreadyout`` on. The compare now takes release 5.0's RTL, which holds the
change of release 3.0 that finding G6 is about, and passes on all 15 runs.

2 Revision B on the new base
============================

The patch of revision B failed three ways on the rebuilt base. Table 2
lists them with the change that each led to (``eco/revb_metal.tcl``,
``flow/eco_b.tcl``).

==============================================  ===========================================
Seen                                            Change
==============================================  ===========================================
an ``o21ai_1`` tapped for GUARD 59 um from its  stacked inverting gates of drive 1 are not
island: 0.85 ns at a spare ``mux2_2`` select    tapped
GUARD's only net driven by an ``o21ai_0``, and  a third form rebuilds GUARD's complement in
no island within reach with the four-gate form  one spare ``o21ai_2`` from the three flags
a spare ``mux2_2`` cut in 76 um before a        a sink of drive 8 or more is reached from
``clkinv_16``: 0.501 ns at the repeater         40 um at most
==============================================  ===========================================

With the changes revision B has no pin over its limits, and the patch
covers its 16 changed points with 38 spares.

3 The 10 ns grade
=================

Rebuilt from the repaired RTL, ``dtu-100`` missed setup from the sample
inputs to the time base, which sat in the north-east corner, 2.5 mm from
the sample pins. The port path took 2.84 ns against 2.78 ns of budget
after the clock gate's 1.42 ns lead and its setup, and its gated
registers took the clock 0.58 ns before the port registers' mean. Half of
the path is wire and repeaters. Release 5.0's grade, rebuilt from its own
commit, gave +0.223 ns at sign-off again, so the cause is the new
placement and not the flow. Table 3 gives the attempts, each on top of
the kept ones before it.

=====  ====================================================  =========  =========  ==========
Try    Change                                                Flow (ns)  Sign-off   Slew pins
=====  ====================================================  =========  =========  ==========
base   rebuilt layout                                        -0.116     -0.061     3
a      ECO stage: area price 20, high effort, slew repair    -0.113     \-         5
       after the setup repair (not kept)
b      route stage: wider rules for long late nets (not      -0.189     \-         1
       kept)
c      tree builder: 0.3 ns of useful skew, refused where    -0.116     \-         5
       paths end at clock gates and port registers (not
       kept)
d      route stage: area price 20 (kept)                     -0.074     -0.042     0
e      d, time base fenced at the west end of the east       +0.144     +0.292     4
       region at channel height
f      e with the ECO's slew re-read, one and three passes   +0.145     +0.294     2
g      d, time base fenced at the east edge at channel       +0.054     +0.120     2
       height (kept)
h      g with one slew re-read in the ECO stage (kept)       +0.076     +0.142     0
=====  ====================================================  =========  =========  ==========

The flow's figure is its own after the ECO stage, and sign-off's comes
from its slack and electrical checks alone. In e and f the ECO's new
repeaters were legalized into the one free column west of the fence, and
three passes of the slew re-read left 1.6 ns of slew on a repeater that
drove 208 fF. With the fence at the east edge (g) the column stays free,
and one re-read (h) repairs the two pins that were 0.022 ns over.
Trial h's worst setup path at sign-off still runs from ``smp_epoch``, to
``u_timebase.count_high[29]`` (+0.142 ns).

4 After the review
==================

The review of the repair (design review, section 9) found that a request
which rose just before a short ``rst_n`` could reach the ``clk`` side's
synchronizer after that side had left its reset, through the clear arcs
and the crossing's wire, and act while the command was answered ERROR
(finding H3). The detector now waits three edges after its reset and
reports when it is armed. Table 4 gives the review's scratch bench, which
delays the request's rise and fall at the synchronizer, and the four
layouts rebuilt from the changed RTL (the flow's own figures after the ECO
stage, and sign-off's slack and electrical checks for the grade).

=========================================  ===================  ===================
Case                                       Before               After
=========================================  ===================  ===================
1.12 ns ``rst_n``, wire 12.5 / 15.5 ns     26 of 108 fail       0 of 108 fail
the same at the grade, 10 / 13 ns          17 of 108 fail       0 of 108 fail
revision A, setup in the flow              +1.322 ns            +1.231 ns
revision B, setup in the flow              +1.322 ns            +1.231 ns
``dtu-2k``, setup in the flow              +0.918 ns            +1.435 ns
``dtu-100``, setup at sign-off             +0.142 ns            +0.380 ns
``dtu-100``, pins over the slew limit      0                    0
=========================================  ===================  ===================

5 Answer register and slew of revision A
========================================

The released bench's epoch run failed at the 10 ns grade on the repaired
RTL (``before the load: STATUS 00000000, bit 0 should be 1``), because its
TIMELOAD and SEGMENT before a switch on the loaded count each took one
``hclk`` cycle more than in release 5.0. The sequencer's answer to the
slave is now decoded in the cycle that ends its wait, which gives a lone
COMMAND release 5.0's 6 wait states, and the run passes. The grade's
layout from that RTL gives +0.298 ns of setup at sign-off with no pin over
its limits.

Revision A rebuilt from that RTL has two pins 0.0105 ns over the slew
limit at sign-off on a repeater chain beside the centre fence
(``load_slew12429/A`` 0.5105 ns). The ECO stage's repair inserts
repeaters there, and the legalizer, with every other cell locked, finds
no room and moves them up to 225 um. Table 5 gives three attempts in the
ECO stage, none kept.

=====================================================  ===========================================
Attempt                                                Sign-off
=====================================================  ===========================================
repair slew again on extracted wires, with the         the same two pins, 0.5105 ns
margin, whatever the count of pins over the limit
new repeaters inside a fence join the fence's group    the legalizer fails (``DPL-0036``): the
                                                       fence has no room
new repeaters that land over 50 um from their place    12 pins over, up to 0.699 ns
are taken out again
=====================================================  ===========================================

The two pins stay in ``signoff/pending`` for revisions A and B.

6 Not checked
=============

No trial was signed off beyond the slack and electrical checks. The
layouts that were signed off are those of run 32.
