.. ===========================================================================
.. 34_short_resets.rst: short rst_n in the handshake, four layouts
.. ===========================================================================

================================================================
Run 34: short rst_n in the handshake, strips, four layouts
================================================================

1 Cause and fix
===============

Release 7.0 reset the ``clk`` side's edge detector from ``rst_held``, the
second stage that samples ``rst_clk_n``, so a command could still act at
each of the first three ``clk`` edges after ``rst_n`` fell. Only
``rst_look`` at the edge after the action was read for the withdrawal. An
``rst_n`` pulse that fell and rose within one ``clk`` period keeps
``rst_clk_n`` low only up to the second edge, so an action at that edge,
inside the reset, or at the third, just after it, was never withdrawn. A
SNAPSHOT was answered OKAY with COUNT 0xFFFF_FFFF_FFF8, and a SEGMENT or
TIMELOAD took effect after the reset while SRST answered ERROR. With
``hclk`` at 50 ns or more, a request decided before the sequencer saw
SRST rose after the sample domain had left its reset and armed its
detector, and acted.

The fix (DTU specification, section 7) gates the action with
``rst_look`` and ``rst_held``, so from the fall of ``rst_n`` a command can
act only at an edge where the sample domain is in reset. The withdrawal
two edges after the action reads both stages, that is the reset at the
action edge or the next. ``u_srst_back`` brings SRST as the sequencer sees
it into ``clk``, and the detector arms only after it has seen it
(``srst_noted``), reading the request one edge after SRST. Table 1 gives
the handshake bench on release 7.0 (7ed1cba) and after the fix (22514eb).

==================  ===========  ======================================  ==========================
Run                 Tries        Release 7.0                             22514eb
==================  ===========  ======================================  ==========================
sample_pulse        7,500        1,517 violations, SNAPSHOT OKAY with    every try ERROR with LOST
                                 the reset COUNT, SEGMENT ERROR with     and no effect
                                 PENDING set
sample_pulse_skew   11,550       1,713 violations                        ERROR with LOST before the
                                                                         action edge, OKAY after
slow_fabric_97      1,552        337 violations, TIMELOAD ERROR with     pass
                                 its load armed
slow_fabric_50      800          102 violations, SEGMENT ERROR with      pass
                                 PENDING set
==================  ===========  ======================================  ==========================

Four new cases mutate the gating, the withdrawal and the arming on SRST.
Two of them (the withdrawal reading ``rst_look`` alone, and the gating on
``rst_look`` alone) differ from the design only where the reset skew
delays ``rst_look`` by an edge, and only ``sample_pulse_skew`` catches
them. At the rated clocks the detector still arms at the eighth or ninth
``clk`` edge after ``rst_n`` rises. A scratch bench of ``dtu_cdc`` alone
with 6,400 pulses of 1.12 to 60 ns gave the same edges as release 7.0, and
at ``hclk`` 50 and 97 ns up to 12 and 20 edges.

``fabric_cut_waits`` measures the first access after a one-cycle
``hresetn`` at every offset into a cut CLEAR: at most 4 wait states for a
staging write and 13 for a COMMAND without crossing delays, where
Interface section 7 gave 3 and 12. ``bench-handshake-delays`` delays the
request and the acknowledge 0 to 12.5 ns and gives 6 and 17, so the
interface reference now gives those figures.

2 Layouts
=========

The legalizer ignores soft blockages, so every ``detailed_placement``
after global placement could move logic into a strip or channel. Release
7.0's ``dtu-2k`` failed the routed floorplan check on one ``nand2_1``,
and the 10 ns grade's first layout of the new RTL on one write data
flop. ``legalize`` (``flow/common.tcl``) now turns the soft blockages
into a fence for each call, with a group for the repeaters, ties,
physical cells and diodes that stand in them. The routed check passes on
every level and is among each level's own checks.

``dtu-2k``'s standard-cell power rose to 32.00 mW with the new RTL. Table
2 gives the trials, each a sign-off power check (``--only power``) of a
whole layout.

===========================================================  =================  ===========
Trial                                                        Standard cells     Change
===========================================================  =================  ===========
release 5.0 rebuilt (e69d3b1)                                31.59 mW           \-
release 5.0's flow with the new RTL                          31.85 mW           +0.26
present flow with the new RTL                                32.00 mW           +0.15
route stage without the higher price of area for setup       31.85 mW           -0.15
and no size-4 scan flops in repairs                          31.26 mW           -0.59
and setup repair on global routes only below its margin,     31.33 mW           +0.07
with ``legalize``
===========================================================  =================  ===========

