.. ===========================================================================
.. 04_routed_eco.rst: slew repair at the test ports and on the routed block
.. ===========================================================================

=======================================
Run 04: slew repair on the routed block
=======================================

1 Purpose
=========

After run 03 every sign-off check passed except ``electrical``, which
found eight pins over the 0.5 ns slew limit at the slow corner in both
modes. This run mended them in the route stage and in a new ECO stage on
the routed block, and checked the result with partial sign-off runs.

2 Failing pins
==============

Sign-off reported the following pins in ``func`` and ``shift``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 8 pins over; worst _34268_/S 0.7457 ns (at most 0.5), rebuffer7955/Y 0.7449 ns (at most 0.5)

   _34268_/S        0.500000    0.745657   -0.245657 (VIOLATED)
   rebuffer7955/Y   0.500000    0.744934   -0.244934 (VIOLATED)
   rebuffer7955/A   0.500000    0.680742   -0.180742 (VIOLATED)
   rebuffer7954/Y   0.500000    0.680689   -0.180689 (VIOLATED)
   rebuffer7954/A   0.500000    0.646257   -0.146257 (VIOLATED)
   rebuffer7953/Y   0.500000    0.645925   -0.145925 (VIOLATED)
   _29320_/B2       0.500000    0.604325   -0.104325 (VIOLATED)
   _29317_/B2       0.500000    0.604308   -0.104308 (VIOLATED)

Six of them lie on one branch of the ``test_mode`` tree. Three
``inv_1`` left there by timing repair run in series over 650 um, each on
a wire of 210 to 260 um (47 to 57 fF), and the last one drives the select
of the ``mux2_4`` ``_34268_``. Case analysis holds ``test_mode`` and
``scan_en`` in both modes, so the flow's timer reads no slew on their
nets and every repair passes them by. Sign-off still limits them. With
the case analysis lifted, the flow's own extraction read 0.762 ns at
``_34268_/S``, and also 0.529 ns at five scan enables behind
``rebuffer7982``. This matches the ``scan enable slew 0.529`` line of the
route stage.

The other two pins share one net. A ``clkinv_16`` (``rebuffer1723``)
drives two ``a22o_1`` 1,020 um to its west, over 0.28 pF of routed wire.
On global routes the repair had it within the limit. The routed wire read
0.638 ns in the flow and 0.604 ns at sign-off.

3 Fix
=====

The test ports are now released for every limit repair on global routes.
``release_test_ports`` (``flow/reports.tcl``) records the value that each
mode holds on ``scan_en`` and ``test_mode`` and removes the case
analysis, and ``hold_test_ports`` puts it back before each timing repair.
Both calls to ``repair_design`` in the route stage are wrapped this way.
The route stage then found 486 slew violations before repair, against
462, and resized 330 cells, against 310. The scan enable summary now
reports its count of slew violations with both ports free.

A new stage, ``06_eco`` (``flow/eco.tcl``), repairs the routed block on
extracted parasitics and hands it to ``07_finish``. It reads the routed
database, extracts at the maximum and minimum RC rules, releases the test
ports for ``repair_design`` with a 10% slew margin, and then runs setup
(0.10 ns) and hold (0.05 ns) repair with the ports held. Every cell whose
master is unchanged is locked for ``detailed_placement``, so only new and
resized cells move. Incremental global route, detailed route (repeated
with antenna repair, up to three passes, should antennas appear), fill,
``global_connect`` and the summaries of the route stage follow.

In this run the ECO resized one cell and put three buffers on two nets,
which mended the ``a22o_1`` net. Hold repair found no violation, but
padded 161 endpoints that it judged too narrow with 128 buffers and 25
resized cells. Detailed routing ended with no violations and no antenna
faults, and the stage took 23 s.

4 Results
=========

Table 1 gives the flow's own summaries at the slow corner.

=====================================  ==============  ==============
Figure                                 Run 03          Run 04
=====================================  ==============  ==============
slew over limit, routed                2               0 (after ECO)
scan enable slew, routed (ns)          0.529           0.362
setup slack, routed (ns)               0.296           0.295
hold slack, fast (ns)                  0.101           0.114
route overflow after repair (tracks)   14              13
detailed route violations              0               0
=====================================  ==============  ==============

Table 2 compares sign-off's readings. Run 03 is the last whole run; run 04
is the partial run ``be2_01`` (``electrical``, ``slack``, ``clocks``,
``routing``, ``antenna`` and ``placement``), in which every check passed
on the first layout.

=============================  ==================  ==================
Figure                         Run 03              Run 04
=============================  ==================  ==================
pins over the slew limit       8                   0
worst slew, ss (ns)            0.746               0.475
setup slack (ns)               0.312               0.309
hold slack (ns)                0.105               0.108
standard-cell area (um^2)      296,490             297,460
wire length (mm)               1,347               1,346
=============================  ==================  ==================

The worst slew of run 04 was read with sign-off's own SPEF and the test
ports free. It is at ``load_slew15681/A``, an ECO buffer on the
``a22o_1`` net. The legalizer found no free site near it and moved it
101.8 um, so it keeps only 5% of the limit in hand against the 10% that
the repair aimed at.

5 Not checked
=============

``drc`` and ``lvs`` were run once on the final GDS as ``be2_decks``, and
both passed (10 of 10 LVS items, 3 of 3 DRC items, density not checked).
No whole sign-off run was made on this layout, so the bench, power, IR and
equivalence checks stand on run 03, and the ECO's hold buffers are not
yet in a gate-level simulation. The routed picture was not renewed,
because the changes are a few hundred cells and nets and do not show at
its scale.
