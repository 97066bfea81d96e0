.. ===========================================================================
.. specification.rst: DTU block specification and implementation plan
.. ===========================================================================

=======================
DTU block specification
=======================

1 Design
========

``dtu`` is the station delay and fringe-rotation unit of the correlator. It
takes one station's 2-bit real samples, eight per 80 MHz clock, delays them
by a programmed, slowly varying delay, interpolates each sample to 1/16 of a
sample period, rotates it by the fringe phase and delivers eight complex
samples (4-bit I and Q) per clock. The delay buffer is eight
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros used as four bank pairs and holds
32,768 samples (51.2 us at 640 MS/s). Software loads cubic delay and phase
polynomials over an AHB-Lite slave on the 50 MHz fabric clock.

The block is implemented flat in sky130hd, as one level. The ports,
registers and everything seen at them are given in the DTU interface and
register reference (called "Interface" below); this document gives the
architecture, the derivations and the physical plan.

2 Clocks, resets and modes
==========================

Table 1 lists the clocks. They are asynchronous to each other, and no clock
is generated inside the block.

=========  ===========  ==========  =================  ==================================
Clock      ``func``     ``shift``   Setup / hold unc.  Sinks
=========  ===========  ==========  =================  ==================================
``clk``    12.5 ns      40 ns       0.375 / 0.05 ns    datapath, model, 16 SRAM clock pins
``hclk``   20 ns        40 ns       0.6 / 0.05 ns      AHB slave, staging registers
=========  ===========  ==========  =================  ==================================

In the derivative ``dtu-2k`` (section 17) ``clk`` reaches eight SRAM clock
pins, those of four 2 KB macros.

``rst_n`` enters the ``clk`` domain through a two-stage reset synchronizer
(asynchronous assertion, synchronous release). A second reset synchronizer
clocked by ``hclk`` produces the sample-domain reset status; because its
assertion is asynchronous to ``hclk``, it passes a two-stage ``dtu_sync``
before any AHB logic uses it. ``hresetn`` resets the AHB slave directly: the
AHB-Lite master releases it synchronously to ``hclk``, and a synchronizer
would make the slave miss the first transfer. It is timed as an ``hclk``
input.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and
both clocks run at 25 MHz. ``test_mode`` bypasses the two reset
synchronizers and holds every SRAM chip select inactive; ``scan_en`` opens
every clock gate.

3 Units
=======

Every unit is one SystemVerilog module. The SRAM, the clock gate, the
synchronizer and the reset synchronizer stand behind the wrappers
``dtu_sram``, ``dtu_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``, test enable
``scan_en``), ``dtu_sync`` and ``dtu_reset_sync``. Table 2 lists the units
with the cell estimate of the plan and the count of each unit synthesized
alone at the slow corner.

===================  ========================================================  =====  ======  ========
Unit                 Function                                                  Clock  Plan    Measured
===================  ========================================================  =====  ======  ========
``dtu_ahb``          AHB-Lite slave, register file, staging registers          hclk   3,000   1,087
``dtu_cdc``          command handshake, status synchronizers, snapshots        both   300     252
``dtu_timebase``     48-bit sample count, load at epoch, epoch count           clk    400     429
``dtu_model``        two cubic generators, next-segment set, switch            clk    3,500   3,565
``dtu_lanes``        per-lane delay, window offset, FIR phase, NCO phase       clk    1,500   1,382
``dtu_write``        input register, write pointer, stretch list, SRAM port 0  clk    900     1,111
``dtu_addr``         integer delay, guard, read pointer, rows, window flag     clk    600     252
``dtu_bank`` x4      bank pair: two ``dtu_sram``, 16-bit capture register      clk    600     84
``dtu_align``        bank rotation and per-lane window select                  clk    2,500   1,470
``dtu_fir_lane`` x8  TAPS-tap, 16-phase polyphase FIR, requantized to 8 bits   clk    14,500  2,576
``dtu_sincos`` x8    8-bit phase to 8-bit sine and cosine                      clk    3,200   1,984
``dtu_rot_lane`` x8  two 8x8 multiplies, requantization to 4-bit I and Q       clk    6,800   3,184
``dtu_out``          output register and flags                                 clk    200     156
Total                                                                                 37,500  17,532
===================  ========================================================  =====  ======  ========

TAPS is the sizing parameter (``dtu_pkg``, 6 to 8). The plan took one tap in
all eight lanes at about 1,450 cells. With 2-bit samples and fixed
coefficients, however, a tap product is a choice among precomputed
constants, not a multiplier: the eighth tap adds about 1,100 cells in all
eight lanes, and TAPS 6 gives 19,671 logic cells, so no TAPS value comes
near the estimate. TAPS is set to 8, the nearest, and the planned size is
corrected to about 21,000 cells: the whole block synthesizes to 20,742
logic cells (run 01), more than the sum above because the units there were
built alone for area.

4 Pipeline and latency
======================

Table 3 numbers the rising edges of ``clk`` that carry slot ``m`` from the
input to the output. The latency limit is 14 edges beyond the programmed
delay; the pipeline uses 11 and keeps 3 for timing fixes.

====  ==========================================================================
Edge  Registers loaded for slot ``m``
====  ==========================================================================
E1    input register beside the west pins, valid and epoch flags, write pointer
      (= ``m``), sample count ``count(m)``
E2    SRAM port 0 (address, data, select of bank pair ``m mod 4``); model terms
      of slot ``m``; integer window delay ``Dw`` and guard flags, computed from the
      model's next value; stretch list after slot ``m``
E3    SRAM port 1 address of every bank pair, from ``W = m - Dw``; window invalid
      flag; lane offsets, FIR phases and NCO phases
E4    capture register beside each bank pair (read data follow the falling edge)
E5    bank rotation and lane window select
E6    FIR tap products
E7    FIR partial sums
E8    FIR sum and requantization to 8 bits; sine and cosine, looked up in parallel
E9    multiplier partial products
E10   multiplier sums
E11   requantization to 4 bits and output register beside the east pins
====  ==========================================================================

Because the guard keeps every window at least 64 samples old, the newest
word of a window was written well before E3, and the FIR's forward taps add
no wait.

The one-cycle path from the ``Dw`` register through the subtraction and the
row select to ``addr1`` of all eight SRAMs is fixed by the architecture: the
correlator array aligns stations on the latency, so the address cannot
take another stage.

5 Delay and phase model
=======================

5.1 Magnitudes
--------------

The formats follow from the Earth-rotation delay. With a baseline of at most
one Earth diameter (delay up to 42.5 ms) and the rotation rate 7.29e-5 rad/s,
the delay rate is at most 3.1 us/s, its acceleration 2.26e-10 s/s^2 and its
jerk 1.65e-14 s/s^3. One clock (``T`` = 12.5 ns) advances 8 samples. The
fringe phase follows the delay times the highest sky frequency served, 8.4
GHz. Table 4 gives the largest value of each term per clock.

=====  =============================  ===============================
Order  Delay (samples per clock^k)    Phase (turns per clock^k)
=====  =============================  ===============================
1      2.5e-5 (2^-15.3)               3.3e-4 (2^-11.6)
2      2.3e-17 (2^-55.3)              3.0e-16 (2^-51.6)
3      2.1e-29 (2^-95.3)              2.7e-28 (2^-91.6)
=====  =============================  ===============================

5.2 Error budget
----------------

A segment lasts at most 10 s, ``N`` = 8e8 clocks (``N`` = 2^29.6, ``N^2/2`` =
2^58.2, ``N^3/6`` = 2^86.1). The end-of-segment error must stay below 1/64
sample and 1/512 turn. A kept LSB ``e_k`` of the term of order ``k`` loses at
most ``e_k`` per clock by truncation, which grows to ``N e_0``, ``(N^2/2) e_1``
and ``(N^3/6) e_2`` at the end of the segment. Each source below is held under
2^-9 sample and 2^-12 turn, a quarter of the budget or less.

Table 5 gives the resulting formats (Interface, table 4) and their errors.

====  =======  ========  ========  ===================  =======================
Term  Visible  Kept LSB  Range     Truncation error     Quantization of visible
====  =======  ========  ========  ===================  =======================
P     2^-32    2^-39     0..65536  N 2^-39 = 2^-9.4     2^-32 (once)
D1    2^-52    2^-68     +-2^-5    2^58.2-68 = 2^-9.8   N 2^-53 = 2^-23.4
D2    2^-68    2^-96     +-2^-21   exact                2^58.2-69 = 2^-10.8
D3    2^-96    2^-96     +-2^-49   \-                   2^86.1-97 = 2^-10.9
F     2^-48    2^-48     0..1      N 2^-48 = 2^-18.4    2^-48 (once)
G1    2^-48    2^-72     +-2^-1    2^58.2-72 = 2^-13.8  N 2^-49 = 2^-19.4
G2    2^-76    2^-100    +-2^-29   exact                2^58.2-77 = 2^-18.8
G3    2^-100   2^-100    +-2^-53   \-                   2^86.1-101 = 2^-14.9
====  =======  ========  ========  ===================  =======================

The sum for the delay is below 2^-8 sample (1/256, limit 1/64) and for the
phase below 2^-12.5 turn (limit 1/512). The residues are the bits that a
plain 48-bit generator would shift out; without them the delay would drift by
0.09 sample and the phase by more than a turn over a 10 s segment. They add
7 + 16 + 28 + 24 + 24 = 99 flip-flops, which are always clocked.

The delay rate range of +-2^-5 sample per clock (+-3,900 us/s) is far wider
than the physical one, so a test can step the delay quickly. The phase rate
covers any fringe or offset frequency up to the Nyquist rate of the clock.

5.3 Lanes
---------

Lane ``l`` of a word lies ``l/8`` of a clock after lane 0, so it takes
``P + ((l * D1) >>> 3)`` at the common binary point (Interface, section 4.2).
``D1`` is signed and the shift is arithmetic: a logical shift of a falling
delay would move lane 1 by 8,192 samples.

5.4 Segment switch and time base
--------------------------------

