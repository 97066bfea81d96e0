.. ===========================================================================
.. interface.rst: ports, registers and observable behaviour of dtu
.. ===========================================================================

=====================================
DTU interface and register reference
=====================================

This document states everything that can be seen at the ports and in the
registers of ``dtu``, at the level a testbench checks. The architecture
behind it is in the DTU specification. Section numbers here are referred to
as "Interface, section N".

1 Ports
=======

All ports are single-bit or packed vectors. Inputs in the ``clk`` domain are
sampled on the rising edge of ``clk``; AHB-Lite ports on the rising edge of
``hclk``. The clock periods that are supported are given in the DTU
integration notes, section 4.

Table 1 lists the ports.

=====================  ====  =====  =====  ===========================================
Port                   Dir   Width  Clock  Function
=====================  ====  =====  =====  ===========================================
``clk``                in    1      \-     sample clock, 80 MHz
``rst_n``              in    1      \-     sample-domain reset, active low
``smp_data``           in    16     clk    eight 2-bit samples, lane ``l`` in bits 2l+1:2l
``smp_valid``          in    1      clk    the word on ``smp_data`` is present
``smp_epoch``          in    1      clk    the word is the first of an epoch
``out_data``           out   64     clk    eight complex samples, lane ``l`` in bits 8l+7:8l
``out_valid``          out   1      clk    output word present
``out_invalid``        out   1      clk    output word must not be used
``out_epoch``          out   1      clk    output word is an epoch word
``hclk``               in    1      \-     fabric clock, 50 MHz
``hresetn``            in    1      hclk   fabric reset, active low, released synchronously
``hsel``               in    1      hclk   AHB-Lite slave select
``haddr``              in    12     hclk   byte address
``htrans``             in    2      hclk   transfer type
``hwrite``             in    1      hclk   write
``hsize``              in    3      hclk   transfer size
``hburst``             in    3      hclk   burst type (ignored)
``hprot``              in    4      hclk   protection (ignored)
``hmastlock``          in    1      hclk   locked transfer (ignored)
``hready``             in    1      hclk   previous transfer complete
``hwdata``             in    32     hclk   write data
``hrdata``             out   32     hclk   read data
``hreadyout``          out   1      hclk   transfer done
``hresp``              out   1      hclk   0 OKAY, 1 ERROR
``scan_en``            in    1      \-     scan shift enable
``test_mode``          in    1      \-     test mode
``scan_in``            in    8      \-     scan chain inputs
``scan_out``           out   8      \-     scan chain outputs
=====================  ====  =====  =====  ===========================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The scan ports
are wired to the chains after placement; in the RTL, ``scan_out`` is tied
low. In the layout each ``scan_in`` reaches its chain, and each chain its
``scan_out``, through an AND with ``scan_en``. ``scan_out`` is therefore 0
while ``scan_en`` is low, as in the RTL, and a tester reads the first bit
of an unload only after raising ``scan_en``.

2 Sample formats
================

Input lane ``l`` (0 is the oldest sample of the word) is the 2-bit code in
``smp_data[2l+1:2l]``. Table 2 gives its value.

====  =====
Code  Value
====  =====
00    -3
01    -1
10    +1
11    +3
====  =====

Output lane ``l`` has I in ``out_data[8l+3:8l]`` and Q in
``out_data[8l+7:8l+4]``, each a 4-bit two's complement number.

3 Word indices and time
=======================

Every rising edge of ``clk`` after the sample-domain reset ends takes one
word slot, whether ``smp_valid`` is high or not. Slots are numbered ``m`` =
0, 1, 2 and so on from the first slot after reset. Sample ``s`` of the
input stream is sample ``l`` of word ``m`` with ``s = 8m + l``. Every
definition below uses these indices, which a time-base load never changes.

The first slot is the third rising edge of ``clk`` after ``rst_n`` rises,
provided ``rst_n`` rises at least 1 ns before the next edge. The two edges
before it ignore ``smp_*``. While ``rst_n`` is low, ``smp_*`` are ignored
and ``out_valid``, ``out_invalid``, ``out_epoch`` and ``out_data`` are 0.

