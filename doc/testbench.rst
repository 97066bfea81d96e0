.. ===========================================================================
.. testbench.rst: structure, runs and mutation results of the dtu bench
.. ===========================================================================

=================
DTU testbench
=================

1 Design
========

``dtu_tb`` drives every port of ``dtu`` and checks what it sees there
against a bit-exact reference model written from the DTU interface and
register reference and the DTU block specification. The bench is one module
with a bus functional model in a class, because Verilator inlines timed tasks
only in classes. The model package holds the input history, the sample-domain
state and the fabric-side registers.

A command acts in the sample domain at a slot that the bench cannot know in
advance, so the model keeps one branch for every slot at which it may have
landed. Each output word, STATUS read, command response and snapshot read
drops the branches that disagree with it, and a check fails only when no
branch is left. Output words are compared on every clock (``out_valid``,
``out_epoch``, ``out_invalid``, and ``out_data`` where it is specified), and
the outputs must be 0 during and just after a sample-domain reset.

The revision under test is the constant ``REVISION`` of the reference
package (A = 0, B = 1). The model takes its guard behaviour from it, and the
bench checks the revision field of ID against it.

2 Runs
======

Table 1 lists the runs, which design.json gives as ``+test=NAME``. Every run
compares every output word, ends with ``BENCH PASS`` or ``BENCH FAIL`` and
prints ``FIGURE cycles``.

============  ===========================================  ==========================================  =====================
Run           Stimulus                                     Checks beyond the output words              Figures
============  ===========================================  ==========================================  =====================
workload      valid traffic, moving delay, rotating        GUARD stays 0, rate and latency             ``steady_from_ns``,
              phase, epochs, SNAPSHOT                                                                  ``steady_to_ns``,
                                                                                                       ``samples_per_clock``,
                                                                                                       ``latency_clocks``
idle          input invalid from slot 703 to 34,901        the lone word of slot 901, stretch          ``idle_from_ns``,
              except a lone valid slot 901, model          start held at 16,384 slots, flags of        ``idle_to_ns``
              running, a switch inside the idle            windows more than 32,768 slots past
                                                           that start, flags after the input
                                                           returns
guard         both bounds (section 4)                      GUARD, ``out_invalid`` and read rows        \-
                                                           of the revision under test
dropouts      gaps at a delay of 20,000 samples, random    merges and drops of the stretch list,       \-
              drops, stretches that age out, a burst of    valid words read just before the burst
              four gaps once the list is empty
model         cubic segments with large higher terms       kept terms against the exact polynomial     worst delay and phase
                                                                                                       error (printed)
reset_sample  ``rst_n`` alone, in test mode, and across    SRST, LOST, responses of cut commands,      \-
              44 command handshakes                        first slots after reset
reset_fabric  ``hresetn`` alone and across SEGMENT and     LOST, COUNT, EPOCH, PENDING, first          \-
              SNAPSHOT handshakes                          access after reset
delay_steps   whole-sample and sixteenth steps, fastest    lane positions, shared and skipped          \-
              rates both ways                              samples
segment       future, refused, cancelled, late and         PENDING, LATE, command responses            \-
              wrapped switches
ahb           register map, sizes, alignment,              AHB-Lite responses and read data            \-
              pipelining, wait states of another slave
epoch         time-base loads, a load over an invalid      COUNT, EPOCH, switch on a loaded count      \-
              epoch, load and switch on one slot, loads
              armed in idle on and off a carry slot
mixed         twelve random segments, 2% random drops,     all of the above at random                  \-
              random commands
============  ===========================================  ==========================================  =====================

The twelve runs are the most that sign-off allows. Together they take about
4 s in Verilator on the RTL.

The idle run keeps the input invalid from slot 703 to slot 34,901, except
for slot 901. That slot is valid on its own, long after the pipeline has
drained, so no word ahead of it holds the pipeline clock gate open (DTU
block specification, section 8.2). Each term of ``pipe_busy`` must then
keep ``pipe_clk`` running alone while the word is in its stage, and a term
left out of the enable loses the word. Its window (words 650 to 652) was
written before the first gap, so the word carries data, which are compared
like those of every other word. The run also fails if slot 901 was not
compared with data.