The next-segment set (8 x 48 bits) and the 48-bit switch count are double
buffered. The switch is judged by the sign of the 48-bit difference between
a slot's sample count and the switch count, so the count's wrap after 5.09
days (2^48 samples at 640 MS/s) does no harm. To keep the 48-bit
comparison off the model's critical path, the comparison for slot ``m`` may be
made one slot early against ``S - 8``, with the time-base load value compared
in parallel.

The time base is a separate 48-bit count that an epoch marker can load. The
buffer is addressed and the stretch list indexed by the free-running slot
index ``m``, which a load never changes: a load that moved the write address
would deliver old words unflagged for a whole buffer length.

6 Delay buffer
==============

6.1 Placement of words
----------------------

Word ``m`` is written to bank pair ``m mod 4`` at row ``(m >> 2) mod 1024``. The
south SRAM of a pair holds samples 0 to 3 (``smp_data[7:0]``), the north one
samples 4 to 7. Port 0 writes, port 1 reads, so one pair can be written and
read in one clock. Only slots with ``smp_valid`` high are written.

6.2 Window
----------

Lane ``l`` needs samples ``i[l] - 3`` to ``i[l] + 4``. Since ``c[l]`` lies within
one of ``c[0]``, all lanes together need at most the 17 samples ``i[0] - 4`` to
``i[0] + 12``. ``Dw = (c[0] + 11) >> 3`` places ``8W`` between 4 and 11 samples
below ``i[0]``, so three words (24 samples) always hold them, and each lane's
first tap lies at window offset 0 to 16 (Interface, section 4.3).

Each clock reads the three words ``W``, ``W+1`` and ``W+2``. With ``o = W mod 4``,
bank pair ``b`` reads row ``(W >> 2) + (b < o ? 1 : 0)`` (mod 1024) and pair
``(o + 3) mod 4`` is not read. The align unit rotates the four captured words
by ``o``.

6.3 Read timing
---------------

Port 1 takes its address at E3 and delivers data after the falling edge
(0.36 to 0.51 ns after it in the typical view, 10% derate). The capture
register, within about 100 um of its pair's ``dout1`` pins, takes it at E4:
half a cycle less 0.56 ns remains for the wire.

6.4 Guard bounds
----------------

A window must have been written at least 64 samples (8 words) before it is
read and must still be in the buffer. At E3 for slot ``m`` words up to ``m``
are written, and word ``m + 1`` is being written. The newest window word is
``W + 2 = m - Dw + 2``. ``D_min`` = 64 + 24 = 88 samples gives ``Dw`` = 12 and a
newest word of ``m - 10``, 80 samples old. At ``D_max`` = 32,768 - 64 - 24 =
32,680 samples ``Dw`` = 4,086; the oldest word ``m - 4,086`` is overwritten by
word ``m + 10``, 9 words after the read. The check is a range check on
``d[0]``, not a distance taken modulo the buffer, so a delay beyond the buffer
cannot alias to a short one. It is made on the model's next value and
registered beside ``Dw`` at E2, so the one-cycle address path gains no gate.

6.5 Invalid stretches
---------------------

A single valid-since pointer flags far too much after a short dropout at a
large delay, and leaves windows past a falling edge unflagged. The list of
four stretches (Interface, section 4.4) flags exactly the windows that
touch a gap until a fifth gap arrives within the buffer span; merging the two
oldest then flags some good words between them, never the reverse. Slots are
kept as 16-bit indices; a closed stretch is dropped once it ends 16,384 slots
back, beyond the oldest word that any 16-bit delay can reach (8,195 words),
and an open stretch's start is held at that age.

7 Control crossings
===================

Software writes the staging registers (``hclk``), then COMMAND. A sequencer
on the ``hclk`` side takes the command word into ``cmd_q`` and, one edge
later, raises a request, which it holds until the acknowledge returns. The
request and the acknowledge each pass a two-stage ``dtu_sync``. In the first
``clk`` cycle in which its synchronizer shows the request high, the ``clk``
side decodes ``cmd_q`` and the staging registers (a qualified crossing). At
the end of that cycle it acts, raises the acknowledge and loads the result
bit and, for SNAPSHOT, the held counts. On the acknowledge the sequencer
copies the result and the counts, drops the request and ends the transfer.
The ``clk`` side drops the acknowledge when it has seen the request low, and
the handshake is free again (``hs_free``) once the ``hclk`` side has seen
both low and the ``clk`` side ready (below).

The sequencer (``hs_state``) waits in ``HS_IDLE``. The edge that ends the
first data-phase cycle of a COMMAND write, unless the AHB slave answers the
write itself (Interface, table 6, first three rows), moves it to
``HS_RAISE`` if the handshake is free, and to ``HS_QUEUED`` otherwise, from
where it moves to ``HS_RAISE`` at the first edge with the handshake free.
The edge that moves it to ``HS_RAISE`` also sets ``go``. The request rises
at the next edge, and ``HS_RAISE`` moves to ``HS_WAIT``, which ends on the
acknowledge. ``cmd_q`` follows the write data in every cycle in which the
handshake is free and neither ``go`` nor the request is high. The bus holds
the data phase of a waiting COMMAND, so ``cmd_q`` holds the COMMAND's word
at the edge that sets ``go``, and keeps it until the handshake has returned
to zero. The staging registers do not change while the request is high
either, because the COMMAND holds the bus until its outcome is known, and
after ``hresetn`` because a staging write waits (below).

The registers of the handshake are listed below with their clock and reset.

===========================  =====  =============  ==========================================
Register                     Clock  Reset          Role
===========================  =====  =============  ==========================================
``hs_state``                 hclk   ``hresetn``    sequencer, whose state gives the answer
                                                   to the AHB slave in the cycle that ends
                                                   the wait
``go``                       hclk   none           decision to raise the request
``cmd_q``                    hclk   none           command word decoded by the ``clk`` side
staging registers            hclk   none           set, switch count and load value
``req``                      hclk   SRST, synch.   request
``hs_free``                  hclk   SRST, synch.   handshake returned to zero
``hs_busy``                  hclk   none           copy of ``req`` that holds staging writes
``snap_count``,              hclk   ``hresetn``    COUNT and EPOCH
``snap_epoch``
``u_ack_sync``,              hclk   none           acknowledge and SRST synchronizers
``u_srst_sync``
``u_req_sync``               clk    none           request synchronizer
``rst_look``, ``rst_held``   clk    none           two stages that sample ``rst_clk_n``
``u_srst_back``              clk    none           synchronizer of SRST as the sequencer
                                                   sees it
``srst_noted``               clk    ``rst_look``,  SRST seen since the last reset
                                    synch.
``req_last``, ``settle``     clk    ``rst_held``,  edge detector of the request
                                    synch.
``ready``                    clk    ``rst_held``,  detector armed after its reset
                                    synch.
``u_ready_sync``             hclk   none           synchronizer of ``ready``
``ack``                      clk    none           acknowledge
``result_q``, ``lost_q``     clk    none           result of the command, and whether a
                                                   reset withdrew it
``hold_count``,              clk    none           counts taken by SNAPSHOT
``hold_epoch``
===========================  =====  =============  ==========================================

No register of the handshake on the ``hclk`` side, other than the
sequencer, has an asynchronous reset, and no register of the handshake on
the ``clk`` side has one. A reset asserts asynchronously and reaches its
registers at different times, so a register that samples one of them at
that moment can take a value that is partly old and partly reset. The
registers that the other clock domain or the bus answer reads (``ack``,
``result_q``, ``lost_q``, the held counts, ``req``, ``hs_busy`` and
``cmd_q``) therefore take no value from a register that a reset clears
along another path, with one exception below. ``make reset-paths`` checks
this rule on the elaborated RTL, and ``make reset-crossings`` checks that
the other domain reads no register with an asynchronous reset except
through a synchronizer.

SRST (``srst_seen``) clears ``req``, ``go`` and ``hs_free`` at an ``hclk``
edge, two or three edges after ``rst_n`` falls, and keeps them clear until
it ends, so the sequencer has seen SRST before a request can rise again.
``HS_QUEUED`` and ``HS_RAISE`` refuse a command when they see SRST, before
its request is raised, and leave LOST alone. ``HS_WAIT`` refuses it and sets
LOST (``cmd_aborted``) when SRST comes before the acknowledge, or when the
acknowledge comes with ``lost_q`` set. The acknowledge wins when both
arrive at one edge. The handshake registers have no other reset, so
``rst_n`` must be asserted after power-up (Interface, section 7).

``hresetn`` resets the sequencer, its answer, and COUNT and EPOCH, but no
handshake register, so a handshake that it cuts runs to its end. The
request stays high until the acknowledge and then falls, and the command
acts if ``go`` had been set. The sequencer, back in ``HS_IDLE``, gives no
response, and a cut SNAPSHOT leaves COUNT and EPOCH at 0, because the counts
are copied only in ``HS_WAIT``. A COMMAND taken after the reset waits in
``HS_QUEUED`` until the cut handshake is free. A staging write has to wait
as well, because the ``clk`` side may read the staging registers until it
acknowledges. While ``hs_busy`` is high the AHB slave therefore holds a
staging write with wait states and keeps the clock gates of the staging
registers closed. In normal operation ``hs_busy`` is high only while a
COMMAND holds the bus, and a staging write has no wait state.

``go`` is the one register through which the sequencer's decision, and
with it ``hresetn``, reaches the handshake. An ``hresetn`` that falls in the
setup window of the edge that would set it can leave it metastable. It then
has a whole ``hclk`` period to settle before the request, ``hs_free`` and
``cmd_q`` read it, and the command acts whole or not at all. ``cmd_q`` at
that edge takes the write data, whatever ``go`` becomes. An ``hresetn`` at
any later edge leaves the request to rise and fall as it would without it.

An answer ERROR means that the command has had no effect, at every
``hclk`` period allowed (DTU integration notes, section 4). A command
refused before its request is raised never reaches the ``clk`` side. A
request that SRST clears before the ``clk`` side acts on it cannot act
later, because the detector, once reset, arms only after it has seen SRST
and then the request low (below).