4 Output stream
===============

4.1 Latency and flags
---------------------

The output word for slot ``m`` appears on ``out_*`` after the eleventh
rising edge counted from the edge that samples slot ``m`` at the input
(that edge is the first). With the input sampled at edge ``E``, the output
register changes at edge ``E + 10`` and a testbench samples it at edge
``E + 11``. The latency is 11 clocks beyond the programmed delay, whatever
the delay.

Table 3 lists what each flag of output word ``m`` carries.

===============  ==================================================================
Output           Value for slot ``m``
===============  ==================================================================
``out_valid``    ``smp_valid`` of slot ``m``
``out_epoch``    ``smp_epoch`` and ``smp_valid`` of slot ``m``
``out_invalid``  ``out_valid`` and (window invalid (section 4.4), or, in revision B,
                 a guard event (section 4.3))
``out_data``     the rotated samples (sections 4.5 to 4.7) when ``out_valid`` is 1;
                 0 when ``out_valid`` is 0
===============  ==================================================================

``out_epoch`` therefore follows ``smp_epoch`` by the fixed latency, not by the
programmed delay. The correlator array aligns stations on it.

``out_data`` of a word with ``out_invalid`` set is not specified. In
revision A, ``out_data`` of a word with a guard event is not specified
either.

4.2 Lane delay and phase
------------------------

The delay and phase model (section 5) gives for slot ``m`` the visible delay
terms ``P`` (16 integer and 32 fraction bits, unsigned) and ``D1`` (signed,
LSB 2^-52 sample per clock), and the phase terms ``F`` (48 fraction bits of
a turn) and ``G1`` (signed, LSB 2^-48 turn per clock). All arithmetic below is
on integers, ``>>>`` is an arithmetic (floor) shift and ``l`` is the lane.

- Lane delay in 1/16 sample: ``d[l] = ((P + ((l * D1) >>> 23)) mod 2^48) >> 28``,
  a 20-bit unsigned number.
- Lane NCO phase: ``phi[l] = ((F + ((l * G1) >>> 3)) mod 2^48) >> 40``, 8 bits.
- Lane sample position: ``c[l] = (d[l] + 15) >> 4`` (the delay rounded up to a
  whole sample), ``i[l] = 8m + l - c[l]`` and FIR phase ``q[l] = (-d[l]) mod 16``.
  The interpolated point lies at ``i[l] + q[l]/16``.

By its format ``|D1|`` is below 2^-5 sample per clock, so lanes differ from
lane 0 by less than 1/32 sample and ``c[l]`` lies within one of ``c[0]``.

4.3 Read window and guard
-------------------------

The window of slot ``m`` is the three words ``W``, ``W+1`` and ``W+2`` with

- ``Dw = (c[0] + 11) >> 3`` and ``W = m - Dw``.

Lane ``l`` takes its taps from window sample ``j = off[l] + 3 + k`` (window
sample ``j`` is input sample ``8W + j``) with ``off[l] = 8 * Dw - c[l] + l - 3``,
which lies in 0 to 16.

A guard event occurs for slot ``m`` when ``d[0] < 16 * D_min`` or
``d[0] > 16 * D_max``, with ``D_min`` = 88 samples and ``D_max`` = 32,680
samples (DTU specification, section 6.4). Outside a guard event the window
lies inside the buffer and was written at least 64 samples before it is
read. A guard event of a slot with ``smp_valid`` high sets the sticky status
bit GUARD.

In revision A the read goes on with the computed ``W``. In revision B the
read position is held at the violated bound: ``Dw`` is taken from
``c[0] = D_min`` (below) or ``c[0] = D_max`` (above), and the word carries
``out_invalid``.

4.4 Invalid window
------------------

