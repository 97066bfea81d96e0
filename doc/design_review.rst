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
     - ``dropouts`` part of the ``wrap`` run and the ``wrap`` run past slot
       65,536, every ``out_invalid`` against the reference model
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
them. The plan for the pipeline clock gate (section 8.2) was reviewed in
the same way while its trial layout was built. Its RTL was already
written, so P4 to P15 were also worked through that RTL, through the
testbench runs of both revisions on it and through the routed clock tree
of the trial. Table 3 lists the findings. B1 to B3 concern revision B,
P1 to P3 the idle changes of section 8.1 and P4 to P15 the pipeline
clock gate.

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
     - ``idle`` run (a stretch of 34,000 slots, whose first windows after
       the input returns lie more than 32,768 slots past its start), which
       fails on a held bit that is never set (DTU testbench, section 5)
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
   * - P4
     - ``smp_valid`` enables ``u_pipe_gate``, whose clock pin the routed
       trial reaches 0.65 ns after the ``clk`` pin, while the registers
       take their clock at 4.18 ns on average (slow corner). The input
       delay of 5.0 ns counts from that mean, so the enable has
       7.1 - (4.18 - 0.65) = 3.6 ns, less the latch setup, for the port
       buffer, the 1.1 mm from the pin on the west edge to the gate at
       (1,114.6, 609.3) um and an OR of twelve inputs. Section 11 gives
       ``smp_*`` 7.1 ns, and every nanosecond of insertion added below
       the gate comes off this path.
     - minor
     - Table 9 gets the path, with its budget taken from the gate's clock
       arrival, and each layout reports its slack. The trial does not
       list it among its worst setup paths. Should sign-off find it
       short, the input stage goes back to ``clk`` (``u_in_gate``,
       ``wr_data``, ``in_valid`` and ``in_epoch``, beside the write
       pointer, whose branch runs in idle anyway) and the enable becomes
       ``in_valid | rd_valid | (|pipe_valid)``, all register outputs.
       That variant passes the twelve runs and the case of P5 on the RTL.
     - sign-off setup in ``func`` at the slow corner, ending at ``GATE``
       of ``u_pipe_gate``; the timing report of the trial layout
   * - P5
     - A lone valid slot after a drained pipeline, for example slot 901
       between gaps from 703 to 900 and from 902 to 34,901 of the
       ``idle`` run, whose window (words 650 to 652) was written before
       the first gap. At its E2 only ``in_valid`` holds the gate open, at
       E3 only ``rd_valid``, and so on to ``pipe_valid[11]``. In a burst
       of two or more words the previous word's flag one stage ahead
       keeps the gate open, so in the twelve runs only ``smp_valid`` and
       ``pipe_valid[11]`` are ever alone. With ``in_valid``,
       ``rd_valid`` or ``pipe_valid[5]`` left out of ``pipe_busy`` all
       twelve runs still pass. With slot 901 added, each of the three
       fails there (``out_valid`` 0, expected 1).
     - serious
     - The plan handles the case. On the changed RTL the word leaves 11
       clocks after its input with the model's data, and ``pipe_clk``
       stops after it. The bench must contain such a slot, so that every
       term of the enable is checked and the mutation check can kill
       mutants of it.
     - ``idle`` run, with the lone slot to be added (the gaps above keep
       the held stretch start and the power window)
   * - P6
     - Revision B after the change. The committed revision B patch does
       not apply to the changed ``dtu_addr``, whose context now reads
       ``posedge pipe_clk``, and the build applies it without fuzz. A
       rebuilt revision A also renames the cells of synthesis and repair,
       so the swept cells that revision B's sign-off excepts from the
       frozen layout by name (30 cells, such as ``_18409_`` and
       ``rebuffer2951``) no longer match. The slacks of section 13.2
       (1.67 and 1.32 ns) belong to the old layout, and both paths now
       run from the free branch into leaves below the gate (P7).
     - minor
     - The refreshed patch (hunks at lines 58 and 123, with ``pipe_clk``
       in the context) passes ``git apply --check`` on a copy of the
       changed RTL and lands with the RTL. The held ``Dw`` still loads
       through ``slot_clk``, and the guard flags still enter the E3
       invalid-flag register, which now runs on ``pipe_clk``, so the
       behaviour is unchanged. Revision A is signed off again, the ECO is
       taken again on that database, the except list is taken from the
       ECO stage's summary, and section 13.2 gets the new slacks.
     - the twelve runs on revision B, which pass on the patched RTL with
       the gate; build of revision B's sources; sign-off of revision B
   * - P7
     - In idle only the root, the gate's clock pin and the branches of
       table 6 are to switch, with ``u_pipe_gate`` in the cluster under
       the ``clk`` pin and 154 of the 180 buffers of run 13 counted as
       serving the band. In the routed trial the tree builder moved
       ``u_pipe_gate`` to the centre of the central channel, two buffers
       below the pin, and the eight other gates of the root net beside
       their registers (``u_ptr_gate`` to the west end, ``u_const_gate``
       to the north-east corner). The part that runs in idle still holds
       132 buffers and 13.2 mm of wire for 418 registers and nine gates,
       48 buffers fewer than before. Of these, 67 serve the model alone
       and 35 serve only the 16 registers and two gates of the write
       side, GUARD and the reset synchronizer, padded to the 4.2 ns of
       the gated leaves. Because the two trees part so near the root,
       paths between them get little common-path credit (0.065 ns on
       ``u_model.p[36]`` to ``scan_out[5]``, which misses by 0.094 ns at
       the trial's route stage). A ``pipe_busy`` tied to 1 passes every
       run.
     - minor
     - Section 8.2 describes the tree as built, and the saving stands
       only on the trial's idle ratio, not on the count of run 13. The
       idle power check is the only check that sees the gate close.
     - clock report (part running in idle) and idle ratio of the trial
       layout; sign-off setup in ``func``
   * - P8
     - Section 8 still lists the valid, invalid and epoch flags among the
       always-clocked registers (about 550 flip-flops). With the change
       they run on ``pipe_clk``, 418 registers stay on ``clk`` in the
       trial, and a reader of section 8 alone would take the flags as
       free-running.
     - minor
     - Section 8 refers to table 6 for the always-clocked registers. R3
       keeps its wording, which describes the plan it reviewed.
     - text only
   * - P9
     - The model, the time base and the slot index must advance through
       idle. In the frozen RTL ``ptr_low`` shares one always block with
       ``in_valid``, so moving that block to ``pipe_clk`` would stop the
       slot index in idle, and every word after an idle would be written
       and read at the wrong slot.
     - none
     - The change gives ``ptr_low`` its own block on ``clk``. The carry
       gate of ``ptr_high``, the stretch list with its held bits, the
       model and the time base stay on ``clk``. The idle run passes on
       the changed RTL, with no ``pipe_clk`` edge in its power window.
     - ``idle`` run (17,003 idle slots with a switch inside them)
   * - P10
     - A register behind the gate that loads a new value while
       ``pipe_busy`` is low, or a stage gate whose enable ``pipe_busy``
       does not contain.
     - none
     - Each of the 67 stage gates behind ``pipe_clk`` is enabled by
       ``smp_valid``, ``in_valid``, ``rd_valid`` or bits of
       ``pipe_valid``. With all of them low every flag loads the 0 it
       holds, because ``in_epoch``, ``epoch_q`` and ``a3_invalid`` enter
       qualified by valid and ``active_q`` copies ``in_valid`` as
       ``valid_q`` does. From the first valid slot on, ``a3_rot`` holds
       ``(slot_q - dw_q) mod 4``, and those registers load only with
       ``in_valid`` high, which keeps the gate open for the next edge
       (P15 gives the slots before it). ``out_data`` takes 0 on the edge
       after the last word. The registers left on ``clk`` read only
       ``in_valid``, ``valid_q``, ``below_q`` and ``above_q`` from behind
       the gate, and these hold the values that they would load.
     - every run, which compares every output word on every clock
   * - P11
     - Commands and reads while the pipeline is idle: CLEAR during a guard
       event, TIMELOAD armed in idle, a SEGMENT that switches in idle,
       SNAPSHOT and STATUS.
     - none
     - All of them act on registers of table 6. GUARD is set by
       ``valid_q & (below_q | above_q)``, and ``valid_q`` holds 0 in
       idle, so CLEAR in idle clears GUARD and only the next valid slot
       in a guard event sets it again (section 13.1). The time base takes
       ``smp_valid`` and ``smp_epoch`` from the ports, not from behind the
       gate.
     - ``guard``, ``epoch`` and ``idle`` runs, which pass on the changed
       RTL
   * - P12
     - ``rst_n`` falls in the middle of a burst while ``smp_valid`` stays
       high through the reset.
     - none
     - The reset clears every flag at once, and ``pipe_busy`` falls to
       ``smp_valid``. A fall while ``clk`` is high leaves the latched
       enable in place until the falling edge, so ``pipe_clk`` gives no
       short pulse. During the reset ``wr_data`` follows the port as
       before, with the SRAM gate closed. After the release the pipeline
       starts from cleared flags, as with the free clock.
     - ``reset_sample`` run, which passes on the changed RTL
   * - P13
     - Scan shift and capture through two gates in series
       (``u_pipe_gate``, then a stage gate).
     - none
     - ``scan_en`` opens ``u_pipe_gate`` as it opens every other gate, so
       shift clocks every flip-flop behind it, and each chain keeps one
       clock because ``pipe_clk`` is ``clk`` for timing. In capture the
       enable is a function of scan flip-flops and ``smp_valid``, which
       the test patterns control. The shift test passes on all eight
       chains of the trial's placed netlist.
     - scan shift simulation through every chain of the final netlist,
       with its self-test of a gate without its test enable
   * - P14
     - Four-state reset check with ``smp_valid`` tied low: an unknown
       enable or clock behind the gate, and the registers without a
       reset (``dw_q``, ``wr_data`` and the stage data).
     - none
     - Every flag in ``pipe_busy`` has an asynchronous reset, so the
       enable is 0 from the start of the reset and ``pipe_clk`` is never
       unknown. ``dw_q`` stays unknown until the first valid slot, as
       before, and only valid slots read it. The check passes on the
       changed RTL and on its synthesized netlist (597 ``clk`` cycles, no
       unknown value). It now clocks nothing behind the gate after the
       reset, so the first edges of the flags after a reset are checked
       by the bench.
     - four-state reset check on the RTL and the netlist;
       ``reset_sample`` run
   * - P15
     - Whether a check proves the gate. Equivalence compares the netlist
       with the changed RTL, gate included. A proof against the frozen
       RTL cannot succeed, although no output differs: ``a3_rot`` holds 0
       after a reset where the frozen RTL loads ``(0 - dw_q) mod 4``,
       until the first valid slot reloads it, and register-by-register
       comparison needs invariants such as ``in_epoch`` implies
       ``in_valid``.
     - none
     - The gate is an integrated cell, so timing checks its enable as the
       cell's setup and hold of ``GATE`` to ``CLK`` in both modes, which
       is the clock-gating check here. That no output and no latency
       changes rests on the testbench, with the case of P5 added.
     - sign-off setup and hold in ``func`` and ``shift``; every run

The review found the held window inside written data and inside the buffer
at both bounds for the whole of an event, a one-sample step across either
bound without a jump of the window, and no flip-flop needed by the change.

For the pipeline clock gate the review found no register behind the gate
that loads a new value while ``pipe_busy`` is low once a valid slot has
passed, no stage gate whose enable ``pipe_busy`` leaves out, and no
command or status read that needs ``pipe_clk``. The twelve runs pass on
the changed RTL of both revisions.

5 Review of the spare-cell plan
===============================

The first spare-cell rule (15-cell islands over the logic, 1.5% of the
cells, 150 um tiles) and the revision-field ties were reviewed against
the requirements and against revision B in metal only, before the base
was built for sign-off. The review worked its cases through a trial
placement, clock tree and route of that rule, a first metal-only trial
of revision B on it and run 19. Table 4 lists its findings and what
became of each in the rule of section 15 of the DTU specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The change needs a gate for each of the 14 ``Dw`` bits and its
       selects. An island holds two multiplexers, and the three islands
       within 200 um of ``Dw`` hold six. The trial took 26 spares from
       six islands, nine bit gates 160 to 407 um from their registers.
     - serious
     - Each control unit gets a bank beside its registers, sized for a
       new next value of a 16-bit field (16 multiplexers) and split in
       two halves, and the islands drop to 1% of the logic.
     - ``spares.rpt``; distances in ``eco_b.summary``
   * - S2
     - The base left 0.602 ns at ``a3_invalid`` and about 1.0 ns at
       ``Dw``. After the trial the worst changed path was -2.084 ns
       (select nor2 0.84 ns, its buf_8 with ten loads 0.86 ns, a mux2
       318 um away 1.35 ns), with 53 slew misses.
     - serious
     - The base holds setup in reserve at ``Dw``, ``a3_invalid`` and
       the guard flags (section 15.2, and R2). The old value drives the
       select of each multiplexer, the flags its data inputs, and each
       island builds its selects once and takes each flag through one
       buffer.
     - changed-path slack in ``eco_b.summary``; sign-off of
       revision B
   * - S3
     - The model's compare sits at x = 1,550 um in the central channel,
       445 um from the flag registers, and the ``model`` islands about
       600 um east of it.
     - minor
     - The stage may cut any net of a register's repeater chain, so a
       spare can serve either end. Island names keep their region.
     - ``eco_b.summary`` (cut and island of each pin)
   * - S4
     - No island holds a diode, and the stage had no repair of its own.
       A flop D pin carries at most 91 um of floating met1 or met2.
     - minor
     - The ECO route cures antennas with metal bridges alone, and the
       stage reports the antenna check of the result.
     - antenna check in ``eco_b.summary`` and in sign-off
   * - S5
     - Nets that pass over used spares were rerouted too (22 in the
       trial).
     - minor
     - Every net but the changed ones is held as a special net. Signal
       nets with li1 or met1 over a used spare may give way, the stage
       lists those that moved, and clock nets never move.
     - ``eco_b.summary``; ``nets_rerouted`` of ``frozen``
   * - S6
     - The trial placed at 51.8% against the total limit of 52%, and
       the share was taken of cells that include the placer's buffers.
     - minor
     - The share counts synthesized cells only, and the total limit is
       derived again with the spares (section 9.1, 53%).
     - floorplan check in CI
   * - S7
     - The nearest gated flop gave the clock regardless of domain, so an
       ``ahb`` island's flop sat on ``clk``.
     - minor
     - An island named ``ahb`` takes an ``hclk`` leaf and others a
       ``clk`` leaf; a bank takes a leaf of its unit's registers.
       ``spares.rpt`` lists each leaf.
     - ``spares.rpt``; crossings check of a stepping
   * - S8
     - ``hclk`` had two spare flops and no control unit a minimum.
     - minor
     - The banks of ``dtu_ahb`` and ``dtu_cdc`` add four ``hclk`` flops,
       and every control unit has its bank.
     - ``spares.rpt``
   * - S9
     - Revision B would be taken on a base that is not signed off, and
       section 14 gave no reason for the RTL change.
     - minor
     - The spare base is signed off as revision A of release 2.0 before
       revision B is taken from it in the same ``make signoff``, and
       section 14 records the change and its reason.
     - run record of release 2.0
   * - S10
     - Sections 9.2, 13.2 and 15 and the settings disagreed, and the
       column count was wrong.
     - minor
     - Rewritten for the metal-only change.
     - this section
   * - S11
     - ``revb-count`` counted every spare flop as used, since its Q
       drives the next scan input.
     - minor
     - An output counts as used only when it drives a pin other than a
       scan input.
     - ``revb-count``
   * - S12
     - Chains with spare flops, and whether one ends a chain.
     - none
     - Chains stay within two flops of each other, and none ends on a
       spare.
     - scan shift of both revisions; floorplan check
   * - S13
     - Spare flops and idle power.
     - none
     - Every spare flop sits on a gated leaf that is closed in idle.
     - idle ratio of both revisions
   * - S14
     - Spare flops hold no reset and stay unknown behind closed gates.
     - none
     - Their Q reaches only scan inputs, which ``scan_en`` deselects, so
       no control output is unknown.
     - four-state reset check of both revisions
   * - S15
     - Spare flops and the tree builder.
     - none
     - They carry no do-not-touch mark and are ordinary sinks.
     - clock summary of the base
   * - S16
     - The revision-field tie and ``hrdata[8]``.
     - none
     - The tie drives the read multiplexer from LO, and its HI net
       exists.
     - ``revb-equiv``; the ID read of the revision B bench
   * - S17
     - Spare cells are not in the RTL.
     - none
     - The placed netlist is proved equal to the RTL with ``scan_en``
       low, since the spare flops cannot be observed then.
     - ``equiv-place`` in CI

The changed rule, the setup reserve and the metal-only ECO stage were
then reviewed in the same way, on a trial of the base and of revision B
taken from it, before the base was built for sign-off. Table 5 lists the
findings of that review. Its rows on the first review's findings agree
with Table 4 as it now stands and are not repeated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The reserve covers only the registers of the known late change.
       79 of the 242 registers of ``dtu_timebase`` and 3 of
       ``dtu_write`` have less slack than the 1.5 to 1.9 ns that the
       ``Dw`` change costs, so a metal-only change there would miss.
     - serious
     - None in the rule: a reserve at every banked register would tie
       up the model's and the time base's paths. Section 15.2 states
       that the base is prepared for the known change alone, and that a
       later change needs about 1.5 ns at its registers or all layers.
     - section 15.2
   * - R2
     - After the change the worst path to every bit of ``Dw`` runs
       through the guard flags, whose registers ``below_q`` and
       ``above_q`` had no reserve and kept 1.75 and 1.85 ns by chance.
       The flag to ``dw_q[3]`` took 1.68 ns.
     - serious
     - The flag registers get 1.5 ns of reserve, and the ECO stage
       reports their slack before the change beside the changed pins.
     - ``eco_b.summary`` (select sources); run 21
   * - R3
     - Held clock nets lost their non-default rule in the ECO session,
       27 changed nets ran beside clock wires at minimum spacing, the
       mean ``clk`` latency rose by 42 ps and untouched paths lost
       18 ps of setup and hold.
     - serious
     - Held wires with a non-default rule grow by its extra spacing in
       the ECO session. The latency now moves by 4 ps.
     - clock summaries of both revisions
   * - R4
     - Wires of revision B against revision A.
     - none
     - Only the changed and the listed moved nets differ.
     - ``eco_b.summary``; ``nets_rerouted``
   * - R5
     - The bank of ``dtu_addr`` took 13 of its 16 multiplexers and all
       three buffers.
     - none
     - Holds; the bank now comes in two halves near the registers.
     - ``spares.rpt``
   * - R6
     - An island joined a capture fence.
     - minor
     - Only banks join fences.
     - GROUPS of the base DEF
   * - R7
     - The banks of ``dtu_timebase`` and ``dtu_cdc`` landed 3 um apart,
       the densest 60 um window of the die at 85%.
     - minor
     - Banks stand at least 60 um apart. The local density is measured
       by ``check-density`` (logic cells over free rows, 60 um windows in
       10 um steps, at most 85%). On release 2.0's base the densest window
       read 64.6% placed and 76.6% routed, both in the north-east corner,
       and the ``dtu_cdc`` and ``dtu_timebase`` bank halves stand 65 um
       apart.
     - ``spares.rpt``; routing of the base; ``check-density`` in CI and
       the own checks
   * - R8
     - The net that the patch takes for GUARD could carry the complement
       if synthesis mapped the gate otherwise, with no error.
     - minor
     - The stage checks that an o21a of ``below_q``, ``above_q`` and
       ``valid_q`` drives it, and stops otherwise.
     - ECO stage
   * - R9
     - Two bits took a far island ahead of a repeater while three bank
       multiplexers stayed free.
     - minor
     - Each repeater between a cut and its register counts 100 um.
     - ``eco_b.summary``
   * - R10
     - A route that added a cell would have been spliced without
       complaint.
     - minor
     - The stage stops on an added cell, a router or antenna violation,
       and the splice on any change to COMPONENTS or PINS. The islands
       hold no diode, so an antenna that bridges cannot cure stops the
       stage.
     - ECO stage; ``def_splice.py``
   * - R11
     - The reserve's cost to revision A is not shown.
     - minor
     - Not measured: no base of the final rule was built without it.
       Sign-off's figures of the base are in run 21.
     - run 21
   * - R12
     - Utilization with spares.
     - none
     - Holds (total 52.1% against 53%).
     - floorplan check in CI
   * - R13
     - Fill, taps and decap.
     - none
     - Holds: every section of the DEF but NETS is revision A's.
     - ``revb-count``; ``frozen``
   * - R14
     - Scan chains.
     - none
     - Holds.
     - scan shift of both revisions
   * - R15
     - Idle power.
     - none
     - Holds by reasoning, and is measured at sign-off.
     - idle ratio of both revisions
   * - R16
     - Section 13.2 and parts of section 15 described an older state.
     - minor
     - Rewritten to the signed-off build.
     - this section

6 Review of the 100 MHz grade
=============================

The testbench was run at the ``clk`` period of the 100 MHz grade (10 ns,
with ``hclk`` at 20 ns) beside the release period of 12.5 ns, and Table 6
lists what that showed (T1). Row T2 is the ECO stage's dependence on one
gate of revision A, an open item of release 2.0. The plan for the grade
(DTU specification, section 16) was then reviewed against the rest of
that specification, the constraints, the flow and the placed database of
run 22, and rows G1 to G10 give its findings. The review came after the
first routed trials of run 23, which served to find causes, and before
the grade's signed-off build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The reference model kept the first 64 branches of command landings
       and dropped the rest without a message, and the widest count that
       the bench prints was taken before the cut. The ahb run passed at
       12.5 ns and failed at 8, 9.9, 10, 10.1 and 12 ns, at 10 ns with
       ``COUNT_LO reads 5678a204, which no SNAPSHOT landing gives`` (79
       branches before the cut). A cut set hides no fault, but the
       released ahb run was judged on one, and its verdict depended on
       the period.
     - serious
     - The run stops with ``$fatal``, naming the count and the limit,
       when more branches remain than the limit. The limit is 1,024,
       against at most 182, 272 and 420 branches at 12.5, 10 and 8 ns
       (DTU testbench, section 3.1), and ``DTU_REF_MAX_BRANCH`` can set
       another.
     - ``bench-branches`` (ahb at 10 ns passes with 272 branches) and
       ``bench-branch-selftest`` (a limit of 64 stops at 70) in CI; the
       sign-off bench check of both grades
   * - T2
     - The patch took GUARD as the net on pin B1_N of the gate in front
       of ``guard_sticky`` and required an o21a of the three flag
       registers there. A base rebuilt from changed RTL or constraints,
       which synthesis may map otherwise, would stop the stage although
       it still forms the function.
     - minor
     - The patch gives GUARD by its function, ``valid & (below | above)``
       of ``valid_q``, ``below_q`` and ``above_q``. A signal finder
       evaluates the nets near those registers with the cells' Liberty
       functions, takes the one nearest the data pin of ``guard_sticky``
       in either polarity, with a second form of ``a3_invalid`` for the
       complement, and stops, naming the function and the nets searched,
       where none fits. The stage checks the evaluated cone against
       revision A's DEF (DTU specification, section 15.4).
     - ``revb-metal-selftest`` (flag registers swapped): detected.
       Revision B from a copy of run 21's revision A: routed DEF, netlist
       and GDS identical to run 21's, ``revb-count`` 0. On the rebuilt
       base of run 24 the finder took the complement, the output of an
       o21ai_0. Tapped by a spare multiplexer 146 um away it gave 1.31 ns
       of slew, which sign-off's electrical check failed. The stage now
       taps no cell of the least drive, and ``a3_invalid`` takes a third
       form that builds GUARD from the three registers' outputs
       (section 15.4).
   * - G1
     - With the change ``u_in_gate`` hangs from ``clk``, so the clock
       stage moves it into the gate cluster under the ``clk`` pin
       (``clock_gate_cluster`` = 2), where it gets about the lead of
       ``u_pipe_gate`` instead of sitting a level or two above its
       registers. ``smp_valid`` also reaches two more gates of that
       cluster through the epoch load, ``u_timebase.u_epoch_gate`` and
       ``u_timebase.u_upper_gate``. A timing report of run 22's placed
       database at 10 ns, with ideal clocks, gives ``smp_valid`` to
       ``GATE`` +2.61 ns at ``u_pipe_gate``, +1.79 ns at the epoch gate
       and +1.09 ns at the upper gate, and -0.08 ns to the time base's
       D pins. A lead of about 3.6 ns makes every one of these gate paths
       fail, as it did for ``u_pipe_gate`` (-0.71 ns routed), so the
       change moves the failing check instead of removing it.
     - serious
     - Gates whose enable depends on a sample input (``u_in_gate``,
       ``u_epoch_gate``, ``u_upper_gate``) are kept out of the cluster and
       placed beside their registers, on the branches to the write side
       and to the time base that already run in idle. Should the time
       base still miss, it takes its epoch load from ``in_epoch`` with the
       count forwarded, which needs an equivalence argument of its own.
       The budget table of section 16.3 gets a row for each of these
       paths.
     - A routed trial of the grade with every path from ``smp_valid`` met
       at ``D`` and ``GATE`` pins at the slow corner, hold and port skew
       of the input stage met at every corner, and ``idle-ratio-g100`` at
       most 15%. Holds without the proposed fix: the tree builder placed
       ``u_in_gate`` beside the input registers in the west, its clock
       1.9 ns ahead of their mean, and the time base's gates beside the
       time base (run 24). At the slow corner ``smp_valid`` to ``GATE``
       met by +0.76 ns at ``u_in_gate``, +0.67 ns at ``u_epoch_gate`` and
       +0.40 ns at ``u_upper_gate``, and the worst sample input path by
       +0.22 ns. Sign-off's clocks check (port skew) and hold passed at
       every corner, and the idle ratio is 14.4%.
   * - G2
     - The budget table of section 16.3 takes the 1.0 ns reserve off the
       path from ``Dw`` to ``addr1``, but ``dtu_eco_reserve.sdc`` raises
       the uncertainty at the clock pins of ``dw_q`` and ``a3_invalid``
       (1.5 ns at ``below_q`` and ``above_q``), so it binds the paths that
       these registers capture, which the table leaves at 9.6 ns. Synthesis
       and the path report of run 22 read no reserve. On run 22's placed
       database at 10 ns, ``a3_invalid`` (from ``dw_q[1]`` through the
       stretch compare) has +0.419 ns without the reserve and -0.581 ns
       with it, ``above_q`` -0.308 ns, ``below_q`` -0.274 ns and ``dw_q``
       -0.074 ns, while ``Dw`` to ``addr1`` keeps +0.563 ns either way.
       These are the grade's worst register paths, not the rotator's
       -0.195 ns, and without them revision B's change cannot be taken in
       metal at 10 ns.
     - serious
     - The budget table gives the model to ``Dw`` and to the E3 invalid
       flag 10 - 1.375 = 8.6 ns, the model to the guard flags
       10 - 1.875 = 8.1 ns and ``Dw`` to ``addr1`` 9.6 ns, each less
       setup. The
       grade's synthesis reads the reserve on these registers, and the
       timing reports of the layout stages show these endpoints with it.
     - A path report of the grade's placement and routed trial with the
       reserve read and all four endpoints met, then revision B's
       metal-only change on the grade's routed base with its changed
       registers met at 10 ns. Budgets corrected in section 16.3. The
       layout stages read the reserve, and on the grade's routed trial
       (run 24) the endpoints met with it: ``a3_invalid`` +0.44 ns,
       ``above_q`` +0.36 ns, ``below_q`` +0.53 ns, and the block by
       +0.17 ns in the flow's own timing. Synthesis still reads no
       reserve. A metal-only stepping of the grade is not built here, so
       its changed paths were not measured.
   * - G3
     - The floorplan check follows each chain from ``scan_in`` through
       repeaters to ``SCD``, and from ``Q`` on to ``scan_out``. The and2
       gates that the placement stage now puts at both ends are not
       repeaters. Run 22's placed DEF, with chain 0 given its two gates as
       the placement stage builds them, fails with ``chain 0 (clk): 0
       flops, ends at no scan output`` and 511 flops left out, where the
       unchanged DEF passes. Every layout built since the scan ports were
       gated, revisions A and B included, fails ``check-floorplan``,
       which CI and the own checks of both grades run.
     - serious
     - The walk passes an and2 at a chain end only where its other input
       is ``scan_en`` through buffers, as the scan shift tracer does. A
       new selftest case with that input on another net must fail.
     - ``check-floorplan`` on a placement with gated ports, and
       ``check-floorplan-selftest`` with the new case. Fixed: both
       grades' placements pass, and the case
       ``floorplan_ungated_scan_out`` (enable of chain 0's output gate
       taken off its net) fails with ``ends at no scan output``.
   * - G4
     - Section 16.3 gives the grade its own start and total utilization
       limits in a section 16.4 that does not exist, and the settings
       hold one set for both grades (44.5% and 53%). Run 22 reached 45.2%
       and 53.1% with medium-effort synthesis, so ``g100-check-floorplan``
       fails as in run 22 unless high effort happens to take back 0.7
       points of start. The 53% total was derived at 12.5 ns from the
       start, eight points of repair and 0.7 points of spares, and the
       repair at 10 ns has not been measured.
     - serious
     - Section 16 derives the grade's start and total limits from its
       own scan netlist and the repair seen in the routed trials, and
       keeps 58% per region and 50% around ``dtu_addr``. The settings
       take them by the grade's period and leave revision A's as they
       are.
     - ``g100-check-floorplan`` with the grade's limits, ``check-floorplan``
       of revision A at 44.5% and 53%, and the floorplan selftest. Fixed:
       section 16.4 gives 45% and 54% from the grade's 44.7% start (run
       24). The settings select them by the period, and revision A keeps
       44.5% and 53%.
   * - G5
     - The scan port gates are already in the flow that both grades
       share, and section 16.3 makes the RTL change both grades'. From the
       new head ``make signoff`` builds a revision A that run 21 never saw
       (and2 gates in place of the port buffers, ``u_in_gate`` at the
       root, a new netlist), and revision B's patch lands on that new
       base. No sign-off of A or B is planned, the README status and
       run 21 then hold for commit 4229a9b alone, and sections 8.2
       (``pipe_busy``, table 6), 11 (the scan port and ``smp_valid``
       rows of table 9) and 12 (chain ends near the pins for timing in
       ``func``) describe the old design.
     - serious
     - Either revisions A and B keep release 2.0's RTL and flow, with the
       change and the gates behind the grade's variables, or the plan
       puts a whole ``make signoff`` of both revisions at 12.5 ns on the
       new head, with a run record, before the grade's sign-off run. The
       sections named are rewritten in either case.
     - ``make signoff`` on a clean checkout of the new head, with
       ``SIGNOFF PASS`` for ``dtu`` and ``dtu-b``, ``revb-count`` with no
       cell added or moved, and both idle ratios at most 15%. Taken: both
       revisions are built and signed off again from the changed RTL and
       flow (runs 24 and 25, ``SIGNOFF PASS`` for ``dtu`` and ``dtu-b``,
       ``revb-count`` 0, idle ratios 14.1% and 14.0%), and sections 8.2,
       11 and 12 are rewritten.
   * - G6
     - Not every register keeps its cycle. ``dw_q`` has no reset, so after
       a sample-domain reset, or a stretch with ``scan_en`` high, the
       held ``a3_rot`` differs from ``(slot_q - Dw) mod 4``. The old
       ``pipe_busy`` reloaded it on the edge that takes the first valid
       sample, the new one only on the edge after. Both RTLs were
       simulated side by side on one random stimulus at 10 ns (81,626
       clocks, 52 resets, ``scan_en`` and ``test_mode`` stretches, AHB
       traffic). ``a3_rot`` differed on 55 clocks, each after a reset or
       ``scan_en`` and with ``a3_valid`` low.
     - minor
     - Section 16.3 claims equal outputs, and equal registers while they
       carry a valid word. Section 8.2's argument for the bank rotation
       holds from the first valid slot after reset.
     - The side-by-side simulation, or a bounded proof of the outputs of
       both RTLs, kept as a check with a selftest (for example a
       ``pipe_busy`` without ``rd_valid`` must fail). The claim is
       restated in section 16.3. The side-by-side simulation was run once,
       for this review, and is not kept as a check; the released bench
       passes on the changed RTL at both periods. An attempt to prove the
       changed netlist against the old RTL by equivalence ended without
       an answer (no relation between the registers found), so no proof
       of the old and new RTL stands. Narrowed in release 5.0 (run 29):
       ``make bench-history-side`` runs revision A's RTL of release 2.0,
       read from commit 7c0faed of the repository's history, against the
       present RTL on the twelve bench runs and on the driver with seeds 1
       to 3 (60,000 clocks each, with resets, ``scan_en`` and
       ``test_mode`` stretches and AHB traffic) at 12.5 ns. Both RTLs pass
       every bench run, and every port is equal on every ``clk`` and
       ``hclk`` edge of all 15 runs. The target stops with a message where
       the history is absent, and its selftest shows it failing on an
       unknown commit, a missing repository, a shallow clone, a trace one
       clock late and a ``pipe_busy`` without ``rd_valid``. A one-off trace
       of internal registers on the three driver runs found ``a3_rot``
       different on 44 edges, each the first edge with a valid sample
       after a sample-domain reset, with ``a3_valid`` low, and every
       register of the valid path equal. Equal registers rest on that
       one-off trace, and the kept check runs at 12.5 ns only (a one-off
       run of the bench at 10 ns was equal too).
   * - G7
     - With the gates ``scan_out`` is 0 whenever ``scan_en`` is low, so a
       tester sees the first bit of an unload only after it has raised
       ``scan_en``, and ``scan_en`` to ``scan_out`` becomes a path between
       ports. The ``B`` input of each of the 16 gates stuck at 1 cannot
       be observed in shift or capture. The interface reference says
       nothing of either.
     - minor
     - Interface, section 1 states that ``scan_out`` is valid only while
       ``scan_en`` is high, and the test coverage lists the 16 faults as
       untestable.
     - ``scan-enable``, whose report then holds the path from ``scan_en``
       to ``scan_out``, and the interface text. Interface section 1, the
       specification's section 12 and the integration notes say so. The
       16 faults are listed in section 12, and no coverage figure is kept
       for them.
   * - G8
     - Section 16 numbers its tables from 13, which section 15 already
       uses. The plan, its trial table and the Makefile rest on run 23
       (-2.09 and -0.71 ns routed, high effort closing the paths between
       registers), which has no record, and the run index lists neither
       run 22 nor run 23. The trial table names the rotator's path for
       ``clk`` register to register but gives its routed shortfall on
       ``dtu_timebase``.
     - minor
     - Tables numbered 14 to 16, a record of run 23 with its path
       reports, both runs in the index, and that row of the trial table
       split by path.
     - The run index and section 16. Fixed: tables 14 to 16, runs 22
       and 23 recorded and indexed, the trial row split.
   * - G9
     - Input stage and SRAM write port. In the simulation of G6,
       ``in_valid``, ``in_epoch``, ``wr_data``, ``wr_csb`` and every
       output agreed on every clock, resets, ``scan_en`` and ``test_mode``
       included. The testbench passes on the changed RTL at 10 ns (idle,
       workload, epoch, reset_sample, mixed, wrap, ahb) and at 12.5 ns
       (idle, workload, guard, segment), and so does the four-state reset
       check of the RTL.
     - none
     - Holds.
     - The sign-off bench check of both grades. Holds: the bench check
       passed for ``dtu`` and ``dtu-100`` (run 24).
   * - G10
     - Static IR drop with each SRAM at 7.5 mW.
     - none
     - Holds by reasoning: run 21 gave 0.35% (6.4 mV) at 6 mW per SRAM
       and 80 MHz, and 1.25 times that stays far below 3%.
     - The grade's sign-off run. Holds: 0.44% (7.95 mV) at 7.5 mW per
       SRAM (run 24).