The ``clk`` side takes the result and, for SNAPSHOT, the held counts at the
edge where the command acts. They come from the time base, the model and
PENDING, which ``rst_clk_n`` clears asynchronously, so a reset that has
reached some of those registers by that edge but not others can spoil them.
This is the exception to the rule above, and the values are then
discarded. ``rst_look`` samples ``rst_clk_n`` at every ``clk`` edge, and
``rst_held`` is its second stage. ``rst_clk_n`` falls with ``rst_n`` and
rises just after the second ``clk`` edge after ``rst_n`` rises, so every
reset holds it low at two edges or more, and the path from the
synchronizer to ``rst_look`` is timed within one sample period. No command
acts at an edge where ``rst_look`` or ``rst_held`` shows the reset, and
from the third edge on the detector's own reset holds it off (below). From
the fall of ``rst_n`` a command can therefore act only at an edge where
``rst_clk_n`` is low. Its effects then do not reach the sample domain, which
is in reset, and ``rst_look`` shows the reset at that edge or the next. Two
edges after the action the ``clk`` side clears ``result_q`` and sets
``lost_q`` when ``rst_held`` or ``rst_look`` shows the reset at the action
edge or the next. This also withdraws a command that acted up to about one
``clk`` period before ``rst_n`` fell. The ``hclk`` side reads them on its
synchronized acknowledge, two ``hclk`` periods or more after the
acknowledge rises, and answers ERROR with LOST set without loading COUNT
and EPOCH. A command that is not withdrawn saw ``rst_clk_n`` high at every
edge from two before the action edge to the one after it, so its result
and counts come from a slot that the sample domain processed out of reset. It gets OKAY if its
acknowledge is seen no later than SRST, and ERROR with LOST set otherwise.
The reset then clears everything that the command set in the sample domain
(PENDING, the next-segment set, the armed load, GUARD and LATE).

The request synchronizer has no reset. The edge detector (``req_last``,
``settle``, ``ready``) is reset synchronously while ``rst_held``, the second
stage after ``rst_look``, is low, so the acknowledge takes no value that a
reset is clearing. SRST clears the request two or three ``hclk`` edges after
``rst_n`` falls, and the fall reaches the synchronizer through the
crossing's wire, which the constraints bound to one sample period, so a
request that rose just before the reset can reach it after the detector has
left its reset. A request that the sequencer decided before it saw SRST
can even rise after the sample domain's reset has ended, up to two
``hclk`` periods after ``rst_n`` fell. The detector therefore holds
``req_last`` high for three edges after its reset and until ``srst_noted``
is set, then arms once it reads the request low. ``srst_noted`` is cleared
while ``rst_look`` shows the reset and set when ``u_srst_back`` shows SRST.
The sequencer raises no request while it sees SRST and clears a raised one
at the next edge, and ``u_srst_back`` samples SRST one ``clk`` edge before
the detector reads the request. The detector therefore never reads the
rise of a request decided before the sequencer saw the reset. It then sets
``ready``, which reaches the sequencer through ``u_ready_sync``, and
``hs_free`` stays low until the sequencer has seen it. A request therefore
rises only while the detector is armed, and every request that rises acts.
The acknowledge has no reset and falls only when the ``clk`` side has seen
the request low. No state of the handshake waits for an event that a reset
can suppress, as long as SRST, which lasts one ``hclk`` period or more,
outlasts a ``clk`` period, so the handshake cannot hang at any ``hclk``
period allowed. Status bits reach ``hclk`` through ``dtu_sync``.

Crossings are constrained with ``set_max_delay -ignore_clock_latency`` of one
sample period (12.5 ns) and ``set_false_path -hold``; the raw resets reach
only their synchronizers.

8 Clock gating and idle power
=============================

Idle (input invalid, model running) must take at most 15% of the full-load
standard-cell power; the clock tree's own switching counts. Clock gates
near the root stop the data registers of the input stage, the SRAM clocks,
the capture registers and the align, FIR, sine, rotator and output stages.
The enable of the gate in front of a stage is the valid flag entering the
stage or held in it, so every edge that a word needs is given, the SRAM read
and capture edges among them. The pipeline starts on the first valid word
and flushes its last one.

At RTL freeze the valid, invalid and epoch flags, the write pointer, the
stretch list, the time base and the six running generator terms with their
residues (about 550 flip-flops) were always clocked. Since the pipeline
clock gate (section 8.2) the flags run behind that gate, and table 6 lists
what stays on the free clock. The third-order terms, the next-segment set
and the register file load only through enabled gates.

8.1 Idle activity after freeze
------------------------------

The first layout took 25.7% in idle (run 06). Three changes are planned
against the causes that the idle power table shows, each measured on a
routed layout with the same power runs:

- Clock structure. The ``clk`` pin stays above the channel between
  columns 1 and 2 (section 9.2), and every ``clk`` clock gate is placed in
  a cluster beside the root there. The root net drives the gates and one
  buffer for the always-running registers, and each gate output and that
  buffer get a tree of their own. The trees are then brought to a common
  latency by clock buffers inserted at the root of each shorter tree,
  below its gate where there is one, so that in idle only the cluster, the
  always-running tree and its few inserted buffers switch. The
  always-running registers of the model, the time base and the command
  crossing are kept together in the north-east corner, and the flags and
  the lower part of the write pointer beside the write ports.
- Activity. The lanes' delay and phase arithmetic takes the model's
  visible terms through an AND with the lane stage's enable, so its inputs
  stop while no valid word enters. The upper part of the time base and of
  the slot counter is clocked through a gate that opens on the carry of
  the lower part, or on a load, which sets both parts. The starts and ends
  of the stretch list load only through a gate enabled when a stretch
  opens, closes or is dropped. The held bit that stops an open stretch's
  age at 16,384 slots stays on the free clock, so a long idle still ages
  the open stretch. The window registers of ``dtu_addr`` (``Dw``, guard
  flags, slot and row bases) load only in a slot with ``in_valid`` high.
  None of this changes the model, which advances on every clock, or the
  latency.
- Both together, followed by what the table shows next.

The flow keeps the activity changes and the gate cluster under the pin,
with one tree built through the gates (``clock_gate_cluster`` = 2):
separate trees per gate, balanced by delay cells, raised full-load power
by 11 mW and missed setup (runs 08 and 10a). That left 17.9% in idle (run
11). The tree builder places each stage gate beside its registers, so the
trunk above the gates spans the whole pipeline band and runs in idle: 180
buffers and 24 mm of wire, of which 154 buffers serve the band's gates and
its 63 always-clocked flags rather than the model (run 13).

8.2 Pipeline clock gate
-----------------------

A fourth change gates that trunk at the root. One clock gate,
``u_pipe_gate`` in the top level, derives ``pipe_clk`` from ``clk`` with the
enable

    ``pipe_busy = in_valid | rd_valid | (|pipe_valid)``

which is high while any valid flag is set from E1 to E11. ``pipe_clk``
clocks every stage gate of the pipeline after the input register (SRAM
clocks, window registers, capture registers, lane, align, FIR, sine,
rotator and output stages) and the flags that run beside the words: the
E2 and E3 flags and bank rotation of ``dtu_addr``, the lanes' active flag
and the E4 to E11 flags of ``dtu_out``. The input register and the input
valid and epoch flags run on a gate of their own, ``u_in_gate`` on
``clk``, with the enable ``smp_valid | in_valid`` (section 16.3). Until
the 10 ns grade, ``pipe_busy`` also held ``smp_valid`` and the input
stage ran on ``pipe_clk``. Table 6 lists what stays on ``clk``.

=========================  ================================================
Unit                       Registers and gates on ``clk``
=========================  ================================================
``dtu_model``              running terms, residues, set and switch gates
``dtu_timebase``           lower count, load gates
``dtu_cdc``                command crossing and its hold gate
``dtu_write``              lower write pointer and its carry gate, stretch
                           count, open and held bits, stretch list gate
``dtu_addr``               CLEAR delay and GUARD status
``dtu_reset_sync``         reset synchronizer
=========================  ================================================

No register behind the gate changes while ``pipe_busy`` is low. Each stage
gate's enable is a valid flag that ``pipe_busy`` contains. With no valid
sample at the input and every valid flag low, each flag loads 0 and already
holds 0, since the invalid and epoch flags enter qualified by valid and
move in step with it. The bank rotation loads ``(slot - Dw) mod 4`` from
registers that load only in a slot with ``in_valid`` high, which opens the
gate on the following edge too, so the rotation it holds is the one it
would load. The gate therefore changes no output and no latency. In
``shift`` ``scan_en`` opens it, as every other gate.

The gate is placed in the cluster under the ``clk`` pin, and the tree
builder moves it to the central channel, two buffers below the pin. In
idle only that root, the gate's clock pin and the branches to the
registers of table 6 switch. The write pointer, the stretch list and
GUARD keep a branch to the write side, which the tree builder pads to the
latency of the gated trunk. In the routed layout of run 13 the part that
runs in idle holds 145 buffers and 13.3 mm of wire (180 and 24.1 mm
before), and idle takes 13.5% of full load.

9 Floorplan
===========

9.1 Outline
-----------

Utilization is the standard-cell area, taps included, over the core less
the macros and the soft-blocked strips and channels. It is measured after
placement of the scan netlist, region by region and in total. The core
follows from:

- SRAMs: 8 x 455.3 x 446.46 um = 1.626 mm^2, in two rows of four.
- Width: a 40 um channel west of column 0, four columns of 455.3 um, three
  60 um channels between them and the east region.
- Height: 40 um strips on the north and south edges, two macro rows and the
  central channel between them.
- Standard cells: about 0.50 mm^2 at 44% need 1.14 mm^2 of area that takes
  cells.

The plan assumed about 0.50 mm^2 of cells, which gave a core of about
2,500 x 1,250 um. The scan netlist measures 0.236 mm^2 (run 02), and the
outline follows from that figure. Table 7 gives the derivation, which the
floorplan stage prints.

======================================  ====================================
Quantity                                Value
======================================  ====================================
standard cells, scan netlist            236,098 um^2
row ends, endcaps and taps              4,158 um^2
tap share of free rows                  1.64%
area that takes cells                   (236,098 + 4,158) / (0.44 - 0.0164)
                                        = 567,195 um^2