The higher price of area in the route stage's setup repair was added for
the 10 ns grade (run 31) but applied to every level. The repair on global
routes upsized about 1,900 cells of ``dtu-2k`` at the default price on
paths that met setup with 0.90 ns to spare, and the tree stage had taken
about 150 scan flops to size 4, whose output stage takes about twice the
energy per toggle. The 0.26 mW of the new RTL are 0.07 mW in ``u_cdc``'s
new registers and the rest in sizing and placement of the changed
netlist. Part of the fifth trial's saving came from the repair on global
routes taking back cells of its own in that run, which no setting
controls, so the last trial runs that repair only for an endpoint below
its margin and keeps the figure without that chance. Revisions A and B
and the grade keep the route stage as before.

The routed floorplan check finds no logic cell in a strip or channel on
any level. Revision B's patch first cut ``u_addr.dw_q[6]``'s D path at
the output of an ``o2bb2ai_1``, 60 um from its island, and sign-off gave
0.5166 ns of slew there and at the spare multiplexer's select (limit
0.5). The patch's rule against drive-1 inverting gates with stacked
inputs missed the forms with inverted inputs; with them the cut moved to
the register's own D pin, from another island 144 um away, and the
patch uses 41 spares with no cell added, removed, resized or moved.
Revision A's netlist now carries GUARD in an ``o21ai_1`` that feeds
``guard_sticky``, so the patch takes it from there.

3 Release build
===============

``make signoff`` ran on a clean checkout of commit edfd60e, with the
sign-off command's whole run and idle power run on each level, the
hand-off views, the proofs and the project's own checks. Two earlier
runs of it were stopped or failed and are not the release: on 5558caa
revision B failed the slew check above, and on a27ed93 every level's
sign-off gave the verdict below but the signal finder's selftest stopped,
because its control still required the finder to take the added GUARD
gate where revision A now has a GUARD net of its own (commit edfd60e).
Table 3 gives the whole sign-off of each level.

=====================  ============  ============  ============  ============
Figure                 ``dtu``       ``dtu-b``     ``dtu-100``   ``dtu-2k``
=====================  ============  ============  ============  ============
verdict                PASS          PASS          PASS          OPEN (goals)
setup at ss            +1.180 ns     +1.178 ns     +0.420 ns     +1.171 ns
hold at ff             +0.077 ns     +0.079 ns     +0.097 ns     +0.090 ns
shift setup at ss      +5.358 ns     +5.358 ns     +2.567 ns     +5.063 ns
static IR drop         0.35%         0.35%         0.45%         0.22%
synthesized cells      21,015        20,704        21,741        21,338
mutants (extra bench)  96.7%         93.3%         96.7%         96.7%
idle ratio             13.8%         13.7%         14.7%         12.2%
=====================  ============  ============  ============  ============

.. code-block:: text

   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu-b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dtu-2k (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

``dtu-2k`` is open on its standard-cell power at full load:

.. code-block:: text

   fail standard_cell_power_mw: 31.334 (at most 31)
   pass power_mw: 74.044 (at most 75)

The own checks at the end passed on all four levels: hand-off views of
each, scan shift on the final netlists, the four-state reset check, the
floorplan check on the placed and routed DEFs, local density, proofs of
the routed netlists, revision B's ECO count (no cell added, removed,
resized or moved, 41 spares used) and its proofs against both RTLs, the
signal finder's selftest, the scan enable timing, the idle ratios,
supply points, the reset crossing and reset path checks, the handshake
bench and its run with crossing delays, and the path and clock reports.
``make signoff`` ended with status 2 after 53 minutes, because
``dtu-2k`` is open.

``signoff run --release`` on each level in the same checkout then gave:

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu-b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dtu-2k (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bar of the mutant check counts the released bench alone:
96.7% on A, ``dtu-100`` and ``dtu-2k`` and 93.3% on B (at least 85%).

4 Not checked
=============

``make d2k-power-breakdown`` was not run on the new layout, so the split
of the standard-cell power by class is that of run 30. The crossing
delays of ``bench-handshake-delays`` are transport delays on the request
and the acknowledge alone; the delays of the other crossing wires and the
metastability of ``go`` and of ``rst_look`` are argued, not simulated.
The scratch bench of the detector's arming edge is not committed. In the
run on a27ed93 the mutation check left revision B's mutant of
``stage_delay[2]`` unproved and gave 90.0%; run 34 proved it equivalent. In the
layouts the clock gates of ``clk`` do not stay in the cluster under the
pin that section 8 of the specification describes (``u_pipe_gate`` about
690 um from the pin on revision A); this was seen, not investigated.
