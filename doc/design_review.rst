.. ===========================================================================
.. design_review.rst: review findings on the DTU plan and their cover
.. ===========================================================================

===================
DTU design review
===================

1 Scope
=======

The plan was reviewed before design work against the block's requirements
only, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the timing, area and power budgets. A second
review of the plan added cases S1 to S5. Each finding below was shown with
a failing case; the fix went into the DTU specification or the interface
reference, and the test or run in the last column must cover it. Testbench
runs are named by their ``+test=`` argument.

2 Findings
==========

Table 1 lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 16-bit integer delay of 33,000 samples taken modulo the 32,768-sample
       buffer reads 232-sample-old data outside a modular guard and leaves it
       flagged valid. Holding the read pointer instead is overtaken by the write
       pointer within 8 clocks and puts a multiplexer on the one-cycle address
       path.
     - serious
     - The guard is a range check of each slot's lane-0 delay against
       ``D_min`` = 88 and ``D_max`` = 32,680 samples, made on the model's next
       value and registered beside ``Dw``. Revision B saturates ``Dw`` at the
       violated bound before that register and flags the word invalid.
     - ``guard`` run on revision A, and on revision B's patched RTL
   * - R2
     - One valid-since pointer, moved when ``smp_valid`` rises: at a delay of
       8,000 samples a 3-word dropout flags 990 good words, and windows read
       past a falling edge while the input is still invalid leave unflagged.
     - serious
     - A list of four invalid stretches, the open one ending at the write
       pointer; a window touching a stretch is invalid; a full list merges its
       two oldest entries, which errs only toward flagging.
     - ``dropouts`` run, every ``out_invalid`` against the reference model
   * - R3
     - Gating a stage's clock while it holds no valid word never clocks the
       first valid word in; enabling from the incoming valid alone leaves
       ``out_valid`` high and repeats the last word through idle.
     - serious
     - Each stage's gate enable is the valid entering it or held in it; the
       flags, write pointer and stretch list stay on the free-running clock.
     - ``idle`` run (valid, idle, valid at odd slots, sample-exact restart)
       and the idle power measurement
   * - R4
     - Every difference term at ``p``'s binary point: the smallest phase ``d2``
       step (2^-48 turn per clock squared) is 24 times the physical value at
       8.4 GHz, so ``d2`` and ``d3`` round to zero and the phase is off by half
       a turn after 1 s.
     - serious
     - Each term has its own binary point and is added after an arithmetic
       shift; formats derived for 10 s segments (DTU specification,
       section 5).
     - ``model`` run: generator against the exact polynomial with the error
       bounds asserted
   * - R5
     - A COMMAND that ends 15 ns after ``rst_n`` falls gets OKAY; after the
       reset the still-high request lands an old set 52 minutes ahead of the
       restarted time base, and every later COMMAND gets ERROR.
     - serious
     - ``rst_n`` reaches ``hclk`` through its own reset synchronizer and aborts
       a waiting command with ERROR and LOST; the ``clk``-side detector arms
       only after seeing the request low; COMMAND holds the bus until the
       acknowledge.
     - ``reset_sample`` run (``rst_n`` alone in mid-traffic, a COMMAND in each
       handshake phase, an access in the first cycle after release)
   * - R6
     - ``hresetn`` through a synchronizer: the master's first transfer after
       release completes against the slave's reset outputs, so a write is
       lost and a read returns 0 with OKAY.
     - serious
     - The slave is reset directly by ``hresetn``, which AHB-Lite releases
       synchronously, timed as an ``hclk`` input.
     - ``reset_fabric`` run (``hresetn`` alone in mid-traffic, an access in the
       first cycle after release)
   * - R7
     - A core of 2,350 x 1,180 um leaves 1.147 mm^2 beside the macros, of which
       0.36 mm^2 is soft-blocked: cells sit at 65% where they may go, and at
       115% east of centre in the channel.
     - serious
     - Utilization counts only area that takes cells; the core grows to about
       2,500 x 1,250 um; the FIR spreads along the central channel; each
       region's density is measured.
     - floorplan check in CI (total and per region), first placement record
   * - R8
     - Drops of nested levels add, so the block should hold only a share of
       3%.
     - none
     - The block is one level. Its sources are the ends of the met5 straps at
       the west and east edges, so the straps' drop across the block is
       already charged to it; the drop up to the edge is the chip's.
     - sign-off ``ir`` check with those sources
   * - R9
     - ``p + (l * d1) >> 3`` parses as ``(p + l * d1) >> 3``, and a logical shift
       of a negative ``d1`` moves lane 1 by 8,192 samples.
     - minor
     - ``p + ((l * d1) >>> 3)`` with ``d1`` signed.
     - ``delay_steps`` run with a falling delay