blocked columns (macros and channels)   2,041.2 x 972.9 um
core height at 2:1                      sqrt((free + blocked) / 2)
                                        = 1,129.9 um
core, snapped to rows and sites         2,260.3 x 1,131.5 um
central channel                         157.1 um
east region                             218.0 um
======================================  ====================================

After placement the design may reach 53% in total: the start of 44%, up
to eight points of slew and load repair at the slow corner and 0.7 points
of spare cells (section 15). No region may pass 58%, so that the clock
tree and hold repair end below the 68% that routes cleanly on met1 to
met4.

9.2 Macro placement
-------------------

Column ``c`` (west to east) holds bank pair ``c``. The south row is placed
``N`` and the north row ``FS``, so both rows turn their ``dout1`` and
``addr1[2:0]`` pins to the central channel. Columns 1 and 3 are mirrored
(``FN`` and ``S``), so columns 0 and 1, and 2 and 3, face each other with
their read-port side pins, and columns 1 and 2 with their write-port side
pins.

Table 8 places the units.

=========================================  ===============================================
Region                                     Contents
=========================================  ===============================================
west end of the central channel            input registers and write pointer
under each column, central channel         that pair's capture register (region)
central channel between columns 1 and 2    ``dtu_addr`` and the ``Dw`` register
central channel, east of ``dtu_addr``      ``dtu_align``, then ``dtu_fir_lane``
east region                                ``dtu_rot_lane``, ``dtu_sincos``, output register
north-east corner                          ``dtu_ahb``, ``dtu_cdc``, ``dtu_model``, ``dtu_lanes``
strips and column channels                 write-path repeaters only (soft blockage)
=========================================  ===============================================

Samples enter on the west edge and leave on the east edge. On the north
edge the AHB group and ``hclk`` lie above the east region; ``clk``, ``rst_n``
and the scan ports lie above the channel between columns 1 and 2, so the
clock root sits at the centre of the array. Signals use met1 to met4; the
macros block met1 to met4 over their bodies, so every connection between
macros runs in the channels. Placement density around ``dtu_addr`` stays at
or below 50%, so that its bank of spare cells and the wires of a late
change find room there.

10 Power grid
=============

Met1 rails feed the rows. Met4 stripes run vertically in the standard-cell
areas and in every column channel. Met5 straps, which belong to the chip,
run horizontally across the whole core and over the macros, join the
macros' met4 rings, and are placed so that each write strip lies under one.
Supply enters at both ends of every met5 strap on the west and east core
edges. The static IR-drop limit is 3% per rail (54 mV at 1.8 V) with each
SRAM taken at 6 mW. The block is one level, so the whole 3% is its own.
The derivative ``dtu-2k`` takes each of its four 2 KB SRAMs at 9 mW, with
the same grid on its own outline (section 17).

11 Timing budgets
=================

The budgets are for the slow corner (ss, 1.60 V, 100 C) with 5% OCV (10% on
the SRAMs, which have only a typical view). A full adder or a 4:1 mux costs
about 1.2 ns there, so a stage holds about eight such levels.

Table 9 gives the budgets.

================================================  ====================================
Path                                              Budget
================================================  ====================================
``smp_*`` to input register                       12.5 - 5.0 - 0.375 = 7.1 ns
``smp_valid`` to ``GATE`` of ``u_in_gate``        7.1 ns less the gate's lead on the mean
                                                  register clock (about 1.9 ns) and the
                                                  latch setup
scan ports in ``func``                            no path, since ``scan_en`` gates both
                                                  ends of each chain (section 12)
input register to ``din0``/``addr0`` of column 3  one cycle (about 2 mm)
``Dw`` register to ``addr1`` of all eight SRAMs   one cycle, fixed by the architecture
``dout1`` to capture register                     half a cycle less 0.56 ns
output register to ``out_*``                      12.5 - 5.6 - 0.375 = 6.5 ns
``h*`` to register, register to ``h*``            20 - 10 - 0.6 = 9.4 ns
================================================  ====================================

The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
meets. They are listed as macro pins with that reason, and the constraints
set a realistic maximum transition.

The block is implemented as one level, so the sign-off timing of the
whole layout is already flat. No separate flat timing run across
partitions exists, because there are no partitions.

12 Test
=======

Every flip-flop is a scan flip-flop, in eight chains stitched by location
after global placement. Chains 0 to 6 hold the ``clk`` domain, balanced, and
chain 7 the ``hclk`` domain, so no chain changes clock. Each chain covers
a wedge of the die seen from the scan pins, and starts and ends at flops
taken from those nearest the pins. Each chain starts behind an AND of its
``scan_in`` and ``scan_en`` and ends in an AND of its last flop and
``scan_en``, so in ``func`` both ends are constant: ``scan_out`` holds the
RTL's low value and no functional path reaches a scan port. The ports'
functional budget of 10 ns from the sample clock leaves no time at the
10 ns grade (run 23). ``scan_out`` is therefore valid only while
``scan_en`` is high, and a stuck-at-1 fault on the enable pin of any of
the 16 gates cannot be observed. No chain ends on a synchronizer's first
stage. Clock gates pass the clock while ``scan_en`` is high.

13 Revision B
=============

13.1 Behaviour
--------------

Revision B holds the read position at the guard bound and flags the words
(Interface, section 4.3). Revision A reads on at the computed window and
only sets the sticky GUARD bit. Both revisions detect the event in the same
way: slot ``m`` is a guard event when ``d[0] < 16 x D_min`` (below) or
``d[0] > 16 x D_max`` (above), with ``d[0]`` the lane-0 delay of that slot.

Table 10 gives the guard position of each side, as the window delay that
revision B reads with. It is the ``Dw`` of the bound itself, so the window
does not jump when the delay crosses a bound.

=====  =======================  ==========================  =================
Side   Condition                Held ``Dw`` (words)         Newest word read
=====  =======================  ==========================  =================
below  ``d[0] < 16 x 88``       (88 + 11) >> 3 = 12         ``m - 10``
above  ``d[0] > 16 x 32,680``   (32,680 + 11) >> 3 = 4,086  ``m - 4,084``
=====  =======================  ==========================  =================

The decision is made for every slot on its own, with no hysteresis. The
first slot whose ``d[0]`` is out of range is the entry slot: its window and
every later one up to the exit are read at the held ``Dw``. The first slot
whose ``d[0]`` is in range again is the exit slot and is read at its
computed ``Dw``. Entry and exit therefore take effect on the clock that
reads the slot's window (E3), with no slot of delay, and the word leaves
eight clocks later. Every output word of a held slot carries
``out_invalid``; its ``out_data`` is not specified. The lanes still take
their offsets from the computed ``Dw``, so each offset stays within 0 to
16 and the align unit selects defined samples from the held window.

The cases that the testbench must cover follow from this rule:

- One-sample steps across a bound. Below: every ``d[0]`` from 16 x 87 + 1
  to 16 x 88 - 1 rounds to ``c[0]`` = 88 and ``Dw`` = 12, so the held and
  the computed windows are the same word, and only ``out_invalid`` changes.
  Above: the computed ``Dw`` just inside the bound is 4,086 as well.
- A segment switch. The first slot of the new segment takes its guard flags
  from the new ``P``, worked out when the set landed, so a switch can enter,
  leave or stay in a guard event at exactly the switch slot.
- An invalid stretch. ``out_invalid`` is the OR of the window flag, taken
  at the window actually read, and the guard flag.
- Resets. A sample-domain reset clears the registered flags and the model
  (``P`` = 0), so in revision B every valid slot after it is a guard event
  below, and its words carry ``out_invalid``, until a segment with a delay
  in range is loaded. ``hresetn`` alone does not change the flags or the
  held read. CLEAR clears GUARD, LATE and LOST and does not change the
  held read, which follows the delay alone.

The ID register gives revision 1 (``0x4454_0108`` with eight taps).

13.2 Implementation
-------------------

Revision A already registers the below and above flags beside ``Dw`` at E2
and carries an invalid flag from the address generator to the output. The
change puts the held value into ``Dw`` before that register, selected by
the two flags, and ORs the registered flags into the D input of the E3
invalid-flag register, beside the window flag of the same slot. The
one-cycle path from the ``Dw`` register to the SRAM address pins gains no
gate. The path from the model into the ``Dw`` register and the path from
the ``Dw`` register through the stretch compare to the invalid flag each
gain logic, and the select of the held value comes from the model's
compare, about 450 um from the ``Dw`` register, which arrives last.

The change is taken in metal and via layers alone on revision A's
signed-off routed database, with the spare cells, the setup reserve and
the revision-field ties of section 15. Table 11 gives the gates for each
bit of ``Dw``, as a multiplexer whose select is the old value, so that the
flags pass only its data inputs. The selects are built once in the bank
of ``dtu_addr``.

=====  ============  =====================================================
Held   Bits          Data inputs for old value 0 and 1
=====  ============  =====================================================
0, 0   0, 12, 13     0 and (not below and not above)
1, 1   2             (below or above) and 1
1, 0   3             below and (below or not above)
0, 1   1, 4 to 11    (above and not below) and (not below)
=====  ============  =====================================================

The invalid flag at E3 takes a multiplexer whose select is the net that
revision A already forms for GUARD, ``valid_q & (below_q | above_q)``,
and whose data inputs are the old value and 1. The ID's revision bit
moves from LO to HI of its tie cell. No cell is added, moved, resized or
removed, so no clock leaf or scan chain changes, the path from the
``Dw`` register to the SRAM address pins is unchanged, and ``[frozen]``
keeps ``base_layers``. In run 21 the change took 34 spares, 29 of them
from the ``dtu_addr`` bank, routed 59 changed nets and let 19 nets over
used spares move. Before it the changed registers had 1.476 ns of setup
at the slow corner and the guard flags 2.527 and 2.581 ns; after it the
changed registers have 0.576 ns (the ECO stage's own extraction).

14 RTL freeze
=============

The RTL was frozen at commit 9414e5b, after the first whole sign-off run
and the testbench's last finding (a command result cleared by a sample
reset). From then on an RTL change needs a reason from a report, a review
or a failing test, and coverage is part of every CI run.