7 Review of the dtu-2k plan
===========================

The plan of the derivative (DTU specification, section 17) was reviewed
against the rest of that specification, the integration notes, the RTL
under ``DTU_SRAM_2K``, the flow settings, the sign-off configuration, the
kit's views of the 2 KB macro and the placed database of run 26, before
the derivative's first routed run. The review ran its own simulation of
the address and align units against a tagged buffer (40,000 slots, the
pointer wrap, ``Dw`` from 12 to 4,086 and both held bounds: 480,000
checks, no error, and 45,346 errors with a row base mutated by one) and an
exhaustive check that no read meets its write for every ``m`` mod 4,096
and every ``Dw`` in range. Rows K1 to K7 give its findings, commonest
cases first. The outcomes come from the first routed build, with the
flow's figures and the sign-off command's on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - All 162 supply points of ``signoff/dtu_2k_power.toml`` missed the
       met5 straps by 1.9 um: they were printed from the first outline's
       grid, before the core moved onto a row line, so the sign-off IR
       check would stop on the first point.
     - serious
     - The points were printed again from the derivative's grid. The
       new ``power-sources`` check prints them from each level's routed
       DEF and compares them with the configuration's list, and its
       selftest moves one point. Releasing it showed that the released
       outline's east points, at 2,265.04 um, came from an older core
       edge; they lay on the straps, and are now the script's 2,262.74.
     - ``d2k-power-sources`` (162 of 162 equal) and its selftest; the
       sign-off IR check: 0.23% on VDD and 0.25% on VSS (4.6 mV) with
       each SRAM at 9 mW.
   * - K2
     - The 2 KB macro puts ``addr1[8:7]`` on the write-port edge and
       ``addr1[6:2]`` at the far end of its side edge, 380 to 500 um from
       the ``dtu_addr`` region, where the plan said 30 to 340 um for
       every group. They take the last bits of the subtraction and end
       the bank address group's worst paths (+1.45 to +1.96 ns placed).
     - minor
     - Section 17.5 gives the pin groups, their distances and the strip
       wiring, and table 21 requires +1.0 ns after routing.
     - Path report of the routed build: bank address +1.494 ns, to
       ``addr1[8]`` of bank 2.
   * - K3
     - The four ``clk0`` pins stand at the array's outer corners,
       1,100 to 1,250 um from the SRAM clock gate, where the plan said
       all eight clock pins lay within 700 um.
     - minor
     - Section 17.5 gives their places and makes the 0.5 ns window around
       the registers' mean arrival a requirement of the tree.
     - Route stage summary: SRAM pins at 4.109 to 4.176 ns against the
       registers' mean of 3.930 ns at the slow corner, and 1.467 to
       1.479 against 1.424 ns at the fast one.
   * - K4
     - The congestion figures of run 26 came from the picture tool's
       own global route. The router's, on the same placed block, finds
       eight gcells one track over their adjusted capacity (the
       tightest at 109%, north of bank 3's capture register). A stale
       report of the first outline lay beside the new one.
     - minor
     - ``flow/congestion.tcl`` (``make congestion``) runs the router's
       global route and deletes the old report first; the picture comes
       from ``flow/congestion_picture.tcl``. Section 17.4 and run 26 give
       the router's figures.
     - Run 26's record. The route stage routed with no violation after
       its first detailed route pass.
   * - K5
     - Table 19 named the FIR to the rotator (from section 16) as the
       worst path between registers, where the report gives
       ``u_lanes.active_q`` to ``u_lanes.lane_nco[46]``, and named
       ``out_data`` where the worst output path ends at ``out_epoch``.
       The write path is 1.6 to 1.9 mm, not 1.4 mm. Sections 2 and 10
       gave 16 SRAM clock pins and 6 mW without a word on the derivative.
     - minor
     - Corrected from the path report, and sections 2 and 10 name the
       derivative's eight clock pins and 9 mW.
     - Section 17 read again against ``reports/trial/paths_func_slow.txt``.
   * - K6
     - The integration notes had no section on the derivative, whose
       outline, pins, supply points, SRAM power and scan chains differ,
       and whose ID register reads as revision B's. Section 17.1 claimed
       equal ports cycle for cycle, which scan shift data do not give.
     - minor
     - Integration notes, section 11, with the channel and pin-access
       decisions. Section 17.1 restricts the claim to ``test_mode`` low.
     - The hand-off views of the derivative and its routed scan report
       (521 and 522 flops on the ``clk`` chains, 635 on ``hclk``).
   * - K7
     - The grid leaves out four met4-to-met5 vias at the top ends of the
       south macros' VSS rings (PDN-0110), where a strap crosses only
       1.1 um of the ring's end. The released grid has no such warning.
     - minor
     - Accepted: each ring side keeps about 14 other VSS vias, and
       moving the straps would move every supply point.
     - The sign-off IR check: 0.25% on VSS.

8 Review of the dtu-2k power plan
=================================

The power plan of the derivative (DTU specification, section 17.7, changes
C1 to C4) was reviewed against sections 8, 12 and 17.1 to 17.6 of that
specification, the breakdown of run 28, the RTL and flow changes, the
gating, organization and side-by-side checks and the trial layouts of run
29, before the first routed build of the plan. The review ran the
side-by-side, gating and gating selftest targets (all passed), timed the
model's step sums on release 4.0's routed layout at the slow corner, and
measured clock pin slews and SRAM clock arrivals on the trial layouts at
the typical corner. It found no fault in the arithmetic of C4 (the upper
bits take the sign of the step and the carry, so they change by -1, 0 or
+1 and any change flips their lowest bit, from any state), in C3, in the
port edges of C1 (a subset of revision B's, none in a test mode) or in the
register clock pins of C2 (132 ps at the typical corner). Rows P1 to P5
give its findings, commonest cases first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The plan cannot meet the standard-cell goal of 31.0 mW. Its
       estimates add up to 32.18 mW and its best trial (C1 to C4) gave
       31.64 mW, while the whole block met 75.0 mW by 0.65 mW. The C2
       estimate came from tree trials that no run record held.
     - serious
     - Run 29 records every trial with its figures. A fifth change, one
       write data register a bank fenced beside the sample pins (C5),
       takes the write data wires, 0.995 mW in the trial, to the writes
       of their own bank. The best trial still missed the goal by
       0.59 mW, and the goal stays open in ``signoff/pending`` with the
       release build's figure.
     - Run 29 (t10) and the sign-off power check of the release build
       (run 30): 74.30 mW in all, 31.59 mW of standard cells, open, and
       11.6% in idle.
   * - P2
     - The enables of the C3 and C4 gates are carries of 35 to 48-bit
       sums, which arrive at 12.26 to 12.76 ns in release 4.0's layout,
       while a gate clocked in the root cluster must have its enable by
       12.55 ns. No trial reported the timing at these gates.
     - serious
     - The five gates do sit in the root cluster. Their enables are
       timed by the flow and by sign-off like any other endpoint, and the
       repairs meet them.
     - The sign-off slack check of the trials and of the release build,
       every endpoint with the gates' enables included: setup +1.205 ns
       (t6, run 29) and +1.279 ns (run 30).
   * - P3
     - Each gated ``clk0`` net has one buffer beside its gate and about
       450 um of wire round the macro to the pin, which reaches 164 ps
       at the typical corner in the trial (bank 2), where the register
       clock pins stay under 132 ps and sign-off allows 150 ps.
     - serious
     - The tree stage puts a buffer of its own just outside the pin's
       edge for every macro clock pin farther than 300 um from its
       driver (``macro_clock_reach``), so the long wire drives one input.
     - The sign-off clocks and electrical checks of the release build
       passed (run 30), with the eight SRAM clock pins at 3.861 to
       4.200 ns against the registers' mean of 3.861 ns at the slow
       corner.
   * - P4
     - Section 12 speaks of the 16 scan port gates only. The derivative
       adds eight port clock gates whose enable (``~csb``) is held at 0 in
       a test mode, so a stuck-at-0 fault on it cannot be seen, and five
       model gates whose enable stuck at 1 is redundant by construction.
     - minor
     - Section 17.7 states the faults that the new gates leave
       unobservable.
     - Section 17.7 read against the RTL.
   * - P5
     - The gating selftest only holds gates open. An access that a gate
       drops is caught by the organization check alone, which stops
       numbering slots after a ``scan_en`` edge until the next reset, and
       no bench run has a nonzero third-order term, so only the driver
       runs open ``u_d2_gate`` and ``u_g2_gate``.
     - minor
     - A selftest case drops every even-slot write at the ``clk0`` gates
       and must fail the organization part of the gating run. The
       driver runs of the side-by-side check, which compare every port
       with revision B, stand for the opening of the C3 gates; no count
       of their openings is kept.
     - ``bench-2k-gating-selftest``: ``d2k_gate_write_dropped`` detected
       (``slot 20 written 0 times, expected once in bank 2``).

9 Review of the handshake repair
================================

The repair of the command handshake (commit b9c030f) was reviewed line by
line in the RTL of ``dtu_cdc``, ``dtu_ahb`` and the top level against
sections 6 and 7 of the interface reference, section 7 of the
specification and section 4 of the integration notes, as committed up to
run 31, and against the three faults that it mends. Sequences of ``hresetn``, ``rst_n`` pulses
from 1.12 ns, COMMANDs and staging writes were worked through the
sequencer, the request, the acknowledge and the edge detector, together
with every register that samples a register which an asynchronous reset
is clearing in the same clock. The review ran ``make reset-crossings``
with its selftest and history targets (all passed), the four tests of the
handshake bench on the repaired RTL (all passed) and on release 5.0's RTL
(each found its fault), and scratch benches compiled like
``bench-branches``. These ran the RTL without crossing delays, a copy of
``dtu_cdc`` with transport delays on its crossing and reset wires, and
the synthesized netlist. The reset paths of run 31's routed layout were
timed at the slow corner with the clear and preset arcs of the
flip-flops enabled.

The runs bear out the figures of Interface section 6.3. The request rises
at the second ``hclk`` edge after the address phase and the command acts
at the third ``clk`` edge after that. The first three rows of table 6
take one wait state. Without crossing delays a COMMAND takes 7 wait states
at every phase, 9 when its address phase is the last cycle of the
previous COMMAND and 8 one cycle later, and an ERROR from the sample
domain ends one cycle after OKAY would. With the request and the
acknowledge each delayed 0 to 12.5 ns (16 pairs of delays at eight
phases) the ranges were 7 to 9 and 8 to 12. After a one-cycle ``hresetn``
at any offset into a COMMAND, the first staging write took at most 3 and
the first COMMAND at most 13 wait states without delays, and 5 and 17
with them, and the first access was always taken in its first cycle. In
normal operation ``hs_busy`` held no staging write after any outcome of a
COMMAND (150 writes, and 25 more after commands refused on SRST). Power-up
with both resets together, with either one released first and with
either one applied alone first left no unknown on ``hreadyout`` or
``hresp``, in the RTL and in the synthesized netlist. Random ``rst_n`` and
``hresetn`` pulses around 300 SEGMENTs at each of 20 pairs of clocks
(``clk`` 2.5 to 250 ns, ``hclk`` 20 to 100 ns) gave no hang and no ERROR
with PENDING set in the RTL without delays. The codes of ``hs_state``
change one bit on each step that ``hs_free`` decides. A ``cmd_q`` or
``cmd_word`` loaded in part at a reset edge never reaches the ``clk``
side, and ``hs_busy`` sampled as ``req`` is cleared only moves a staging
write by a cycle. The three faults of the commit recur in no run without
crossing delays. Rows H1 to H8 give the findings, commonest cases first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - An ``rst_n`` that falls 2.4 to 4.1 ns before the ``clk`` edge where
       a SNAPSHOT acts. In run 31's layout of revision A at the slow
       corner the reset values reach the D inputs of the held counts 6.08
       to 8.70 ns after the pin, while the fall of ``act``, which the
       reset brings about through ``req_last``, reaches ``ack`` only
       7.64 ns and the hold gate's enable 8.52 ns after it. The held
       counts, which have no reset, then take part of the reset values
       with the gate still open, and ``ack`` and ``result_q`` still take
       the action. The acknowledge and SRST reach their synchronizers 4 to
       6 ns apart, and where no ``hclk`` edge falls between them the
       acknowledge wins, so the SNAPSHOT is answered OKAY with a COUNT and
       an EPOCH made partly of count(m) and partly of the reset values. In
       the RTL with the edge detector's reset delayed 1.25 ns behind the
       time base's, 35 of 801 positions of a 5 ns pulse gave OKAY with
       COUNT 0xFFFF_FFFF_FFF8 where the count was 0x178, and none did
       without the delay. The paths lie inside the ``clk`` domain, where
       neither crossing check looks, and the specification's argument
       covers only the lack of reset of ``result_q``, the held counts and
       ``ack``.
     - serious
     - Fixed. The detector is reset synchronously, so the acknowledge
       takes no value that a reset is clearing, and no command acts at an
       edge where ``rst_look`` or ``rst_held`` shows the reset. The result
       and held counts are still taken at the action edge, and are
       withdrawn two edges later (ERROR with LOST set, COUNT and EPOCH not
       loaded) when ``rst_held`` or ``rst_look`` shows the reset at the
       action edge or the next (DTU specification, section 7).
     - ``reset-paths`` (structural, with the withdrawn values as its only
       exceptions), the handshake bench's ``reset_skew`` run, which
       delays the detector's reset 1.25 ns behind the time base's, and
       its ``sample_pulse`` run, which places pulses of 1.12 to 3 ns in
       the two ``clk`` periods before the action edge.
   * - H2
     - An ``hresetn`` falls inside the setup window of ``req`` at the
       edge where the request would rise. ``req`` goes metastable, and
       where it settles low while the first stage of ``u_req_sync``
       settles high on the runt, the ``clk`` side acts on the cut command
       and returns a one-cycle acknowledge that no request accounts for.
       The ``hclk`` side finds the handshake free and takes the next
       COMMAND at once. With that stage forced high for one ``clk`` cycle
       and the acknowledge's wire at 4 to 12.5 ns at the rated clocks, a
       SNAPSHOT taken right after ``hresetn`` was answered OKAY after 4
       wait states with the cut SNAPSHOT's count (816 against 856 for
       its own), and one taken a cycle later hung in ``HS_WAIT`` with
       ``req`` low, because the stale acknowledge held the request down
       at its edge. Without delays the hang also occurs at ``hclk``
       30 ns. This is fault (1) again. The specification's "leaves req
       high or low as a whole" holds for ``req`` but not for what the
       ``clk`` side took from it.
     - minor
     - Fixed. No handshake register on the ``hclk`` side has an
       asynchronous reset, and ``hresetn`` reaches the request only
       through ``go``, one edge earlier, which has a whole ``hclk`` period
       to settle, so the request rises or stays low as a whole.
     - ``reset-paths`` (``req``, ``hs_busy`` and ``cmd_q`` take nothing
       from ``hresetn`` or from a register that it clears). Metastability
       of ``go`` is argued, not simulated.
   * - H3
     - An ``rst_n`` of 1.12 ns falls after the request has risen and
       before the ``clk`` side has acted. The ``clk`` side leaves reset
       at the second edge after the pulse, skips one edge and then acts
       on what the first stage of ``u_req_sync`` took at its release. The
       request's clear reaches that stage through the clear arcs of
       ``u_rst_srst``, ``u_cdc.u_rst_req`` and ``req``, two test-mode
       multiplexers and wires that the constraints bound to 12.5 ns each,
       and no check times the whole path. Where it arrives after that
       edge the command acts after the reset and is answered ERROR from
       ``HS_WAIT`` with LOST set. With the request's wire at 12.5 ns and
       its fall at 15.5 ns, 26 of 108 pulse positions gave a SEGMENT
       answered ERROR with PENDING set after the reset. The 10 ns grade
       fails in the same way (10 and 13 ns, 17 of 108), and so does
       ``clk`` at 2.5 ns with a fall of only 4 ns (9 of 307). Pulses of
       3 ns or more gave none. Run 31's layout reaches the stage 5.14 ns
       after the pin, 9.9 ns inside the limit at the slow corner, so the
       case does not arise there, but the specification's "at any ratio
       of the clocks" does not hold.
     - minor
     - Fixed. The detector ignores the request for three ``clk`` edges
       after its reset and until it has seen SRST, arms only once it
       reads the request low and then sets ``ready``, and the sequencer
       raises no request before it has seen ``ready`` (DTU
       specification, section 7). The first value it reads was sampled
       three ``clk`` periods after ``rst_n`` fell, beyond the clear arcs
       and the wire's bound of one period, and one ``clk`` edge after
       SRST, so a request decided before the sequencer saw the reset
       never acts after it at any allowed ``hclk`` period. The same
       scratch bench on the changed RTL gave no failure in 108 positions
       at 12.5 and 15.5 ns, nor in 108 at the grade's 10 and 13 ns.
     - The wire delay is not covered by a committed bench. It was shown
       by a scratch bench on a copy of ``dtu_cdc`` with transport delays
       on the request's wire, and timed on run 31's layout. The stale
       request at a slow ``hclk`` is covered by the handshake bench's
       ``slow_fabric`` run at 50 and 97 ns.
   * - H4
     - Interface section 7 says that ``test_mode`` bypasses both reset
       synchronizers, as do the specification's section 2 and the
       integration notes' section 5. The repair adds a third,
       ``u_cdc.u_rst_req``, which ``test_mode`` bypasses as well. In a
       test mode ``req`` and ``hs_free`` are then reset straight from
       ``rst_n``, and the release order of the specification's section 7
       (``req_rst_n`` at the edge where SRST clears) does not hold there.
     - minor
     - Fixed. ``u_cdc.u_rst_req`` has since been removed with the
       request's reset, and the three documents say two reset
       synchronizers again. Functional operation is not affected.
     - The three documents read against ``dtu_reset_sync`` and the top
       level.
   * - H5
     - Interface section 6.1 says that an access with ERROR changes
       nothing, while table 6 sets LOST for a COMMAND refused after its
       request was raised. The note under table 6 refers to section 7
       for a request that the reset holds low counting as raised, but
       section 7 does not say so. Only the specification's section 7
       gives it, through ``HS_RAISE`` moving on to ``HS_WAIT``.
     - minor
     - Fixed. Section 6.1 names LOST as the one change of an ERROR, and
       the note under table 6 states the rule itself.
     - Interface sections 6.1, 6.3 and 7 read against the sequencer.
   * - H6
     - The specification's section 7 says that the sequencer has seen
       SRST for at least two edges before a request can rise again. When
       the first stage of ``u_srst_sync`` takes the fall of
       ``srst_hclk_n`` one edge late, as Interface section 6.2 allows
       (set at the third edge, cleared at the fourth), SRST is seen at
       one edge only. With 1.5 ns into that stage, 2 of 74 positions of
       a 1.12 ns ``rst_n`` gave one edge.
     - minor
     - Fixed in the specification, which now says one edge at least. One
       edge is enough, because every waiting state of the sequencer
       leaves on it and no COMMAND starts while SRST reads 1.
     - A scratch bench with a delay on the SRST synchronizer's input.
   * - H7
     - The handshake bench catches faults (1) and (3) on release 5.0
       (480 stale COUNTs, 240 SEGMENTs answered OKAY while PENDING, and
       974 TIMELOADs and 974 SEGMENTs answered ERROR with their effect),
       and fault (2) is caught only by ``reset-crossings-history``. On
       the repaired RTL its ``hresetn`` offsets end 59.75 ns after the
       address phase, before the ``clk`` side acts at 65 to 77.5 ns, so
       no cut falls while the acknowledge returns. Its ``rst_n`` pulses
       start at most 19.5 ns after the address phase, before the request
       rises at 40 ns. All 4,000 of those tries end in ERROR with no
       effect, none has the request high before the reset, and LOST is
       never read. No staging write follows ``hresetn``, so the hold and
       the figures of Interface section 7 are not exercised, and without
       crossing delays or a forced synchronizer none of H1 to H3 can
       show.
     - minor
     - In part. The bench gained ``command_waits`` (exact wait states and
       the effect of lone and queued COMMANDs) and
       ``fabric_cut_snapshot`` (COUNT and EPOCH stay 0 after a cut
       SNAPSHOT), which catch the four handshake mutants that the
       released bench left alive (testbench documentation, section 8).
       A cut while the acknowledge returns, an ``rst_n`` after the
       request has risen and a staging write after ``hresetn`` are still
       run only by the review's scratch benches.
     - The four reset tests of the handshake bench on the repaired RTL
       and on release 5.0's.
   * - H8
     - ``make reset-crossings`` passes on both levels (57 paths between
       the clocks, 53 from registers without reset and 4 into first
       stages), but it examines only paths between the two clocks. Paths
       inside one clock from a register with one asynchronous reset into
       a register with another reset or none are not examined, 720 in the
       elaborated RTL (692 in ``clk``, 28 in ``hclk``). Among them are
       ``hs_state`` into ``req``, ``hs_free`` into ``hs_state`` and
       ``cmd_q``, ``req`` into ``hs_busy``, and ``req_last``, ``pending``
       and ``count`` into ``ack``, ``result_q`` and the held counts, where
       H1 and H2 arise. The check also accepts a source without reset
       whatever that source samples, times no reset path (H3) and reads
       the RTL rather than the netlist.
     - minor
     - Fixed. ``make reset-paths`` examines the paths inside one clock
       into the registers that the other domain or the bus answer reads,
       from registers with another asynchronous reset and from reset
       nets. It still reads the RTL, not the netlist.
     - ``reset-paths``, ``reset-paths-selftest`` and
       ``reset-paths-history``, which fails on release 6.0's
       ``dtu_cdc`` with nine violations.

After the review the ``clk`` side's detector gained its wait of three
edges and ``ready`` (H3), and the sequencer's answer to the slave is
decoded from its state in the cycle that ends the wait instead of being
registered, which takes one wait state off every COMMAND answered from the
sample domain. The figures of this section are those of the reviewed
commit. The detector has since been made to wait for SRST before it arms
(H1, H3), so a ``clk`` slower than ``hclk`` can miss a short SRST and leave
the handshake waiting. The random runs with ``clk`` up to 250 ns above
therefore no longer describe the design, and such clocks are not allowed
(DTU integration notes, section 4).
