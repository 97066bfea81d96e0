.. ===========================================================================
.. channels.rst: channel and pin-access decisions of the dtu layout
.. ===========================================================================

==============================
DTU channels and pin access
==============================

1 SRAM pins
===========

Each ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.46 um) has its pins
on all four edges. Table 1 gives them for the unrotated macro (``N``),
with positions measured from its lower left corner.

=====  ======  ==================================================================
Edge   Layer   Pins
=====  ======  ==================================================================
south  met4    ``din0[7:0]`` (x 89 to 129), ``addr0[2:0]``, ``wmask0``, ``dout0[7:0]``
west   met3    ``addr0[9:3]`` (y 143 to 185), ``csb0``, ``web0``, ``clk0`` (y 42 to 51)
north  met4    ``dout1[7:0]`` (x 128 to 303), ``addr1[2:0]`` (x 373 to 384)
east   met3    ``addr1[9:3]`` (y 55 to 99), ``csb1``, ``clk1`` (y 396 to 399)
=====  ======  ==================================================================

The read port's data and low address bits are therefore on one edge and
its clock, select and high address bits on the edge next to it; the write
port's likewise on the two others.

2 Orientation
=============

The orientations of the DTU block specification (section 9.2) follow from
table 1:

- The south row (``N``) and the north row (``FS``) both turn ``dout1`` and
  ``addr1[2:0]`` to the central channel, where the capture registers and the
  address generator stand. The 48 bits of read data per clock that must
  reach their capture registers in half a cycle never leave the channel.
- Columns 1 and 3 are mirrored (``FN`` and ``S``). Columns 0 and 1, and 2 and
  3, then face each other across a 60 um channel with their read-port side
  pins (``addr1[9:3]``, ``csb1``, ``clk1``), so one channel serves two macros'
  read addresses, and ``clk1`` of both lies next to the central channel.
- Columns 1 and 2 face each other with their write-port side pins, and the
  write data (``din0``) of every macro lies on the outer edge, toward the 40
  um north or south strip.

3 Channels
==========

Table 2 lists the channels, with their widths from run 02.

======================  ========  ===============================================
Channel                 Width     Carries
======================  ========  ===============================================
central                 157.1 um  read data, low read address, capture registers,
                                  address generator, align and FIR logic
column, between pairs   60 um     high read address bits and selects (0-1, 2-3),
                                  write address bits (1-2); repeaters only
west of column 0        40 um     write address of column 0
north and south strips  40 um     write data and low write address of every macro
east region             218.0 um  rotators, sine tables, output stage, control
======================  ========  ===============================================

Strips and column channels carry soft placement blockages, so the placer
leaves them to repeaters; through global placement they are hard, because
timing-driven placement otherwise pulls registers into them. Signals route
on met1 to met4 only, and the macros block those layers over their bodies,
so every connection between the west input stage, the banks and the east
region runs in these channels.

4 Pin access
============

The edges of the macros that face the central channel lie 0.8 um into a
6.9 um global-route cell, which keeps that cell open for the pins on the
edge. Every SRAM input pin carries an antenna gate area in the run-time
copy of the macro's LEF, which the kit's LEF leaves out, so the router's
antenna repair protects them.

5 Decisions left open
=====================

The central channel came out at 157 um instead of the planned 277 um,
because the core was sized from the measured cell area. The first global
route found its met1 the most crowded layer (run 02); the clock-tree and
routing runs record whether it routes clean.

6 Spare cells
=============

Revision A's base holds 14 islands of 15 spare cells over the logic and
a bank of two halves of 22 beside the registers of each control unit (DTU
specification, section 15). Islands stand at the centres of the logic of
150 um tiles, in the central channel near the middle of its height and in
the east region near the middle of its width, never in the strips and
column channels. The halves of the ``dtu_addr`` bank stand inside its
fence, in two rows each, west and east of the middle of its registers,
where placement density is held at or below 50% so that the bank and a
change's wires find room.
Spare cells have tied inputs and open outputs in the base, so the router
was free to run met1 over their pins.

7 Revision B
============

Revision B changes metal and via layers only. Its gates are spare cells
of revision A: multiplexers and selects of the two halves of the
``dtu_addr`` bank for most bits of ``Dw`` and the invalid flag, and a few
cells of the nearest channel island for the rest, each on the net of the
register's repeater chain that lies nearest to it. Only the changed nets
were routed, on met1 to met4. Every other net was held as a special net
with its wires, the clock tree's grown by its rule's extra spacing, so the
router routed around it, except that signal nets with li1 or met1 over a
used spare's pins could give way; the run record names those that moved.
The clock tree, the supply grid, fill, taps and decap are those of
revision A. Counts and slacks are in the run record of release 2.0.