Two changes were made after freeze with an idle power table as their
reason, and one for the spare-cell plan. The first, with the table of run 07, added the event-gated
registers and the isolated lane arithmetic of section 8.1 (run 09). It
raised the synthesized design from 20,667 to 20,942 logic cells. The
second, with the table of run 11, added the pipeline clock gate of
section 8.2 (run 13), with 20,742 logic cells in the signed-off layout
(run 14). The outline stayed as frozen, so the change moved
only the utilization, which the floorplan stage reports after each build.

A third change, with the review of the spare-cell plan as its reason
(DTU design review, section 5), put the revision field of the ID
register on eight tie cells (section 15.3), so that a stepping can change
it in metal. It changes no function and raised the synthesized design to
20,791 cells, eight of them ties.

A fourth change, with the routed trials of the 10 ns grade as its reason
(run 23, section 16.2), moved the input stage to a clock gate of its own
on ``clk`` and took ``smp_valid`` out of the pipeline gate's enable
(section 16.3). ``smp_valid`` had reached the gate at the root of the
tree, 0.71 ns too late at 10 ns. No register changes its cycle, and both
grades take the change.

Table 12 gives the figures that the outline and the limits take from the
frozen design (runs 01, 02 and 04).

======================================  ===============================
Figure                                  Value
======================================  ===============================
logic cells, synthesized                20,667
standard-cell area, synthesized         209,759 um^2
standard-cell area, scan netlist        236,098 um^2
standard-cell area, routed              about 297,000 um^2
core at 44% utilization                 2,257.7 x 1,131.5 um
die                                     2,268.2 x 1,153.3 um
die area                                2,615,824 um^2
======================================  ===============================

15 Spare cells
==============

A second stepping of the block must be possible in metal and via layers
alone. Revision A's base therefore holds spare cells, a setup reserve on
the registers that the known late change alters, and a tie cell for each
bit of the ID register's revision field. The spares are placed from the
logic and the control units alone, without regard to any particular
change.

15.1 Islands and banks
----------------------

The placement stage inserts the spares after global placement, before
scan stitching and timing repair, so that stitching, repair, the clock
tree and routing treat them like the rest of the logic. Two kinds are
placed.

- Islands spread over the logic. The free regions are cut into tiles of
  about 150 um: the central channel into 14 columns across its height,
  the east region into 8 rows across its width. Each tile receives
  islands in proportion to the synthesized logic cells placed in it
  (repair buffers of the placer are not counted), with the remainder
  carried from tile to tile, so that island cells make up 1% of the
  synthesized logic cells. Within a tile the cells are sorted along its
  long side and cut into equal slices, one for each island, and each
  island is placed at the centre of its slice.
- A bank beside the registers of each control unit: ``dtu_addr``,
  ``dtu_write`` and ``dtu_timebase`` on ``clk``, ``dtu_cdc`` and
  ``dtu_ahb`` on ``hclk``. A bank is sized for a new next value of a
  16-bit register field: one multiplexer for each bit and strong NAND,
  NOR and inverter gates to form its selects. It stands in two halves, at
  the centres of the unit's registers on either side of their median
  along the longer side of their spread, in two rows each, so that every
  register of the unit has half a bank near it. A half inside a fence
  joins the fence, and a half that would lie within 60 um of another
  moves towards the middle of the core until it does not.

Table 13 lists the cells of an island and of a bank half.

==========================  ======  =========  ================================================
Cell                        Island  Bank half  Connection in the base
==========================  ======  =========  ================================================
``nand2_2``, ``nand2_4``    2, 0    0, 2       inputs on the tie's LO, output open
``nor2_2``, ``nor2_4``      2, 0    0, 2       inputs on LO, output open
``inv_2``, ``inv_4``        2, 0    0, 2       input on LO, output open
``a21oi_2``, ``o21ai_2``    1, 1    1, 1       inputs on LO, outputs open
``mux2_2``                  2       8          inputs and select on LO, output open
``xor2_2``                  1       1          inputs on LO, output open
``buf_2``, ``buf_8``        1, 1    1, 2       input on LO, output open
``sdfrtp_1``                1       1          D on LO, RESET_B on HI, clock and scan as below
``conb_1``                  1       1          the tie of the island or half
==========================  ======  =========  ================================================

An island thus holds 15 cells and a bank half 22. The multiplexers take
the usual form of a late change, a new next value of a register selected
by a condition; NAND, NOR and inverters form the conditions and build
any other function; the buffers drive a changed net over a longer
distance or isolate a tapped one. The combinational spares and the two
tie nets are marked do-not-touch, so that repair neither sizes, buffers
nor removes them. In the signed-off build (run 21), 14 islands and 5
banks hold 430 spare cells, 2.1% of the 20,648 synthesized logic cells.

The spare flip-flops of an island take their clock from the gated leaf
net of the nearest flip-flop behind a clock gate, on ``hclk`` in an
island named ``ahb`` and on ``clk`` elsewhere; those of a bank take it
from a gated leaf of the unit's own registers. They therefore stop with
their neighbours in idle, and a change that uses one needs no new clock
buffer. Their scan enable is ``scan_en``, and the scan stitching joins
them to a chain by their place, as any other flip-flop. They are not
marked do-not-touch, since the tree builder stops on such a sink. Each
is an ordinary sink on an existing leaf net and is clustered with its
neighbours, so the tree builder has no reason to treat it differently.
The D input is tied, so a spare flip-flop shifts in ``shift`` and holds
0 in ``func``.

Islands are named ``spare_REGION_N``, with ``REGION`` one of ``channel``,
``east``, ``model`` and ``ahb``, and bank halves ``spare_UNIT_bank0`` and
``spare_UNIT_bank1``. An east tile takes the name ``model`` when the
registers of ``dtu_model``, ``dtu_lanes`` and ``dtu_timebase`` outnumber
the others in its slice, and ``ahb`` when those of ``dtu_ahb`` and
``dtu_cdc`` do. The placement stage writes each island and half, its
domain and its clock leaf to ``spares.rpt``.

15.2 Setup reserve
------------------

A multiplexer in front of a register, with the old value on its select,
costs 0.7 to 0.9 ns at the slow corner, and a flag that reaches it
through a buffer and a select gate about 1.2 to 1.7 ns. Revision A's own
layout had left 0.18 ns at ``a3_invalid`` and 0.66 to 1.0 ns at ``Dw``,
which no spare can carry (run 20). The layout stages of revision A
therefore read a constraint file of their own, ``dtu_eco_reserve.sdc``,
which raises the setup uncertainty by 1.0 ns at the clock pins of ``Dw``
and ``a3_invalid`` and by 1.5 ns at those of the guard flags
``below_q`` and ``above_q``, whose nets feed the selects. Sign-off and
revision B read the constraints without it, so the reserve appears as
slack in revision A.

The reserve serves the known late change alone. A register that a later
change would alter in metal needs about 1.5 ns of setup of its own, and
some registers of ``dtu_timebase`` and ``dtu_write`` have less, so such
a change there would need a reserve of its own or all layers.

15.3 Revision field
-------------------

The eight bits of the revision field (ID bits 15 to 8) come from eight
``dtu_tie`` wrappers, each around one ``conb_1`` cell. Synthesis keeps the
cells as written, so the read multiplexer keeps an input for each bit. A
stepping changes a bit by moving its net from the LO pin to the HI pin of
the same cell, which changes metal only.

15.4 Use in a stepping
----------------------

A change is written as a patch in terms of revision A's nets
(``eco/revb_metal.tcl``). For each changed register input it lists forms
of spare gates that give the new value, in order of preference, for a
cut on the register's own input net or on any net of the repeater chain
that feeds it alone, with the constants inverted behind an odd number of
inverters. The ECO stage takes the changed registers in the order of
their setup slack, tightest first, and gives each the cut, island and
form that add the least wire. The spare's output wire to its sink counts
three times, each repeater between the cut and the register 100 um, and
a form is taken only when no island can take one before it. Each island
builds the selects that its forms name once, and takes each signal from
a strong repeater through one spare buffer of its own, so that a signal
net gains one load for each island. A weak driver's net is tapped
directly and only within 80 um. A cell of the least drive (``_0``) is
never tapped or cut, nor is an inverting gate of drive 1 with stacked
inputs (AOI, OAI and their forms with inverted inputs, NAND and NOR of
three or more inputs). A spare drives its sink from at most 160 um, since a
``mux2_2`` at 185 um passed the slew limit (run 24). A cell that the
change leaves without loads stays in place, with its inputs on their nets, so that those nets
keep their wiring.

The forms take the guard flags from the nets of their registers' D and Q
values through repeaters, and GUARD, ``valid_q & (below_q | above_q)``,
from the net that revision A's logic forms for ``guard_sticky``. The
patch gives GUARD by its function of the three registers, not by a cell,
since synthesis of a rebuilt base may form it from other gates. Before
the stage, a signal finder evaluates with the cells' Liberty functions
every net within 8 gates of the registers' outputs or before the data
pin of ``guard_sticky`` whose cone holds at most 12 cells and no other
register or port. Of the nets that carry the function or its complement
it takes the one nearest that data pin, then the true polarity, the
smaller cone and the name, and it lists the others. A complement is
taken by a second form of ``a3_invalid`` with the multiplexer's data
inputs swapped. Where no island may tap the net, a third form builds
GUARD from the outputs of the three registers with two NOR gates and an
inverter. Where no net fits, the finder stops and names the
function and the nets it searched. The stage then checks every cell of
the evaluated cone, registers included, against revision A's DEF. In the
signed-off base (run 21) GUARD is the output of the o21a in front of
``guard_sticky``.