Slots written with ``smp_valid`` low are recorded in a list of at most four
invalid stretches. A stretch ``[f, r)`` covers slots ``f`` to ``r - 1``; an open
stretch has no ``r`` yet and covers every slot from ``f`` on. After slot ``n``
has been taken, the list is updated in this order:

1. If ``smp_valid`` of slot ``n`` is 0 and no stretch is open: when the list
   holds four stretches, the two oldest merge into one (the older one's ``f``
   with the newer one's ``r``); then the stretch ``[n, open)`` is added.
2. If ``smp_valid`` of slot ``n`` is 1 and a stretch is open, it closes with
   ``r = n``.
3. A closed stretch with ``r <= n - 16384`` is dropped.

After reset the list holds one open stretch that covers every slot before
slot 0 as well. The window of slot ``m`` is invalid when any of its three
words lies in a stretch of the list as it stands after slot ``m`` has been
taken. Merging only ever adds slots to a stretch, so it errs toward
flagging.

4.5 Interpolator
----------------

Lane ``l`` forms, with ``T`` = TAPS (6 to 8, a package constant; 8 in this
design) and ``k_t = t - ((T - 1) >> 1)`` for ``t`` = 0 to ``T - 1``:

- ``acc = sum over t of h[q][t] * x(i + k_t)``, with ``x`` the sample value
  (table 2), ``i = i[l]``, ``q = q[l]``;
- ``y = clamp((acc + 1) >>> 1, -128, 127)``.

The coefficients ``h[q][t]`` are 8-bit signed integers in the package
``dtu_coef_pkg``, written by ``scripts/gen_coef.py``: a sinc scaled to 64 at
its peak under a Blackman window ``w`` that spans ``T + 2`` samples,
``h[q][t] = round(64 * sinc(k_t - q/16) * w(k_t - q/16))``, rounded half away
from zero. For ``q`` = 0 only the centre tap is non-zero (64).

4.6 Rotator
-----------

With ``S[a] = round(127 * sin(2 pi a / 256))`` and ``C[a] = S[(a + 64) mod
256]`` from the same package, lane ``l`` forms

- ``I = clamp((y * C[phi] + 1024) >>> 11, -8, 7)``,
- ``Q = clamp((-(y * S[phi]) + 1024) >>> 11, -8, 7)``,

which rotates the sample by ``-phi`` turns.

5 Delay and phase model
=======================

5.1 Terms
---------

Each polynomial is a forward-difference generator. Software writes four
48-bit visible terms per polynomial; the generator keeps each term with the
extra low-order bits listed in table 4 (its residue), so that the shifted
additions lose less than the error budget (DTU specification, section 5).

Table 4 gives the formats. LSB weights are in samples (delay) or turns
(phase) per clock to the power of the term's order.

=======  ===========  ========  ==========  =========  ======================
Term     Visible LSB  Residue   Kept width  Kept LSB   Update each slot
=======  ===========  ========  ==========  =========  ======================
``P``    2^-32        7         55, unsig.  2^-39      ``p += d1 >>> 29``
``D1``   2^-52        16        64, signed  2^-68      ``d1 += d2 >>> 28``
``D2``   2^-68        28        76, signed  2^-96      ``d2 += d3``
``D3``   2^-96        0         48, signed  2^-96      constant
``F``    2^-48        0         48, unsig.  2^-48      ``f += g1 >>> 24``
``G1``   2^-48        24        72, signed  2^-72      ``g1 += g2 >>> 28``
``G2``   2^-76        24        72, signed  2^-100     ``g2 += g3``
``G3``   2^-100       0         48, signed  2^-100     constant
=======  ===========  ========  ==========  =========  ======================

All updates of one slot use the values of the previous slot, and each kept
term wraps at its width. The visible value is the kept value shifted right by
its residue (``P = p >> 7``, ``D1 = d1 >>> 16``, ``G1 = g1 >>> 24`` and so on).

5.2 Slots, segments and switching
---------------------------------

The model holds a value for every slot. After reset every term and residue
is 0. For slot ``m``: if the segment switch occurs at ``m``, every kept term is
loaded from the next-segment set (visible value shifted left by its
residue, residues 0); otherwise each term takes its update of table 4 from
slot ``m - 1``.

The switch occurs at slot ``m`` when a set is pending (PENDING = 1) and
``((count(m) - S) mod 2^48) < 2^47``, where ``count(m)`` is the sample count of
slot ``m`` (section 5.3) and ``S`` the set's switch count. PENDING clears at
that slot. If ``count(m) - S`` is 8 or more (the count had passed ``S`` a whole
word or more earlier), the sticky bit LATE is set too. A set that lands at
slot ``m`` (section 6.4) is compared from slot ``m + 1`` on.

5.3 Time base
-------------

``count(m)`` is a 48-bit sample count: ``count(0) = 0`` and ``count(m) =
count(m - 1) + 8 mod 2^48``. When slot ``m`` has ``smp_valid`` and ``smp_epoch``
high and a time-base load is armed, ``count(m)`` is the armed value instead,
and the arm clears. The count of the latest slot with ``smp_valid`` and
``smp_epoch`` high (after any load) is kept as the epoch count. After reset no
load is armed and the epoch count is 0. Switching at slot ``m`` uses the
loaded count when both fall on one slot.

6 Control interface
===================

6.1 AHB-Lite behaviour
----------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high
in the address phase. Only 32-bit accesses to word-aligned addresses are
supported. Every access completes with no wait state, except a COMMAND
write (section 6.3) and a staging write while a request that ``hresetn``
cut is still high (section 7). An access gets the two-cycle ERROR response
(``hresp`` high with ``hreadyout`` low, then both high) when its size is not
32 bits, its address is not aligned or not in table 5, it writes a read-only
register, or section 6.3 says so. An access with ERROR changes nothing but
LOST, which table 6 sets for a COMMAND refused after its request was raised.
``hreadyout`` is 1 and ``hresp`` 0 when no transfer is in its data phase,
and during ``hresetn``.

6.2 Registers
-------------

Table 5 is the register map. Staging registers are read-write; a 48-bit
value is split into LO (bits 31:0) and HI (bits 47:32 in HI bits 15:0, upper
bits read 0). Staging and time-load registers have no reset value.

=======  ==============  ======  =======================================================
Offset   Name            Access  Content
=======  ==============  ======  =======================================================
0x000    ID              RO      0x4454_0000 + 256 x revision (A = 0, B = 1) + TAPS
0x004    STATUS          RO      bit 0 PENDING, 1 GUARD, 2 LATE, 3 LOST, 4 SRST
0x008    COMMAND         WO      bit 0 SEGMENT, 1 CANCEL, 2 TIMELOAD, 3 SNAPSHOT, 4 CLEAR;
                                 reads 0
0x010    P_LO/HI         RW      staged ``P`` (0x010, 0x014)
0x018    D1_LO/HI        RW      staged ``D1`` (0x018, 0x01C)
0x020    D2_LO/HI        RW      staged ``D2`` (0x020, 0x024)
0x028    D3_LO/HI        RW      staged ``D3`` (0x028, 0x02C)
0x030    F_LO/HI         RW      staged ``F`` (0x030, 0x034)
0x038    G1_LO/HI        RW      staged ``G1`` (0x038, 0x03C)
0x040    G2_LO/HI        RW      staged ``G2`` (0x040, 0x044)
0x048    G3_LO/HI        RW      staged ``G3`` (0x048, 0x04C)
0x050    SWITCH_LO/HI    RW      staged switch count ``S`` (0x050, 0x054)
0x058    TLOAD_LO/HI     RW      staged time-base load value (0x058, 0x05C)
0x060    COUNT_LO/HI     RO      sample count taken by the last SNAPSHOT (0x060, 0x064)
0x068    EPOCH_LO/HI     RO      epoch count taken by the last SNAPSHOT (0x068, 0x06C)
=======  ==============  ======  =======================================================

STATUS bits PENDING, GUARD and LATE live in the sample domain and are read
through two-stage synchronizers, so a change shows in STATUS within 4
``hclk`` cycles of the ``clk`` edge that makes it. With ``E`` the edge that
samples a slot (section 4.1), PENDING clears at ``E + 1`` of the switch
slot, LATE is set at the same edge when the switch is late, and GUARD is set
at ``E + 2`` of a valid slot with a guard event. A command changes PENDING
(SEGMENT, CANCEL) and clears LATE (CLEAR) at the edge where it acts (section
6.3), and clears GUARD one edge later. SRST is 1 while the sample domain is
in reset, as seen through its reset synchronizer and a two-stage
synchronizer. It is set at the second or third ``hclk`` edge after ``rst_n``
falls and cleared at the fourth or fifth after ``rst_n`` rises. LOST is set
when a sample-domain reset ends a command after its request has been
raised (table 6). COUNT
and EPOCH are 0 after ``hresetn``.

6.3 Commands
------------

A write to COMMAND carries a command word. Table 6 gives the outcome. A
command that reaches the sample domain does so through a four-phase request
and acknowledge. The request is raised at the second ``hclk`` edge after the
one that takes the write's address phase (the edge that ends its second
data-phase cycle), and ``hreadyout`` stays low until the outcome is known,
so OKAY means that the command has taken effect and ERROR that it has none.

