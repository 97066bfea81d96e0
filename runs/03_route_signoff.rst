.. ===========================================================================
.. 03_route_signoff.rst: clock trees, routing, GDS and first sign-off
.. ===========================================================================

===============================================
Run 03: clock trees, routing and first sign-off
===============================================

1 Purpose
=========

This run took the placement of run 02 through the clock tree, routing and
the GDS, and ran the whole sign-off on the result. The layout failures
that sign-off found were then mended in the flow and the whole sign-off
was run again.

2 Stages
========

Table 1 gives what each stage after placement does and how long it took
on four threads (eight for detailed routing).

==============  =============================================================  ========
Stage           Work                                                           Time (s)
==============  =============================================================  ========
``04_cts``      ``and2_0`` swapped out, port buffers, clock trees, scan          55
                enable tree, both modes read again, setup and hold repair
``05_route``    global route, repair on global routes, antenna repair,          54
                decap, detailed route, fill, extraction at both RC corners
``06_finish``   database, DEF, netlists, GDS merge and picture                  20
==============  =============================================================  ========

Both modes are timed in one session, with scenes for the slow and fast
corners of each, so every repair sees the shift paths as well. Table 2
gives the worst slacks in the flow's own reading, in ns. ``tree`` is
before repair, ``global`` is on global routes before repair, and
``routed`` uses extraction with the maximum RC rules at the slow corner
and the minimum ones at the fast corner.

==========  ================  ================  ================  ================
Step        func slow         func fast         shift slow        shift fast
            setup / hold      setup / hold      setup / hold      setup / hold
==========  ================  ================  ================  ================
tree        -0.121 / -0.601   1.296 / -0.195    3.347 / -0.606    9.195 / -0.196
cts         0.240 / 0.383     1.370 / 0.101     3.605 / 0.383     9.256 / 0.100
global      -0.138 / 0.189    1.427 / 0.012     3.124 / 0.189     9.084 / 0.012
repaired    0.156 / 0.481     1.415 / 0.132     3.053 / 0.481     9.060 / 0.132
routed      0.185 / 0.457     1.485 / 0.115     3.007 / 0.457     9.230 / 0.115
==========  ================  ================  ================  ================

TNS was 0 after every repair. Before repair it was -0.347 ns after the
tree and -0.169 ns on global routes.

3 Clock trees
=============

Table 3 gives the routed trees at the slow corner. Latency is the mean of
early and late arrival at the registers, as sign-off takes it.

==============================  ===============  ===============
Figure                          ``clk``          ``hclk``
==============================  ===============  ===============
registers                       3,562            630
latency, mean (ns)              3.90             2.13
latency, spread (ns)            3.76 to 4.11     2.09 to 2.23
port registers from mean (ns)   0.136            0.094
clock gates (ns)                1.20 to 3.60     0.92 to 1.58
SRAM clock pins (ns)            4.03 to 4.19     \-
==============================  ===============  ===============

All 16 SRAM clock pins hang on the ``clk`` tree behind ``u_sram_gate``,
which sits 1.2 ns from the root. The gated branches of the AHB staging
registers, the model and the SRAMs start near the root. The small gates
of the lanes (8 to 72 registers each) were put by the tree builder at
3.5 to 3.9 ns, under leaf buffers that also feed free-running registers.

4 Routing
=========

Global routing on met1 to met4 used adjustments of 0.30, 0.20, 0.05 and
0.05. With 0.2 on every layer, 77 global-route cell edges overflowed by
89 tracks, 68 of them on met3 beside the centre region and under the
north macros' pins, while met4 stayed under 20% used. The chosen values
left 34 edges over by 36 tracks, all with raw tracks free.

Table 4 gives the route and its checks.

=====================================  =================
Figure                                 Value
=====================================  =================
overflow after repair                  31 edges, 33 tracks
detailed route violations              0
antenna violations after route         0
diodes and jumpers                     74 diodes, 235 jumpers
decap cells (100 pF)                   2,589
filler cells                           81,238
signal wire                            1,349 mm, 228,634 vias
=====================================  =================

5 Sign-off
==========

The first whole run failed ``coverage``, ``mutants``, ``crossings``,
``electrical`` and ``record``. Of these, ``electrical`` was the layout's:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer8632/A 0.5004 ns (at most 0.5)

The net runs 800 um from an ``inv_16``. Estimates on global routes had
taken the technology LEF's layer values, which give half the wire
capacitance that extraction finds, so the repair there missed it. The
route stage now takes the platform's correlated layer values, within 3%
of the maximum RC rules, and repairs slew with a 30% margin, before and
after setup repair.

Trial layouts on the way to that run showed four more faults, each now
mended in the flow:

- ``npc.2``, 12 markers, each an ``and2_0`` beside an ``o21ai``,
  ``buf_1`` or decap cell. Every ``and2_0`` becomes an ``and2_1`` of the
  same outline, and repairs may not use ``and2_0``.
- ``port_buffers``: 38 ports met logic directly (``haddr``, ``hwdata``,
  ``hrdata`` and the AHB controls). Each port that meets logic gets a
  ``buf_4`` beside its pin, kept out of later repairs.
- Slews of up to 0.83 ns at the scan enables. Case analysis holds
  ``scan_en`` in both modes, so the repairs never see its tree and had
  shrunk its buffers, and the tree builder had moved a clock gate 400 um
  from its leaf buffer. The scan enable tree is now built after the clock
  trees, in groups of at most 16 pins within 200 um, and kept as built.
  Its worst routed slew is 0.438 ns.
- A net and an instance of that tree shared a name, which the netlist
  reader refused.

Port paths are the tightest. A ``scan_in`` path has 2.5 ns, and the hold
cells that its minimum input delay of 0 needs cost setup at about 2.5
times their hold gain. Sign-off picks its own reference register for the
mean clock arrival, and read these paths up to 0.12 ns worse than the
flow. The repairs therefore aim at 0.30 ns of setup and 0.13 ns of hold
on global routes. A slew limit of 0.22 ns on the clock tree took the
latency from 4.57 to 3.98 ns against the 0.18 ns limit first used, which
gives the port paths back about 0.05 ns of derate.

Table 5 compares the two whole runs.

=============================  ==================  ==================
Figure                         First run           Second run
=============================  ==================  ==================
setup slack (ns)               0.037               0.248
hold slack (ns)                0.104               0.080
pins over the slew limit       1                   0
clock latency, ss (ns)         4.57                3.98
clock slew, tt (ps)            94                  122
port register skew (ns)        0.174               0.139
DRC markers                    0                   0
IR drop                        0.35%               0.35%
power (mW)                     108.7               107.0
standard-cell area (um^2)      299,576             294,805
failed checks                  coverage, mutants,  coverage, mutants,
                               crossings,          record
                               electrical, record
=============================  ==================  ==================

In the second run every layout, timing and deck check passed. The bench
checks (``coverage``, ``mutants``) and ``record``, which needs a run with
``--record``, remain. ``crossings`` passed once the crossings were
listed in the configuration.

6 Picture
=========

``03_routed.png`` shows the routed block without its supply nets, drawn by
``flow/picture.tcl``.

7 Not checked
=============

Sign-off does not check the antenna rule at the SRAM inputs, because the
kit's LEF, which it reads, has no gate area on them. The flow repairs
them with the run-time copy that carries 0.06 um^2 on each input. Metal
density was not checked. The idle power of section 8 of the DTU
specification was not measured, and the lane gates sitting deep in the
tree (section 3) work against it.