The stage routes only the changed nets. Every other net is made special,
with its wires as special shapes, so that the router keeps it and routes
around it. The wires of a net with a non-default rule, the clock tree's,
grow by the rule's extra spacing, so that new wires keep the spacing
that the tree was built with. A spare's unconnected pins lie under wires
that revision A's router was free to run there, so signal nets with wire
on li1 or met1 over a used spare may give way; the stage lists those it
moved. Clock nets never move. Antennas are cured by metal bridges alone.
The stage stops on any cell that the route adds, on a router or antenna
violation of a routed net, and where a cell of GUARD's cone differs
between revision A's netlist and DEF. The changed nets are then spliced
into revision A's DEF, so no cell is added, moved, resized or removed,
and fill, taps and decap stay as revision A has them.

16 Speed grade dtu-100
======================

16.1 Requirements
-----------------

``dtu-100`` is the same block closed at a 100 MHz sample clock (800 MS/s),
as a third level beside revisions A and B. Its function is revision A's,
from the same RTL, cycle for cycle: latency 11 clocks beyond the
programmed delay, eight samples per clock in and out. The testbench is
the released one, unchanged, run at a 10 ns period. Table 14 gives the
grade's requirements where they differ from or add to the released
grade's. Everything not listed is as in sections 2, 9, 10 and 11.

=====================================  ================================================
Item                                   ``dtu-100``
=====================================  ================================================
sample clock ``clk``, ``func``         10 ns at ss, 1.60 V, 100 C, 5% OCV (10% on the
                                       SRAMs); hold at every corner, ff included
uncertainty                            0.375 ns setup on ``clk``, 0.6 ns on ``hclk``,
                                       0.05 ns hold
fabric clock, ``shift``                50 MHz asynchronous; shift at 25 MHz, full scan,
                                       clock gating
port budgets                           5.0 ns on ``smp_*``, 5.6 ns on ``out_*``, 10 ns
                                       each way on AHB-Lite and on the scan ports
outline                                revision A's: die area at most 2,616,000 um^2,
                                       pins and routing layers as section 9
static IR drop                         3% per rail, each SRAM at 7.5 mW
idle standard-cell power               at most 15% of full load, at 100 MHz
cells                                  at most 42,000
spare cells                            by the rule of section 15, so that a later
                                       stepping can take revision B's change in metal
=====================================  ================================================

The constraints take the sample period from one variable
(``constraints/dtu_grade.tcl``), which the Makefile and the sign-off
configuration set to 10 ns for the grade. ``make g100-TARGET`` runs any
target of the flow for the grade in its own folders.

16.2 Trial
----------

Release 2.0's RTL and flow were synthesized and placed at 10 ns (run 22)
and then routed (run 23). Table 15 gives the worst path of each group that
failed, with its cause.

=========================  =============  =========================================
Group                      Slack          Cause
=========================  =============  =========================================
scan ports                 -1.95 placed   The functional budget of 10 ns from the
                           -2.09 routed   sample clock leaves no time at a 10 ns
                                          period while a flop drives ``scan_out``
                                          or ``scan_in`` reaches a flop's ``SCD``.
``u_pipe_gate`` enable     -0.71 routed   ``smp_valid`` reaches the gate at the
                                          root of the tree. Its clock leads the
                                          registers' mean arrival, from which the
                                          5.0 ns input budget counts, by 3.8 ns,
                                          so 0.4 ns remain for the path from the
                                          west pins to the central channel.
``clk`` register to        -0.20 placed   A chain of full adders from the FIR to
register                                  the rotator's sine register.
time base                  -0.20 routed   ``smp_valid`` and the lower count into
                                          the upper count and its gate, at medium
                                          synthesis effort.
sample inputs              -0.08 placed   ``smp_valid`` to the epoch counter.
=========================  =============  =========================================

16.3 Plan
---------

Each failing group is fixed at its cause.

- **Scan ports.** Each chain starts behind an AND of ``scan_in`` and
  ``scan_en`` and ends in an AND of its last flop and ``scan_en``
  (section 12). Both grades take the same structure.
- **Pipeline gate.** The input stage (``wr_data``, ``in_valid``,
  ``in_epoch``) moves from ``pipe_clk`` to a gate of its own on ``clk``,
  ``u_in_gate``, with the enable ``smp_valid | in_valid`` that it already
  had, and ``pipe_busy`` drops ``smp_valid``. The gate at the root then
  samples registered flags only, with nearly the whole cycle. The tree
  builder places ``u_in_gate`` beside the input registers in the west,
  and its clock leads their mean arrival by 1.9 ns (run 24). Every output
  keeps its cycle: the input stage loads on the same edges as before, and
  with ``in_valid``, ``rd_valid`` and every pipeline flag low each
  register behind ``u_pipe_gate`` that holds a valid word loads the
  value that it holds (section 8.2). Registers without a valid word may
  take a value one edge later than before. The bank rotation
  ``a3_rot`` does so after a reset or with ``scan_en`` high, while
  ``a3_valid`` is low, and no output reads it then. The RTL change is
  both grades' (section 14), so revisions A and B are built and signed off
  again from it.
- **Paths between registers and from the sample inputs.** Synthesis runs
  at high effort for the grade, which its own estimate asks for when the
  clock is missed by under 3%. The adders stay as synthesis builds them
  for the 10 ns constraint, and the flow's repair after the tree takes the
  rest, spending area on the paths that miss at the price of 20% of area
  for 1% of the period. The time base's gates ``u_epoch_gate`` and
  ``u_upper_gate`` take ``smp_valid`` too, and are timed like
  ``u_in_gate``. The time base's registers are fenced at the east edge of
  the east region, level with the central channel that carries the sample
  inputs. Left to the placer they went to the north-east corner, 2.5 mm
  of wire from the sample pins, and missed setup there by 0.04 ns (run
  31).
- **Setup reserve.** The layout reads the reserve of section 15.2 at the
  grade too, so that a later stepping of the grade can take revision B's
  change in metal. It binds the paths captured by ``Dw``, ``a3_invalid``
  and the guard flags, not the bank address path.
- **Unchanged.** The bank address, the SRAM read capture, the sample
  outputs, the AHB side and the crossings keep their structure. The SRAMs'
  clock arrival, the bank address buffering across the channels and the
  placement of ``dtu_addr`` and the model stay as in revision A.
- **Utilization.** The outline stays frozen, so the grade's start follows
  from its own scan netlist and is not a sizing target (section 16.4).

Table 16 gives the budget of each stage at 10 ns and the slow corner.

================================================  ====================================
Path                                              Budget
================================================  ====================================
``smp_*`` to input register                       10 - 5.0 - 0.375 = 4.6 ns
``smp_valid`` to ``GATE`` of ``u_in_gate``,       4.6 ns less the gate's lead on the
``u_epoch_gate`` and ``u_upper_gate``             mean register clock and the latch
                                                  setup
registers to ``GATE`` of ``u_pipe_gate``          10 ns less the gate's lead (about
                                                  3.8 ns), setup and uncertainty
register to register                              10 - 0.375 = 9.6 ns less setup
into ``Dw`` and ``a3_invalid``                    10 - 1.375 = 8.6 ns less setup, with
                                                  the layout's reserve
into ``below_q`` and ``above_q``                  10 - 1.875 = 8.1 ns less setup, with
                                                  the layout's reserve
``Dw`` register to ``addr1`` of all eight SRAMs   10 - 0.375 = 9.6 ns less the SRAM's
                                                  setup
``dout1`` to capture register                     half a cycle less 0.56 ns, 4.4 ns
output register to ``out_*``                      10 - 5.6 - 0.375 = 4.0 ns
``h*`` to register, register to ``h*``            20 - 10 - 0.6 = 9.4 ns
scan ports in ``func``                            no path (gated)
================================================  ====================================

16.4 Utilization
----------------

The grade keeps revision A's outline, so its scan netlist no longer sizes
the core. Synthesis for the shorter clock gives a scan netlist of
252,446 um^2 with taps, 44.7% of the area that takes cells (run 24),
against 44.1% for revision A. With the same eight points of repair and
0.7 points of spares the grade's limits are 45% at the start and 54% in
total. Every region keeps the limit of 58%, the area around ``dtu_addr``
50%, and every 60 um window 85%.

16.5 Result
-----------

The grade passes the whole sign-off command on the build of run 34, with
setup +0.420 ns and hold +0.097 ns at 10 ns, shift +2.567 ns, static IR
drop 0.45% with each SRAM at 7.5 mW, an idle ratio of 14.7% and 21,741
synthesized cells with 430 spares. Its worst setup path runs from
``smp_epoch`` to the time base's count and its worst path between
registers from the FIR to the rotator's cosine register (+0.433 ns).
Revisions A and B pass at 12.5 ns with setup +1.180 and +1.178 ns. The run record
gives each group's worst path, the clock tree and the utilization by
region.

17 Derivative dtu-2k
====================

17.1 Requirements
-----------------

``dtu-2k`` is revision B's function with the delay buffer on four
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.54 um, 32-bit
words with four byte write masks, one read-write and one read port,
typical Liberty view only) in place of the eight 1 KB macros. Four of them
hold the same 32,768 samples (51.2 us) in 1.138 mm^2 of macro area against
1.626 mm^2, and each clock reads two macro words in place of six. Its
ports, register map and behaviour are revision B's, cycle for cycle at
every port while ``test_mode`` is low, ``scan_en`` stretches included, and
its ID register reads as revision B's. In test modes the scan chains
differ in length and content, and the words read while ``test_mode``
holds the chip selects high carry what the SRAM outputs last held. Latency stays 11
clocks beyond the programmed delay, with eight samples per clock in and
out. Table 17 gives the requirements that differ from or add to revision
A's. Everything not listed is as in sections 2, 9, 10 and 11.

=====================================  ================================================
Item                                   ``dtu-2k``
=====================================  ================================================
function                               revision B's (section 13), from revision B's
                                       sources with ``DTU_SRAM_2K`` defined
delay buffer                           four 2 KB SRAMs at full size, 16 samples a word
clocks, modes, corners, OCV,           revision A's: ``clk`` 12.5 ns, ``hclk`` 20 ns
uncertainty, port budgets              asynchronous, ``func`` and ``shift`` (25 MHz),
                                       10% OCV on the SRAMs, 5.0 ns on ``smp_*``, 5.6 ns
                                       on ``out_*``, 10 ns each way on AHB-Lite