==================================================  ========  =============================
Condition (checked in this order)                   Response  Effect
==================================================  ========  =============================
bits 31:5 not 0, or SEGMENT and CANCEL both set     ERROR     none
no command bit set                                  OKAY      none
SRST = 1 in the write's first data-phase cycle      ERROR     none; no request, LOST
                                                              unchanged
SRST seen before the request is raised, also        ERROR     none; LOST unchanged
while the write waits for a returning handshake
SRST seen after the request is raised and before    ERROR     none; LOST set
the acknowledge, or ``rst_n`` asserted up to about
one ``clk`` period after the edge where the
command acts
SEGMENT while PENDING                               ERROR     none
CANCEL while not PENDING                            ERROR     none
otherwise                                           OKAY      every bit set takes effect
==================================================  ========  =============================

After a sample-domain reset, a COMMAND that SRST no longer refuses waits
until the sample domain has armed its detector and the sequencer has seen
that three ``hclk`` edges later. It then raises its request. At the rated
clocks the detector arms at the eighth or ninth ``clk`` edge after
``rst_n`` rises. It also waits until it has seen SRST, so with a slower
``hclk`` it arms at the fourth ``clk`` edge after SRST is set, if that is
later.

PENDING in the last two rows is the value in the sample domain at the slot
where the command acts, after that slot's switch decision. The effects, all
at that one slot ``m``:

