.. ===========================================================================
.. 20_spare_trials.rst: spare rules and the metal-only revision B
.. ===========================================================================

===================================================
Run 20: spare-cell rules for a metal-only stepping
===================================================

1 Result
========

Revision B was taken in metal and via layers alone on a revision A base
that holds spare cells, after three rules for the spares, a setup reserve
and several versions of the ECO stage's mapping. The rule and stage of try
k are those of release 2.0 (run 21). Each trial rebuilt revision A from
the current scripts in ``build/`` and ran the ECO stage on it. The
changed-path slack comes from the ECO stage's own extraction at the slow
corner (``eco_b.summary``), before the change on revision A and after it
on revision B. Table 1 gives the trials in order.

====  =================================  ===================================  =======  ===========  =====
Try   Spares in revision A               ECO mapping                          Before   After        Slew
====  =================================  ===================================  =======  ===========  =====
a     islands, 1.5%, 2 mux2 each         nearest spare to each register,      0.602    -2.973       52
                                         one nor2 select for all bits
b     the same                           select driven by a spare buf_8       0.602    -2.084       53
c     the same                           cut on any net of the register's     0.602    -2.338       31
                                         repeater chain
d     the same                           a whole form in one island, local    0.602    -1.386       51
                                         selects, weak drivers not tapped
e     islands 1%, and a bank of 16 mux2  the same                             0.182    -1.406       36
      beside each control unit
f     e, and 1.0 ns of setup reserved    the same                             1.641    -0.511       25
      at Dw and a3_invalid
g     the same                           each island taps a flag once,        1.641    -0.165       39
                                         through a spare buffer
h     banks of 16 nand2_4 and nor2_4     NAND and NOR forms first             1.380    -1.019       24
i     banks of 16 mux2, 4 each of        multiplexer with the old value on    1.726    +0.148       8
      nand2_4, nor2_4, inv_4             its select, forms in order of
                                         preference
j     the same                           ``a3_invalid`` on revision A's net   1.726    +0.156       0
                                         for GUARD
k     banks in two halves, 1.5 ns        clock wires grown by their rule's    1.476    +0.576       0
      reserved at the guard flags        spacing, repeaters after a cut
                                         counted, weak nets tapped within
                                         80 um
====  =================================  ===================================  =======  ===========  =====

2 Causes and fixes
==================

The first rule spread 27 islands over the logic in proportion to its
cells. The three islands within 200 um of ``Dw`` held six multiplexers,
so nine of the fourteen bit gates went 160 to 407 um from their
registers (try a). A mux2_2 at 318 um drove 0.109 pF back to ``dw_q[8]``
in 1.35 ns, and one nor2_2 select with ten loads spread over 400 um took
2.3 ns unbuffered and 1.7 ns through a buf_8 (tries a and b). Cutting the
repeater chains let a spare serve the far end of a path (try c), and
building each form in one island with local selects removed the long
select net (try d), but the islands near any one point still held too
few gates.

The second rule kept the islands at 1% and added a bank of 38 cells
beside the registers of each control unit, sized for a new next value of
a 16-bit field. The bank of ``dtu_addr`` took most of the change, but the
rebuilt base left 0.18 ns at ``a3_invalid`` and 0.66 to 1.0 ns at ``Dw``
(try e). Two levels of spare logic and their wires need 0.9 to 1.3 ns,
so revision A's layout now reserves 1.0 ns of setup at those registers
(section 15.2 of the specification), which left 1.6 to 2.4 ns (try f).

The rest was the mapping. A multiplexer's select path takes 0.9 ns at the
slow corner, against 0.35 to 0.45 ns from a data input, and the flags
arrive last, so the old value now drives the select and the flags the
data inputs (try i). Every tap on the flags' repeaters had slowed them by
0.3 to 0.45 ns and pushed their slew over 0.5 ns (tries f and g), so each
island takes a flag once through a spare buffer, and nets driven by logic
are never tapped. With NAND and NOR forms first, the bank ran out of NOR
gates and the stage fell back on islands 300 to 600 um away (try h), so a
form is now taken only when no island can take a form before it. The
last slew misses were on the Q pins of ``below_q`` and ``above_q``,
sdfrtp_1 cells whose scan wire already ran far, and ``a3_invalid`` now
takes the net that revision A forms for GUARD instead (try j).

3 Review of try j
=================

A second review of the changed rule (DTU design review, section 5, Table
5) found that the guard flags, not the old values, bind once the change
is in: the worst path to every bit of ``Dw`` ran from the flag nets
through a buffer, a select gate and the multiplexer, 1.68 ns to
``dw_q[3]``, and the flag registers had kept 1.75 and 1.85 ns by chance.
It also found that the held clock nets had lost their non-default
spacing in the ECO session, so changed nets ran beside clock wires at
minimum spacing and the mean ``clk`` latency rose by 42 ps. Try k reserves
1.5 ns at the flag registers, splits each bank in two so that the flags
of ``dtu_addr`` have half a bank beside them, grows held clock wires by
their rule's extra spacing, counts the repeaters between a cut and its
register, and taps a weak driver only close by. Before the change the
flag registers had 2.53 and 2.58 ns, and after it the mean ``clk``
latency of revision B is within 4 ps of revision A's.

4 Result of try j
=================

The change took 29 spares (13 multiplexers, 3 buf_8, 2 inv_4 and 2 nor2_4
of the ``dtu_addr`` bank among them), added, removed, resized and moved no
cell, fill included, and routed 52 changed nets with every other net held.
Seven signal nets over used spares were moved by the router. The router
left no violation and no antenna violation. Sign-off's checks on it
(``--only frozen,slack,electrical,antenna,routing``) passed: setup
+0.240 ns, hold +0.053 ns, ``cells_added`` to ``cells_moved`` 0,
``nets_rerouted`` 59, ``base_layers`` kept.

.. code-block:: text

   before     slow        changed paths setup    1.726 at u_addr.a3_invalid$_DFF_PP0_/D
   after      slow        changed paths setup    0.156 at u_addr.dw_q[3]$_DFF_P_/D
   after      slow        setup    0.065  tns     0.000  hold    0.328
   after      fast        setup    1.459  tns     0.000  hold    0.056
   after      all         slew 0  capacitance 0  fanout 0 over their limits

5 Not checked here
==================

The trials were not signed off as a whole. The bench, coverage, mutants,
equivalence, power, drop, DRC and LVS of the spare base and of revision B
come from the run that signs off release 2.0 (run 21). The patch names a
net of revision A's netlist (the GUARD input of ``guard_sticky``), so a
base that synthesis maps otherwise stops the ECO stage with an error, and
the patch must then be written again. No base of the final rule was built
without the reserve, so its cost to revision A is not measured.