die                                    at most 2,000,000 um^2, a rectangle between
                                       1.5:1 and 2:1
pins                                   samples on the west edge, output on the east,
                                       AHB-Lite, clocks, reset and scan on the north;
                                       signals on met1 to met4, met5 for the chip's
                                       straps
static IR drop                         3% per rail, each 2 KB SRAM at 9 mW
idle standard-cell power               at most 15% of full load
cells                                  at most 42,000
spare cells                            by the rule of section 15, with the ID revision
                                       field on tie cells; no setup reserve
=====================================  ================================================

The SRAM power of 9 mW is the 1 KB macro's 6 mW scaled by the views' read
energy, 13.8 against 9.4 pJ.

17.2 Organization of the delay buffer
-------------------------------------

Slot ``m`` (one clock's 16-bit input word) is stored in half ``m[0]`` of
macro word ``q = (m >> 1) mod 2048``. Word ``q`` lies in bank ``q mod 4 =
m[2:1]`` at row ``q >> 2 = m[11:3]``. The even slot of a word takes bytes 0
and 1 (``din0[15:0]``), the odd slot bytes 2 and 3. Table 18 gives the
port 0 access of each slot. Only slots with ``smp_valid`` high are
written, one bank per slot, and the other three banks keep ``csb0`` high.

=================  ==================================================
Port 0 pin         Value at E2 of slot ``m``
=================  ==================================================
``csb0``           low in bank ``m[2:1]`` only
``web0``           0
``addr0``          ``m[11:3]``
``wmask0``         ``0011`` for an even ``m``, ``1100`` for an odd one
``din0``           the slot's word in both halves
=================  ==================================================

The window of slot ``m`` is the three slots ``W``, ``W+1`` and ``W+2`` with
``W = m - Dw`` (section 6.2). They lie in the two words ``q0 = W >> 1`` and
``q0 + 1``, which stand in adjacent banks, so each clock reads exactly two
macro words. With ``o = W[2:1]`` bank ``b`` reads row

    ``((W >> 1) + 3 - b) >> 2 = (W + 6 - 2b) >> 3``

when ``b = o`` or ``b = (o + 1) mod 4``, and the other two banks keep
``csb1`` high. As in section 6.2 the slot index is registered at E2 with
``6 - 2b`` already added, so each row costs one subtraction of ``Dw``.
Only the two banks that were read load their capture register at E4. The
align unit forms the 64 bits of words ``q0`` and ``q0 + 1`` and takes the
48-bit window from their first slot when ``W[0]`` is 0 and from their
second when it is 1. Rows, banks and rotation take ``W[2:0]`` in place of
``W[1:0]``.

No read meets a row in its write. At E3 of slot ``m`` the word being
written holds slot ``m + 1``. The newest word read holds slot ``W + 2 =
m - Dw + 2``, at most ``m - 10`` since revision B holds ``Dw`` at 12 or
more, so it lies at least four words below word ``(m + 1) >> 1``. The
oldest word read holds slot ``W``, at least ``m - 4,086``, while the word
being written last held slot ``m + 1 - 4,096 = m - 4,095``, which lies at
least four words further back. The write and the two reads therefore
never address the same word of a bank in one clock. A word's other half is
written one clock before or after its first half, and is never read
within that span either.

Integer delay to bank address stays one cycle, from the ``Dw`` register
through the subtraction and the row select to ``addr1`` of all four
SRAMs, and one-sample steps stay sample exact, since the window and the
lane offsets are those of section 6.2.

17.3 Implementation
-------------------

The derivative is built from revision B's sources (``eco/rtl.patch`` on
the released RTL) with ``DTU_SRAM_2K`` defined and two more files,
``dtu_sram_2k`` (the macro wrapper) and ``dtu_bank_2k`` (one macro, the
clock gates of its two ports and its 32-bit capture register). The definition changes the write select and
byte masks of ``dtu_write``, the rows, selects and rotation width of
``dtu_addr``, the window select of ``dtu_align`` and the bank array of the
top level. Without it the preprocessed sources of the released levels are
unchanged, and their synthesized netlists equal those of release 8.0 byte
for byte (``make release-netlists``, against the hashes in
``signoff/release_8.0.sha256``). ``make d2k-TARGET`` runs any target of
the flow for the derivative in its own folders.

Synthesis gives 20,873 cells with 4,259 registers (run 26), 66 registers
more than revision B: 64 capture flops and a third rotation bit at E3 and
E4.

17.4 Trial
----------

The derivative was synthesized and placed in a first outline (run 26,
``make d2k-place d2k-timing``, then ``make d2k-path-report
PATH_STAGE=03_place``), with scan flops, clock gates, spares, OCV and
uncertainty in, ideal clocks and placement parasitics. The outline was
sized from the scan netlist's area by the rule of section 9.1, with the
columns and rows of section 17.5. Table 19 gives the worst path of each
group at the slow corner.

================================  ========  =================================================
Group                             Slack     Worst path
================================  ========  =================================================
``clk`` register to register      +0.857    ``u_lanes.active_q`` to ``u_lanes.lane_nco[46]``
SRAM read data to capture         +4.657    ``dout1[1]`` of bank 0 to its capture register
bank address                      +1.454    ``u_addr.dw_q[0]`` to ``addr1[8]`` of bank 1
sample inputs                     +2.292    ``smp_valid`` to the time base
sample outputs                    +5.141    output register to ``out_epoch``
``hclk`` registers and AHB        +3.979    AHB read word to ``hrdata``
crossings                         +5.720    staging register to the model's next set
``shift``                         +5.720
================================  ========  =================================================

The bank address path is the subtraction ``row base - Dw`` as a ripple of
full adders (8.5 ns at the slow corner) and 0.5 ns of wire and buffers to
the far ``addr1`` pins, 10.57 ns of the 12.02 ns that the cycle leaves.
The picture tool's global routing of the placed trial overflowed 65
gcells on met2,
all in the gcell row along the south macros' top edge, where each macro's
32 ``dout1`` pins leave it. The base's rule puts that edge 0.8 um into its
gcell, which leaves the macro's met1 and met2 obstruction 0.18 um inside
it, so the gcell keeps no vertical capacity. With the edge 0.4 um into the
gcell the obstruction ends below the gcell line, and neither the picture
tool's global routing nor the router's (``flow/congestion.tcl``) overflows
there. The router uses 33% of the tracks (met2 the fullest at 40%) and
finds eight gcells one track over their adjusted capacity, with real
tracks still free, the tightest at 109% just north of bank 3's capture
register. Hold (-0.517 ns with ideal clocks) is left to the stages after
the tree.

17.5 Plan
---------

The outline, macros and regions follow from the trial. Table 20 gives the
outline's derivation, which the floorplan stage prints.

======================================  ====================================
Quantity                                Value
======================================  ====================================
standard cells, scan netlist            239,017 um^2 (run 26)
row ends, endcaps and taps              4,023 um^2
area that takes cells at 44%            573,765 um^2
blocked columns (macros and channels)   1,466.2 x 913.1 um
core height at 1.6:1                    1,093.3 um
core, snapped to rows and sites         1,740.6 x 1,101.6 um
central channel                         185.5 um
east region                             274.2 um
die                                     1,750.8 x 1,112.5 um, 1,947,685 um^2,
                                        aspect 1.57
======================================  ====================================

- **Macros.** The four macros stand in two columns and two rows, bank
  ``b`` in column ``b >> 1``, the even banks in the south row. The south
  row is placed ``N`` and the north row ``FS``, so both turn their
  ``dout1`` pins, ``csb1``, ``clk1`` and ``addr1[1:0]`` to the central
  channel. Column 1 is mirrored (``FN`` and ``S``), so both columns turn
  the side-edge ``addr1[6:2]`` to the channel between them, at the end
  away from the central channel, and the write ports' side-edge pins
  (``addr0[8:2]``, ``clk0``, ``csb0``, ``web0``) face the west channel
  (column 0) and the east region (column 1). ``din0``, ``wmask0``,
  ``dout0``, ``addr0[1:0]`` and ``addr1[8:7]`` lie on the outer edges,
  over the write strips.
- **Channels.** A 40 um west channel, one 60 um column channel and 40 um
  write strips on the north and south edges carry the write path and the
  wires to ``addr1[8:2]``, under soft blockages that admit only
  repeaters. The
  south macros' top edge lies 0.4 um into its gcell (section 17.4), the
  north macros' bottom edge 0.4 um below a gcell line.
- **Pins.** Samples enter on the west edge beside the central channel,
  and outputs leave anywhere on the east edge. On the north edge the AHB
  group lies over the east region, and ``clk``, ``rst_n`` and the scan
  ports over the column channel, so the clock root sits at the centre of
  the array.
- **Read side.** ``dtu_addr`` and the SRAM clock gate are fenced in a
  160 um region centred on the column channel's mouth in the central
  channel. From that region ``addr1[1:0]`` and ``csb1`` lie 35 to 100 um
  away, ``addr1[6:2]`` 380 to 410 um down or up the column channel, and
  ``addr1[8:7]`` about 500 um away in the write strips. The last two
  groups take the last bits of the subtraction and end the group's worst
  paths (+1.45 to +1.96 ns at placement). Each bank's capture
  register is fenced under that bank's ``dout1`` pins, in the quarter of
  the central channel next to its row. The align unit and the FIR lanes
  follow in the central channel, the sine, rotator and output stages in
  the south of the east region, and the model, lanes, time base, crossings
  and AHB slave in its north.
- **Write side.** The input register and the write pointer stand at the
  west end of the central channel. The write data reach the far column's
  ``din0`` pins 1.6 to 1.9 mm away, within the cycle.
- **Clock.** The clock gates stay in the cluster under the ``clk`` pin
  (section 8.1). The SRAM clock gate sits in the centre region (release
  4.0; from release 5.0 each port has a gate of its own in the bank's
  capture region, section 17.7). The four
  ``clk1`` pins lie beside the central channel, and the four ``clk0``
  pins at the array's outer corners, 1,100 to 1,250 um from the gate.
  The tree must bring all eight within 0.5 ns of the registers' mean
  arrival, which the tree and route stages print (``sram pins``).