- SEGMENT: the staged set and switch count become the next-segment set;
  PENDING sets; the switch is compared from slot ``m + 1`` on.
- CANCEL: PENDING clears; the old polynomial goes on.
- TIMELOAD: the staged load value is armed for the next epoch slot after ``m``.
- SNAPSHOT: ``count(m)`` and the epoch count after slot ``m``, which includes
  slot ``m`` when it is an epoch slot, are copied to COUNT and EPOCH.
- CLEAR: GUARD, LATE and LOST clear. A guard event or late switch at the
  same slot sets its bit again.

A switch that falls on slot ``m`` wins over a CANCEL at ``m`` (the CANCEL gets
ERROR), and lets a SEGMENT at ``m`` land (OKAY).

The command acts at the third rising edge of ``clk`` after the request
rises, or at the fourth when the request reaches its synchronizer late. That
edge is ``E + 1`` of the slot ``m`` where it acts, with ``E`` the edge that
samples slot ``m`` (section 4.1). A COMMAND written while the previous
handshake still returns to zero waits for it and then raises its request.
The bus is held until the outcome of a COMMAND is known, so a staging write
cannot occur during a command.

A COMMAND answered from the first three rows of table 6 has one wait state.
At the rated clocks (``clk`` 12.5 ns, ``hclk`` 20 ns) one that reaches the
sample domain and gets OKAY has 6 to 8 wait states, and one that waits for
a returning handshake 7 to 12. In simulation without crossing delays the
figures are 6 at every phase of the two clocks, and 7 to 9 for a waiting
write (8 or 9 when its address phase is the last cycle of the previous
COMMAND); a request and an acknowledge that each reach their synchronizer
up to one ``clk`` period late add the rest. An ERROR from the sample domain
(SEGMENT while PENDING, CANCEL while not PENDING) ends one cycle later than
OKAY would.

