.. ===========================================================================
.. integration.rst: notes for placing dtu in the correlator chip
.. ===========================================================================

=====================
DTU integration notes
=====================

1 Block
=======

``dtu`` is a hard block of the correlator chip, one per station. It is
delivered as a placed and routed layout with its GDS, LEF abstract, timing
views, netlist, parasitics and constraints. Its ports and registers are
given in the DTU interface and register reference; the architecture in the
DTU block specification.

2 Outline and pins
==================

The core is 2,260.3 x 1,131.5 um (DTU block specification, section 9.1).
Pins lie on three edges, as table 1 gives. No pin lies on the south edge.

=====  ===========================================================================
Edge   Pins
=====  ===========================================================================
west   ``smp_data``, ``smp_valid``, ``smp_epoch``
east   ``out_data``, ``out_valid``, ``out_invalid``, ``out_epoch``
north  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` above
       the channel between columns 1 and 2; ``hclk``, ``hresetn`` and the AHB-Lite
       ports above the east region
=====  ===========================================================================

Signals use met1 to met4 only. Met5 over the block is left to the chip's
power straps.

3 Power
=======

The block's grid ends in horizontal met5 straps across the whole core,
over the SRAMs too. The chip's straps are expected to continue these at
both the west and east edges, where the block's static IR-drop figure
assumes its supply enters (``power.sources`` in the sign-off
configuration). The block's limit is 3% per rail at 1.8 V with each SRAM
taken at 6 mW; the drop up to the block's edge belongs to the chip.
Supply nets are ``VDD`` and ``VSS``; the SRAMs' ``vccd1`` and ``vssd1`` are
joined to them inside the block.

4 Clocks and resets
===================

``clk`` and ``hclk`` are asynchronous to each other. ``clk`` must run at its
rated period, 12.5 ns (80 MHz) or 10 ns in ``dtu-100`` (section 10), and
``hclk`` at a period of 20 ns (50 MHz) or longer, which only adds slack to
the paths that ``hclk`` times. Other clocks are not supported. The command
handshake neither hangs nor lets a refused command act at any ``hclk``
period from 20 ns up (DTU block specification, section 7), and its
directed bench runs it at 20, 50 and 97 ns. It needs ``clk`` to be the
faster clock, because the sample side must see SRST, which can last a
single ``hclk`` period, before it takes a new request.

Each clock has its own tree inside the block, rooted at its pin. The port
budgets in table 2 are measured from the mean clock arrival at the block's
port registers, so the chip's clock tree must deliver each clock to the pin
with its own insertion delay accounted for.

===================  ==========================================================
Ports                Budget outside the block
===================  ==========================================================
``smp_*``            input valid 5.0 ns after the ``clk`` edge, at the latest
``out_*``            5.6 ns of the period are taken outside
AHB-Lite (``h*``)    10 ns each way on ``hclk``
``scan_*``           10 ns each way in both modes
===================  ==========================================================

``rst_n`` may be asserted at any time and is released inside through a
two-stage synchronizer: ``smp_*`` are taken from the third ``clk`` edge
after its release. It must be held low for at least 1.12 ns, the minimum
pulse width of the reset pin of the flip-flops in the reset synchronizers
(``sky130_fd_sc_hd__dfrtp_1`` in the netlist, ``sky130_fd_sc_hd__sdfrtp_1``
in the layout) at the slow corner (ss, 1.60 V, 100 C) and the block's slew
limit of 0.5 ns. Every pulse at least that long resets the whole sample
domain and ends a COMMAND in flight as Interface, table 6 gives.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, because the slave takes the first transfer after it. Either reset
may be applied alone; the other domain keeps running.

5 Scan
======

Every flip-flop is on one of eight chains: ``scan_in[k]`` to ``scan_out[k]``,
chains 0 to 6 clocked by ``clk`` and chain 7 by ``hclk``. Shift runs at 25
MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the
two reset synchronizers and keeps the SRAMs deselected, so their contents are
not tested by scan. Each chain starts behind an AND of ``scan_in[k]`` and
``scan_en`` and ends in an AND of its last flop and ``scan_en``, so
``scan_out`` is 0 while ``scan_en`` is low and the first bit of an unload
appears once ``scan_en`` is high. The first and last flop of every chain
lie about 0.5 mm from the scan pins. The chains include the spare flip-flops of
section 8, which shift like any other and hold 0 in functional mode;
chains 0 to 6 hold 511 or 512 flops and chain 7 holds 636.

6 Latency for station alignment
================================

An output word leaves 11 ``clk`` cycles after the input word of the same
slot, whatever the programmed delay, and ``out_epoch`` marks the word whose
input slot carried ``smp_epoch``. Four stations with different delays are
therefore aligned by their ``out_epoch`` flags alone.

7 Metal density
===============

The block is not filled for metal density. Its GDS holds the cells, wires
and macros of the layout and no fill shapes on any layer. Free sites in the
standard-cell rows hold the kit's filler cells (``fill_1`` to ``fill_8``)
and decap cells, which only continue the wells and supply rails of the rows.
The block's DRC sign-off runs without the density rules.

Density fill and its check therefore belong to the chip integrator at the
top level, where the fill can take the neighbouring blocks and the chip's
met5 straps into account.

8 Revisions
===========

Two revisions are delivered, with the same outline, pins, macros, clock
tree, power grid and base layers. Revision B is a functional ECO on
revision A's routed layout in metal and via layers alone (DTU block
specification, sections 13 and 15): every cell, fill, taps and decap
included, stands where revision A has it, and the change uses spare cells
of revision A. A second stepping therefore needs new masks for metal and
via layers only. Table 3 gives what differs at the ports and registers.

=====================  ==============================  ==================================
Item                   Revision A                      Revision B
=====================  ==============================  ==================================
ports                  as listed in the interface      the same
                       reference
ID register            ``0x4454_0008``                 ``0x4454_0108``
guard event            sticky GUARD bit only; the      GUARD bit; the read is held at the
                       read goes on at the computed    violated bound and every word of
                       window                          the slot carries ``out_invalid``
=====================  ==============================  ==================================

Revision A holds about 400 spare cells for later steppings: islands over
the logic and a bank beside each control unit, with tied inputs, open
outputs and spare scan flip-flops on gated clock leaves. They draw
leakage only, and the idle power figures include them. A stepping that
uses them keeps the block's outline, pins, abstract and power grid.

In revision A, ``out_invalid`` marks only words whose window touches an
invalid input stretch, and a word read during a guard event may carry old
or overwritten data without a flag; software must watch GUARD. In revision
B, the correlator array may treat ``out_invalid`` as the only flag it
needs: a word read during a guard event is flagged, and its ``out_data``
is not specified. The use of the flag for guard events needs the
correlator array's agreement before revision B is taken.

9 Scan timing at the chip
=========================

Each corner has two Liberty models of the routed block, one for each mode,
written with that corner's parasitics and the mode's constraints (table 4).
The chip times functional operation with the first and scan shift with the
second.

==========================  ========================  ==========================
Corner                      Functional mode           Shift mode
==========================  ========================  ==========================
slow (ss, 100 C, 1.60 V)    ``dtu_slow.lib``          ``dtu_shift_slow.lib``
typical (tt, 25 C, 1.80 V)  ``dtu_typical.lib``       ``dtu_shift_typical.lib``
fast (ff, -40 C, 1.95 V)    ``dtu_fast.lib``          ``dtu_shift_fast.lib``
==========================  ========================  ==========================

The functional models have no arcs on the scan ports, since the scan
port gates hold them constant while ``scan_en`` is 0. The shift models
have setup and hold arcs on ``scan_in`` and clock-to-output arcs on
``scan_out`` for each chain's clock (run 25). The two models of a corner
also differ at ``rst_n``. In shift mode ``test_mode`` bypasses the reset
synchronizer, so ``rst_n`` reaches the register clears directly and its
recovery arc to ``clk`` is that of a plain register. In shift mode the
scan ports are timed against 10 ns of the 40 ns period outside the block
on each side (table 2).

``scan_en`` and ``test_mode`` are held constant by the constraints of
both modes, so neither model has arcs on them. ``test_mode`` must stay
high for the whole test. ``scan_en`` toggles between shift and capture,
and the project's scan enable check times it on the routed block with the
budget of the other shift-mode ports, against the mean clock arrival of
each domain's registers. Table 5 gives the slacks from the check on the
layout of run 34.

=======  ==========================  ==========================  =========
Corner   Setup, A and B (ns)         Hold, A and B (ns)          Endpoints
=======  ==========================  ==========================  =========
slow     +14.692 and +14.687         +1.868 and +1.862           4,348
fast     +17.908 and +17.906         +0.676 and +0.674           4,348
=======  ==========================  ==========================  =========

The ``hclk`` tree is about 1.9 ns shorter than the ``clk`` tree at the
slow corner. With the edges of both clocks aligned at the ports in shift,
one ``scan_en`` edge meets the budgets of both domains when it falls
between the mean ``clk`` arrival and 10 ns after the mean ``hclk``
arrival, a window of about 8.1 ns that the slacks of table 5 widen.

10 Speed grade dtu-100
======================

``dtu-100`` is the same block, revision A's RTL, closed at a 100 MHz sample
clock (DTU block specification, section 16). It has revision A's outline,
pins, macros, power grid structure and spare-cell rule, its own placement,
clock tree and routing, and its own hand-off views in ``build/g100/views``
(``make g100-handoff``), with the same file names as revision A's. Its
timing models are written at a 10 ns ``clk`` and the same port budgets in
nanoseconds, so a chip that runs ``dtu-100`` must read these views, not
revision A's. Each SRAM is taken at 7.5 mW for the grid and power figures.

11 Derivative dtu-2k
====================

``dtu-2k`` is revision B's function with the delay buffer on four 2 KB
SRAMs (DTU block specification, section 17), a block of its own with its
hand-off views in ``build/d2k/views`` (``make d2k-handoff``), under the
same file names as revision A's. Its ports, register map and ID register
(``0x4454_0108``) are revision B's, so software cannot tell the two apart.
Table 6 gives what differs from revision B at the chip.

==========================  ==================================  ==================================
Item                        Revision B                          ``dtu-2k``
==========================  ==================================  ==================================
die                         2,268.16 x 1,153.28 um              1,750.76 x 1,112.48 um
core                        2,257.7 x 1,131.5 um                1,740.64 x 1,101.60 um
SRAMs                       eight 1 KB, 6 mW each               four 2 KB, 9 mW each
``clk``, ``rst_n``, scan    above the channel between           above the channel between
pins                        columns 1 and 2                     columns 0 and 1
supply points               ``dtu_base_power.toml``             ``dtu_2k_power.toml``
scan chains                 seven ``clk`` chains and one        seven ``clk`` chains of 521 and
                            ``hclk`` chain                      522 flops, one ``hclk`` chain of
                                                                635
==========================  ==================================  ==================================

Samples still enter on the west edge beside the central channel, outputs
leave on the east edge, and the AHB-Lite group and ``hclk`` lie on the
north edge above the east region. Signals use met1 to met4, and met5
carries the block's supply straps.

The macros stand in two columns and two rows with their read data pins
facing the central channel. The 2 KB macro's read address pins lie on
three edges: ``addr1[1:0]`` beside the read data, ``addr1[6:2]`` at the far
end of the side edge and ``addr1[8:7]`` on the write-port edge. Both
columns therefore turn their read-port side edges to the one column
channel between them, 60 um wide, and the wires to ``addr1[8:7]`` share
the 40 um write strips with the write data. The south macros' top edge
lies 0.4 um into its global-route cell, not 0.8 um as for the 1 KB
macros, because the 2 KB macro's obstruction would otherwise close that
cell's vertical tracks under its 32 read data pins. These channels and
strips take only repeaters, and nothing of the chip may be routed over
the block below met5.

11.1 Power of dtu-2k
--------------------

From release 5.0 each of the eight SRAM ports of ``dtu-2k`` has a clock
gate of its own, so a macro's ``clk0`` pulses only on the clocks that write
it and its ``clk1`` only on those that read it: one bank is written and
two are read on a full-load clock, and none while the input is invalid.
The model's second-order terms and the upper bits of ``p``, ``d1`` and
``g1`` are clocked only when they change, and each bank has a write data
register of its own. None of this is visible at the ports, in the
register map or in the timing views, and ``scan_en`` opens every gate as
before. In a test mode the chip selects hold every port gate closed, so
the SRAMs take no clock edge in capture. Table 7 gives the power that the
chip sees on the workload run at the typical corner, from the release
build (run 34), with each SRAM taken at 9 mW as the limits do.

==========================  =================  =================
Power (mW)                  Release 4.0        Release 8.0
==========================  =================  =================
full load, whole block      87.48              74.04
full load, SRAMs            53.76              42.71
full load, standard cells   33.73              31.33
idle, standard cells        4.95               3.82
idle, whole block           41.02              39.89
==========================  =================  =================

The static IR drop check still takes each SRAM at 9 mW on every clock, so
it does not follow the lower SRAM power. The supply points and grid are
those of release 4.0.