Table 2 lists the cases of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A 10 s segment has 8e8 updates. A shifted add that drops the finer
       part of ``d1`` each clock loses up to 0.093 sample, and the phase up to
       1.1 turns, against limits of 1/64 sample and 1/512 turn. A reference
       model with the same formats hides it.
     - serious
     - Each running term keeps the bits shifted out of the term added to it
       (residues of 7, 16, 28, 24 and 24 bits, cleared at a segment load). The
       error budget is derived term by term in the DTU specification,
       section 5.2, and the 99 extra flip-flops are in the always-clocked set.
     - ``model`` run against the exact polynomial; the budget derivation
   * - S2
     - An epoch load that moves the time base also moves the write address:
       for a whole buffer length the output is 1,232 words too old and not
       flagged.
     - serious
     - The buffer and the stretch list use a free-running slot index that a
       load never changes; the loaded count serves only switching and time
       stamps.
     - ``epoch`` run (load with a jump that is not a multiple of 4,096 words
       while data flows)
   * - S3
     - The sample-domain reset status, asserted asynchronously, drives AHB
       state and response flip-flops directly, which can split or hang the
       ERROR response.
     - serious
     - The status passes a two-stage ``dtu_sync`` before any AHB logic uses it;
       the ``clk``-side request synchronizer has no reset.
     - sign-off ``crossings`` check; ``reset_sample`` run
   * - S4
     - The timing of ``out_epoch`` against the programmed delay was not
       stated, so the block and the correlator array could read it apart by
       their delays.
     - serious
     - ``out_epoch`` follows ``smp_epoch`` by the fixed latency of 11 clocks,
       like ``out_valid`` (Interface, section 4.1).
     - ``epoch`` and ``workload`` runs check the flag on every cycle
   * - S5
     - A CANCEL that meets the segment switch gives no sign of which won.
     - serious
     - CANCEL goes through the command handshake; OKAY only when it removed
       a pending set, ERROR when the switch had already happened; a switch in
       the same slot wins.
     - ``segment`` run (CANCEL before and after the switch)

3 Smaller points
================

The 48-bit sample count wraps after 5.09 days, so the switch is judged by
the sign of the difference, and the time base can be loaded at an epoch so
that a test reaches the wrap. A switch count that is not a multiple of 8
takes effect at the first word that reaches it. Each write strip lies under
a met5 strap. The latency of 11 edges stands, because the guard keeps every
window written before it is read.

4 Review of the changes after freeze
====================================

The plans for revision B (DTU specification, section 13) and for the idle
power changes (section 8.1) were reviewed in the same way against the
requirements, before the revision B patch and the clock-structure trials
were written. The activity changes, which leave the architecture as it
is, were written while the review ran, and P1 and P2 were checked against
them. Table 2 lists the findings. B1 to B3 concern revision B and P1 to
P3 the idle changes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A time base whose upper part is clocked only on the carry of the
       lower part misses an epoch load in a slot without a carry: with a
       count of 0x0000_0001_2340 and 0x0123_4567_89A8 armed, the count
       becomes 0x0000_0001_89A8, and COUNT, EPOCH and a pending switch go
       wrong.
     - serious
     - The upper part's gate opens on the carry or on a load, and its D
       input takes the loaded or the incremented value.
     - ``epoch`` run (loads in idle on and off a carry slot)
   * - P2
     - If the start of an open stretch moved with its age, gating the list
       on open, close and drop events would freeze it through a long idle,
       and a stretch closed after 65,536 slots would look 200 slots long.
     - serious
     - The start never moves: a held bit, set once when the start reaches
       16,384 slots of age, stays on the free clock, and only the starts
       and ends are gated.
     - ``idle`` run (an idle of more than 16,384 slots)
   * - P3
     - Moving the ``clk`` pin to the north-east corner lengthens the
       always-running tree from about 1.8 to 2.7 mm, since the flags and the
       write pointer stay at the west end, and every gated tree would be
       padded to that latency.
     - minor
     - The pin stays above the channel between columns 1 and 2, with the
       gate cluster at the root there.
     - clock report and idle power of the clock-structure run
   * - B1
     - "ORs the flags into the invalid flag at E3" can be read as an OR after
       the E3 register, which pairs window ``m`` with guard ``m + 1`` and
       leaves the last held word unflagged at an exit.
     - minor
     - The OR is at the D input of the E3 register, beside the window flag
       of the same slot. The slack of that path (1.32 ns in run 06) and of
       the model-to-``Dw`` path (1.67 ns) is stated, and both are checked
       after the ECO.
     - ``guard`` and ``delay_steps`` runs on revision B; sign-off timing of
       revision B
   * - B2
     - Offsets computed from the held ``Dw`` would leave the range 0 to 16
       (93 after a reset) and read outside the window, giving X in RTL.
     - minor
     - The lanes take their offsets from the computed ``Dw``, which keeps
       them in range; only the bank rows use the held value.
     - ``reset_sample`` and ``guard`` runs on revision B; equivalence of the
       ECO netlist
   * - B3
     - Section 13 gave eleven clocks from E3 to the output (it is eight),
       said that CLEAR clears GUARD only (it also clears LATE and LOST), and
       placed every ECO cell beside ``dtu_addr``, although the ID constant
       lies in ``dtu_ahb``.
     - minor
     - The text is corrected, and the ECO places the ID cells beside the
       AHB read multiplexer.
     - ``ahb`` run; the ECO stage's placement report

The review found the held window inside written data and inside the buffer
at both bounds for the whole of an event, a one-sample step across either
bound without a jump of the window, and no flip-flop needed by the change.