The stretch from slot 902 lasts 34,000 slots, and the switch at slot 1,500
falls inside it. Its start is held once it is 16,384 slots old (DTU block
specification, section 6.5). The window check compares 16-bit slot
differences, which wrap after 32,768 slots, so a start that kept aging
would make the windows after the stretch appear to lie before it. The
input returns at slot 34,902 with a delay of about 2,127 samples
(``Dw`` = 267). The windows of the 267 words of slots 34,902 to 35,168
reach back into the stretch, 33,733 to 33,999 slots after its start, and
each of these words must carry ``out_invalid``. The run fails unless the
word of slot 34,902 was flagged with a window at least 32,768 slots after
the start.

The power window of the idle run spans slots 2,400 to 4,400, which are
30,200 to 55,200 ns with the 12.5 ns clock. The word of slot 901 leaves the
output at 11,575 ns, and no bus access and no valid slot fall inside the
window, so it covers idle alone. The run fails if a valid word leaves the
output inside the window. The figures do not depend on the lone slot or
on the length of the stretch.

The dropouts run ends with four one-slot gaps at slots 35,992, 35,998,
36,004 and 36,010. The last stretch before them closes at slot 19,605 and is
dropped at slot 35,989, so the list is empty when the burst begins and holds
only the four new stretches after it. A list that kept the old stretch
would merge it with the first gap of the burst when the fourth gap opens.
The merged stretch then flags the valid words just before the burst, which
the window of about 37 slots still reads for 16 slots. The fourth gap
opens less than 32 slots after the drop, so a drop that comes 32 slots late
is caught as well.

The epoch run arms two loads inside gaps of at least 40 slots, each issued
after its gap has begun. The first valid slot after each gap is an epoch
slot, placed so that bits 6 to 3 of the count carry into the upper part
there (load value 0x0123_4567_89F8) or do not (0x0000_8765_4325). Every
load is followed by a SNAPSHOT and by a switch 150 slots after the load
slot, whose switch count is computed from the loaded value.

3 Selection and builds
======================

A run is selected by ``+test=NAME`` (``workload`` when it is missing), and
sign-off adds ``+period_ns`` with the ``clk`` period. An unknown name fails.
A run fails on its own watchdog when it overruns its planned length.

The SRAM port probe (``tb/dtu_tb_sram.sv``) is bound to every
``sky130_sram_1kbyte_1rw1r_8x1024_8`` instance, so it finds the macros in the
RTL and in a flat gate-level netlist alike. Sign-off does not allow a
``bind`` among the bench's own files, so design.json leaves the probe out,
and a build that adds it after ``tb/dtu_tb.sv`` gets the port checks. With
the probe, the bench learns the bank pair and half of each macro from its
writes and then checks the following on every clock:

- every write (row, data, and that only the pair of a valid slot is written),
- every read of a valid slot (the rows of the window that the model reads,
  and that the fourth pair is not read).

The run prints how many slots of reads were checked, how many of them lie in
guard events on each side, and the entries and exits seen. ``+sram_check``
makes a build without the probe fail instead of printing that the ports were
not checked.

4 Guard bounds and revision B
=============================

The guard run covers the cases of the DTU block specification, section 13.1,
in both revisions:

- slow crossings of both bounds in both directions,
- switches that enter, stay in and leave a guard event at the switch slot,
  below, above and from above straight to below,
- sixteenth and one-sample steps across each bound, where the held and the
  computed window are the same word,
- a single guard slot at a switch (1,407 and 522,881 sixteenths, each
  followed by an in-range slot), first on an invalid slot, which must leave
  GUARD clear,
- a gap that touches the computed windows before an exit, the held windows
  and the exit slot's own window,
- ``hresetn`` during a guard event and after one, CLEAR during and after one,
- a sample-domain reset, after which every valid slot lies below ``D_min``
  until a segment in range lands.

Revision A is checked for GUARD, for ``out_invalid`` from invalid stretches
alone, and for reads at the computed window. Revision B is checked for
GUARD, for ``out_invalid`` on every word of a held slot, and for reads held
at a window delay of 12 words below and 4,086 words above. With the probe,
the guard run fails unless it has checked an entry and an exit at each
bound.

