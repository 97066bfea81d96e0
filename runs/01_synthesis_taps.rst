.. ===========================================================================
.. 01_synthesis_taps.rst: first synthesis and the choice of TAPS
.. ===========================================================================

==========================================
Run 01: first synthesis and choice of TAPS
==========================================

1 Purpose
=========

The plan put the block at about 37,500 cells with TAPS = 8 and one tap in
all eight lanes at about 1,450 cells, so TAPS was to be set between 6 and 8
to come nearest 38,000 cells. This run synthesized the full RTL at each
TAPS value at the slow corner (ss, 1.60 V, 100 C) with a 12.5 ns clock.

2 Results
=========

Table 1 gives the counts. Logic cells are counted as the sign-off size
check counts them, buffers and tie cells aside.

=====  =========  ===========  =========  =====================
TAPS   All cells  Logic cells  Registers  Cell area (um^2)
=====  =========  ===========  =========  =====================
6      19,681     19,671       4,016      198,769
7      19,631     19,621       4,016      199,026
8      20,752     20,742       4,192      209,759
=====  =========  ===========  =========  =====================

Cell area is the standard-cell area without the eight SRAMs (1,626,186
um^2). TAPS 6 and 7 give the same register count; why the seventh tap
adds no registers was not examined, because neither value was chosen.

3 Decision
==========

TAPS stays at 8, the value nearest 38,000 cells. The plan's estimate of
the interpolator does not hold: with 2-bit samples and fixed coefficients
each tap product is a selection among precomputed constants, not a
multiplier, and one lane costs about 320 cells instead of 1,800. The
planned size of the block is therefore corrected to about 21,000 cells
(DTU specification, section 3). The design is neither padded nor cut to
reach the earlier estimate.

Before this run the coefficient window spanned exactly TAPS samples, and
with TAPS = 8 the outer two taps rounded to zero at every phase. The
window was widened to TAPS + 2 samples, so all eight taps now carry
coefficients (up to 3 in magnitude on the outer pair of the inner six).

4 Timing estimate
=================

The synthesis estimate of the layout met 12.5 ns with 0.06 ns to spare
(its worst path ``u_model.p[8]`` to ``u_lanes.lane_off[28]``). Its own path
report, with wires by fan-out and no buffering, showed -0.57 ns on
``u_model.g1[34]`` to ``u_lanes.lane_nco[31]`` (total -4.09 ns). The
window-delay register to ``addr1`` path arrived at 9.41 ns without wires.
Placed timing is in run 02.

5 Not checked
=============

The counts at TAPS 6 and 7 come from scratch copies of the package; only
TAPS = 8 was carried into layout.