6.4 Contention and ordering
---------------------------

Table 7 gives the outcome where two requests meet on one resource.

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
staging write during a command                     cannot occur: the bus is held; after
                                                   ``hresetn`` the write waits while the cut
                                                   request is high (section 7)
COMMAND SEGMENT while PENDING                      ERROR, nothing changes
COMMAND during a sample-domain reset               ERROR, no effect; LOST set if the request
                                                   was raised before SRST was seen, or the
                                                   reset began as the command acted (table 6)
switch and command landing on one slot             switch first, then the command (6.3)
epoch load and switch on one slot                  the switch compares the loaded count
SRAM row written and read in one clock             cannot occur outside a guard event; in a
                                                   guard event of revision A the data is
                                                   not specified
delay step inside a word                           each lane takes its own ``c[l]``; two
                                                   lanes may take the same input sample
first slot after ``rst_n`` rises                   the third edge (section 3)
first access after ``hresetn`` rises               taken as usual in its first cycle; a
                                                   COMMAND then waits for a handshake that
                                                   the reset cut (section 7)
=================================================  ==========================================

7 Resets
========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its shortest pulse is given in the DTU integration notes,
section 4. It clears the time base, the model, the next-segment set,
PENDING, GUARD, LATE, the stretch list, the pointers and the pipeline. The
command request falls at the ``hclk`` edge where SRST is first seen, and
cannot rise again while SRST is 1 (table 6). During it the AHB slave keeps
running; SRST reads 1 and every command that needs the sample domain gets
ERROR. Output words in flight are lost and the output is 0. The request
has no other reset, so ``rst_n`` must be asserted once after power-up
before the first COMMAND or staging write.

``hresetn`` resets the AHB slave and the sequencer of the command handshake
directly; the first transfer after its release is taken. LOST, COUNT and
EPOCH clear. The sample domain keeps running, with its model, next-segment
set and PENDING. ``hresetn`` leaves the request and the command word alone,
so a handshake that it cuts runs to its end. The cut command acts if
``hresetn`` fell after the edge that decides to raise its request, one
edge before the request rises (section 6.3), and gets no response either
way. An ``hresetn`` that falls in that edge's setup window lets the
command act whole or not at all. A cut SNAPSHOT does not load COUNT and EPOCH. Until the cut request has
fallen, a staging write waits, and a COMMAND waits after its first
data-phase cycle for the handshake to return to zero before it raises its
own request. At the rated clocks, for the first access after any one-cycle
``hresetn``, this makes at most 6 wait states for a staging write and 17 for
a COMMAND (4 and 13 in simulation without crossing delays, section 6.3).
Staging registers keep their content.

Once a staging write after ``hresetn`` has completed, a cut command has
acted if it is to act at all, and STATUS shows the outcome of a cut SEGMENT
or CANCEL whose switch count lies beyond that point. PENDING then reads 1
after a SEGMENT that acted and 0 after a CANCEL that acted. A SEGMENT that
switches before STATUS is read leaves PENDING at 0, as one that did not act,
and sets LATE only when the switch is late (section 5.2). A cut TIMELOAD or
SNAPSHOT leaves no sign, because no STATUS bit shows an armed load, and
COUNT and EPOCH clear on ``hresetn`` and are not loaded by a cut SNAPSHOT.

``test_mode`` bypasses the two reset synchronizers and holds every SRAM chip
select inactive.