Without the probe, the held read of revision B is seen only through
``out_invalid``, GUARD and the data of the words after each exit.

The patch ``eco/testbench.patch`` sets ``REVISION`` to 1. It applies with
``patch -p1`` to a copy of the ``model`` and ``tb`` folders, and nothing else
in the bench changes between the revisions. The bench of one revision fails
on the RTL of the other at the ID check and at the first read of a guard
event.

5 Mutation results
==================

The sign-off mutation check caught 27 of the 30 mutants of its default draw
over all modules, and all 20 of the control draw besides 3 that it proved
equivalent. The three survivors in table 2 stay, because no input makes an
output differ from the specification.

Two mutants of the stretch drop are caught only by the burst at the end of
the dropouts run (section 2). Mutant 112 of the control draw never drops a
stretch, and mutant 27 of the default draw inverts bit 5 of the horizon, so
it drops a stretch 32 slots early or late.

======  ======================================  ========================================================
Number  Mutant                                  Why no input reaches it
======  ======================================  ========================================================
1       ``dtu_align.sv:39``, ``off_q[9]``       Bit 9 is bit 4 of the window offset of lane 1, so it is
        stuck at 0                              set only by an offset of 16 or more. The offset is
                                                8 Dw - c[1] - 2, where 8 Dw - c[0] lies in 4 to 11 and
                                                c[1] lies within one of c[0], so it lies in 1 to 10.
                                                The lanes take offsets modulo 32 from delays modulo 512
                                                sixteenths, and the delay wraps at a multiple of that,
                                                so guard events and the wrap keep the range.
9       ``dtu_rot_lane.sv:92``, ``level < -8``  With y at least -128 and the table at most 127 in
        stuck at 0 (lane 6)                     magnitude, y C + 1,024 is at least -15,232, which
                                                shifted by 11 is -8. The lower clamp is never taken,
                                                for I or Q.
25      ``dtu_model.sv:100``,                   The lower bound, 16 x 88 = 1,408, is a multiple of 8,
        ``stage_delay[2]`` stuck at 0 in the    so the comparison depends on bits 19 to 3 alone. The
        below flag of a loaded segment          mutant is equivalent to the design.
======  ======================================  ========================================================

Mutant 1 was expected to be reached by the guard run in a guard event. That
does not hold: the bit is never set for any input, and a copy of the RTL
that reports it saw it in none of the twelve runs. In a guard event the
output data are not specified in either revision, so even a reached bit
could not be checked there. The proof in the mutation check gives up on
mutant 9 because of the multipliers, which is why it is drawn as a
survivor.

Three mutants of the pipeline clock gate were made by hand, each leaving
one term out of ``pipe_busy``. Without slot 901 all twelve runs pass on
each of them, because in a burst the word one stage ahead keeps the gate
open. With it, the idle run fails on each of them at slot 901 and every
other run passes. Table 3 gives the first failure of the idle run, without
and with the SRAM port probe.

=======================  ================================  ==========================================
Term left out            Without the probe                 With the probe
=======================  ================================  ==========================================
``in_valid``             slot 901, ``out_valid`` 0,        slot 901 written to no SRAM, expected the
                         expected 1                        two of bank pair 1
``rd_valid``             slot 901, ``out_valid`` 0,        slot 901, SRAM 0 of pair 0 not read for
                         expected 1                        ``W`` = 650
``pipe_valid[5]``        slot 901, ``out_valid`` 0,        slot 901, ``out_valid`` 0, expected 1
                         expected 1
=======================  ================================  ==========================================

A fourth mutant, also made by hand, never sets the held bit of the stretch
list (the compare of each start with the horizon is left out of
``held_next``), so the start of an open stretch keeps aging. With the
earlier idle stretch of 16,804 slots all twelve runs passed on it, because
the 16-bit difference did not wrap. With the stretch of 34,000 slots the
idle run fails on it, with and without the probe, at slot 34,902
(``out_invalid`` 0, expected 1) and on each of the 267 words that read the
stretch. The other eleven runs pass.

6 Known gaps
============

No run reaches slot 65,536, where the 16-bit slot indices of the stretch
list wrap, so the list's compares across that wrap are not exercised.
The longest runs (idle and dropouts) end near slot 36,100.