- **Spares and reserve.** Spare islands and banks follow section 15. No
  setup reserve is read, since no late change is known.

Table 21 gives the budgets of the read side at the slow corner.

================================================  ====================================
Path                                              Budget
================================================  ====================================
``Dw`` register to ``addr1`` of all four SRAMs    12.5 - 0.375 - 0.10 = 12.0 ns less the
                                                  SRAM clock's lead on the ``Dw``
                                                  register's clock; the subtraction
                                                  takes about 8.5 ns, and the wire of
                                                  up to 0.5 mm to ``addr1[8:7]`` with
                                                  its buffers about 0.5 ns; at least
                                                  +1.0 ns must remain after routing
``dout1`` to capture register                     half a cycle less 0.375 ns, the
                                                  access (0.50 ns with derate) and
                                                  the capture flop's setup (0.51 ns),
                                                  4.9 ns for wire and buffers
SRAM clock at ``clk1`` against the capture        within 0.5 ns of the capture
registers' clock                                  registers' arrival, which both
                                                  paths above take from their slack
================================================  ====================================

17.6 Utilization
----------------

Utilization is measured as in section 9.1. The start target of 44% sizes
the core, and the same eight points of repair and 0.7 points of spares
give the derivative the base's limits: 44.5% at the start and 53% in
total, 58% in each region, 50% around ``dtu_addr`` and 85% in every 60 um
window. Run 26 placed the derivative at 43.8% at the start and 51.2% in
total, 48.6% in the central channel, 53.6% in the east region, 45.6%
around ``dtu_addr`` and 59.9% in the densest window.

17.7 Power at full load
-----------------------

Full-load power is bounded twice on the workload run at the typical
corner: the whole block at most 75.0 mW, each SRAM's 9 mW included, and
the standard cells alone (``power_mw - macro_power_mw``) at most 31.0 mW.
Idle standard-cell power stays at most 15% of full load (section 8), with
idle as defined there, so idle power must fall with full load. The idle
total with the SRAMs is reported beside it. Function, register map, ID,
latency, organization, outline, clocks, modes, corners, budgets, die, IR
drop, cells, spares, hold and scan are those of sections 17.1 to 17.6, and
the released levels are not changed.

Release 4.0 takes 87.48 mW at full load (run 27): 53.76 mW in the SRAMs,
of which 36.0 mW are the 9 mW per macro and 17.76 mW the kit's Liberty
view, and 33.73 mW in the standard cells. Table 22 splits that layout's
power by class (run 28). The clock trees are cut at their gates. The
register clock pins are the registers' power with every pin but the clock
held still, and register data the rest of their power. The SRAM clock
class is the gate and buffers of the SRAM clock with the wires they
drive.

======================================  ============  ============
Class                                   Full (mW)     Idle (mW)
======================================  ============  ============
clock tree above the gates                     2.131         2.131
clock gates                                    0.647         0.051
clock tree below the gates                     5.356         0.011
SRAM clock gate, buffers and wires             0.494         0.000
register clock pins                            9.017         1.705
register data                                  3.189         0.203
logic                                         12.893         0.849
standard cells                                33.727         4.951
SRAMs, Liberty view                           17.755         0.071
======================================  ============  ============

The largest single items are the clock tree below the gates (5.36 mW),
the rotator logic (3.06 mW), the FIR registers' clock pins (2.54 mW), and
in idle the tree above the gates (1.75 mW on ``clk``, 0.38 mW on
``hclk``) and the model's register clock pins (1.47 mW). The view charges
each SRAM for every edge at ``clk0`` and ``clk1`` whatever ``csb`` holds,
and one gate clocks all eight pins on every clock that writes or reads
any word, while each clock writes one bank and reads two.

Table 23 gives the changes, each with its estimate from table 22 and its
effect in the trials of run 29 (sign-off power check on routed trial
layouts, standard cells at full load and in idle).

======  ===========================================  ==================  ====================
Change  What                                         Estimate (mW)       Trial (run 29)
======  ===========================================  ==================  ====================
C1      each macro port on a clock gate of its own,  SRAMs -11.1,        SRAMs -11.05,
        enabled by that port's ``csb``               cells -0.35         cells -0.36
C2      clock leaves: 0.25 ns slew aim at the slow   cells -0.8,         with C3: cells -1.31,
        corner, sink clusters up to 150 um across    idle -0.1           idle -1.07
C3      second-order model terms ``d2`` and ``g2``   cells and idle
        clocked only for a load or a nonzero         -0.23 each
        third-order term
C4      upper bits of ``p``, ``d1`` and ``g1``       cells and idle      cells -0.28,
        clocked only for a load or a carry           -0.12 each          idle -0.41
C5      one write data register a bank, with the     cells -0.6          its wires -0.82,
        write unit's registers fenced beside the                         cells -0.29
        sample pins
======  ===========================================  ==================  ====================

- **C1.** In ``dtu_bank_2k`` the write port's clock ``clk0`` runs through
  ``u_clk0_gate``, enabled by ``~csb0``, and the read port's ``clk1``
  through ``u_clk1_gate``, enabled by ``~csb1``, both on ``pipe_clk``.
  ``u_sram_gate`` is left out of the derivative. Each gate latches the
  same chip select that the macro samples at that edge, so every access
  keeps its edge and no other edge reaches a port. ``scan_en`` opens both
  gates, as every gate. Three of eight pins switch on a full-load clock,
  so the view's part falls from 17.76 to about 6.7 mW. The gates stand in
  the bank's capture region beside ``clk1``. The wires to the ``clk0``
  pins at the array's outer corners then switch only on that bank's
  writes, where a gate at the corner would keep them on every clock.
  Where a macro clock pin lies more than 300 um from its driver, the tree
  stage puts a clock buffer of its own just outside the pin's edge, so
  that the pin's edge stays under sign-off's 150 ps at the typical
  corner (design review, P3). The pins must stay within 0.5 ns of the
  registers' mean arrival (section 17.5).
- **C2.** The tree's leaves drive more pins at a slower edge, where the
  base aims at 0.22 ns. The register clock pins must stay under the
  sign-off limit of 150 ps at the typical corner.
- **C3.** ``d2`` advances by ``d3`` and ``g2`` by ``g3`` on every clock.
  Where the third-order term is zero the step adds nothing, so each of
  the two registers (76 and 72 bits) is clocked through a gate enabled by
  ``switch_now`` or a nonzero third-order term. Both terms are zero in the
  workload and idle runs, where table 22 shows these registers still.
- **C4.** The step added to ``p``, ``d1`` and ``g1`` is narrower than the
  register (35 of 55, 48 of 64 and 44 of 72 bits), so the bits above it
  take only the sign of the step and the carry out of the bits below. They
  change by -1, 0 or +1 as a whole, and any change flips their lowest bit.
  Each upper part is clocked through a gate enabled by ``switch_now`` or a
  change of that bit in the full-width sum, and the lower bits stay on the
  free clock.
- **C5.** The write data reached all four macros' ``din0`` pins, 1.6 to
  1.9 mm away, through 235 buffers that switched on every full-load clock
  (0.995 mW in run 29). Each bank now has a 16-bit data register of its
  own in ``dtu_write``, clocked from the input stage's gated clock through
  a gate that opens only for a slot that goes to that bank at the next
  edge (``smp_valid`` and ``(wr_ptr + 1)[2:1] = b``), so each bank's
  wires switch on two clocks of eight. The write unit's registers are
  fenced at the west end of the central channel. Otherwise placement
  pulls the four registers toward their macros and leaves the shared input
  wires switching on every clock. ``din0`` of a bank holds that bank's
  last word between writes, where it held the newest slot of any bank,
  and the macro ignores it while ``csb0`` is high.

C3 and C4 change no output on any clock, since a gated part loads exactly
the value it holds. Their five gates sit on ``clk`` and join the cluster
under the pin (section 8.1), and their enables, carries of 35 to 48-bit
sums, are timed like any other endpoint (design review, P2). For test,
the eight port gates' enables are held at 0 in a test mode by the chip
selects, so a stuck-at-0 fault on them cannot be observed, and a
stuck-at-1 fault on a model gate's enable is redundant, since the gated
part then loads the value it holds.

Six further changes were tried and not kept (run 29): clock trees
without ``clkbuf_16`` below the root (818 buffers in place of 437, 0.35 mW
more at the tree stage), power recovery by downsizing on global routes and
slack spent on area (no cell resized, area 0.1% less, no power change), a
placement density of 0.70 in place of 0.50 (0.15 mW less at full load but
0.16 mW more in idle at sign-off), the ``hclk`` gates in a cluster under
their pin (0.05 mW more above the gates), a setup margin of 0 or 0.1 ns at
the tree stage in place of 0.3 (no change), and C5 with its gates on
``clk`` and only the data registers fenced (0.29 mW more at full load,
0.47 mW more in idle, because the fence pushed the free-running write
pointer out and the gates joined the root cluster).

The release build of C1 to C5 (run 30) took 31.59 mW in the standard
cells. Three settings of the derivative's flow followed (run 34). The
route stage's setup repair on global routes runs only for an endpoint
under its margin, and without the higher price of area for setup that
the 10 ns grade needs, because at the derivative's slack of 0.9 ns the
repair upsized about 2,100 cells at the higher price and 1,900 at the
default on paths that met setup (0.15 and 0.47 mW).
The size-4 scan flops are left out of repairs, which took about 150
flops to size 4 for slack that sign-off does not need, at about twice
the energy per toggle. The build of release 8.0 (run 34) takes 74.04 mW
at full load, 42.71 mW in the SRAMs and 31.33 mW in the standard cells,
and 3.82 mW of standard cells in idle (12.2%). It meets the whole-block
limit and the idle ratio, and misses the standard-cell limit of 31.0 mW
by 0.33 mW, which stays open. In run 30's layout what was left switched
on every full-load clock by function: the clock tree below the gates
(5.1 mW), the rotator logic (3.1 mW) and the FIR registers' clock pins
(2.5 mW). That split was not measured again on run 34's layout.
