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
branch is left. The number of branches is limited (section 3.1). Output words are compared on every clock (``out_valid``,
``out_epoch``, ``out_invalid``, and ``out_data`` where it is specified), and
the outputs must be 0 during and just after a sample-domain reset.

The revision under test is the constant ``REVISION`` of the reference
package (A = 0, B = 1). The model takes its guard behaviour from it, and the
bench checks the revision field of ID against it.

2 Runs
======

Table 1 lists the runs, each selected by ``+test=NAME``. Every run compares
every output word, ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints
``FIGURE cycles``.

============  ===========================================  ==========================================  =====================
Run           Stimulus                                     Checks beyond the output words              Figures
============  ===========================================  ==========================================  =====================
workload      valid traffic, moving delay, rotating        GUARD stays 0, rate and latency             ``steady_from_ns``,
              phase, epochs, SNAPSHOT                                                                  ``steady_to_ns``,
                                                                                                       ``samples_per_clock``,
                                                                                                       ``latency_clocks``
idle          input invalid from slot 703 to 34,901        the lone word of slot 901, stretch          ``idle_from_ns``,
              except a lone valid slot 901 and from        start held at 16,384 slots, flags of        ``idle_to_ns``
              49,152 to 82,299, model running, a switch    windows more than 32,768 slots past
              inside the idle                              that start, flags after the input
                                                           returns, a start held across the
                                                           slot-index wrap
guard         both bounds (section 4)                      GUARD, ``out_invalid`` and read rows        \-
                                                           of the revision under test
dropouts      gaps at a delay of 20,000 samples, random    merges and drops of the stretch list,       \-
              drops, stretches that age out, a burst of    valid words read just before the burst
              four gaps once the list is empty
wrap          the dropouts run, then a delay of about      stretches across slot 65,536, a drop        \-
              31,990 samples and gaps around slot          after it, words written before it and
              65,536, then a delay of about 150 samples    read after it, starts at index 0 and 1
              and one gap at each of the next three        and an end at index 0 of the slot index
              wraps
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

Sign-off allows twelve runs at most. The wrap run starts with the whole
dropouts run, so design.json lists wrap in place of dropouts, and
``+test=dropouts`` still runs that part alone. The twelve runs of
design.json take about 9 s together in Verilator on the RTL, of which the
wrap run takes about 6 s and the idle run 1 to 2 s.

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

The input is invalid again from slot 49,152 to slot 82,299. The stretch
list keeps slots as 16-bit indices, which wrap at slot 65,536, and a start
from slot 49,152 on is 16,384 slots old only after that wrap, so its hold
must follow the 16-bit difference across it. The input returns at slot
82,300 with a delay of about 2,322 samples (``Dw`` = 291). The windows of
the 291 words of slots 82,300 to 82,590 reach back into the stretch,
32,857 to 33,147 slots after its start, and each of these words must carry
``out_invalid``. The run fails unless slot 82,300 was flagged with a window
at least 32,768 slots after the start. The gap opens while the list is
full, so the two oldest stretches merge there, long after any window has
read them.

The power window of the idle run spans slots 2,400 to 4,400, which are
30,200 to 55,200 ns with the 12.5 ns clock. The word of slot 901 leaves the
output at 11,575 ns, and no bus access and no valid slot fall inside the
window, so it covers idle alone. The run fails if a valid word leaves the
output inside the window. The figures do not depend on the lone slot, on
the length of the first stretch or on the second one.

The dropouts run ends with four one-slot gaps at slots 35,992, 35,998,
36,004 and 36,010. The last stretch before them closes at slot 19,605 and is
dropped at slot 35,989, so the list is empty when the burst begins and holds
only the four new stretches after it. A list that kept the old stretch
would merge it with the first gap of the burst when the fourth gap opens.
The merged stretch then flags the valid words just before the burst, which
the window of about 37 slots still reads for 16 slots. The fourth gap
opens less than 32 slots after the drop, so a drop that comes 32 slots late
is caught as well.

The wrap run continues the dropouts run past slot 65,536, where the 16-bit
slot indices of the stretch list wrap, so slot 65,536 is index 0 (DTU
block specification, section 6.5). A switch at slot 36,400 sets a delay of
about 31,990 samples (``Dw`` = 4,000). The window of slot ``m`` is then
words ``m - 4,000`` to ``m - 3,998``, and the words of the last 4,000
slots before the wrap are read after it. The four gaps of the dropouts
burst are read again at this delay, by slots 39,990 to 40,010, and are
dropped at slots 52,377 to 52,395.

A second switch at slot 69,800 sets a delay of about 150 samples (``Dw`` =
20), so the window of slot ``m`` is words ``m - 20`` to ``m - 18``. The
run then goes on to slot 262,200, past the next three wraps of the index
at slots 131,072, 196,608 and 262,144, and places one gap at each. The
list is empty from slot 85,378 on, when the stretch from slot 68,993 is
dropped, and each of these gaps is dropped long before the next wrap, so
each is alone in the list.

Table 2 lists the gaps after the dropouts part, with the indices of the
start and end that the list keeps and the slots whose windows touch each
gap. These slots carry ``out_invalid``. The list holds at most four
stretches after the dropouts part, so nothing merges, and every other
valid word reads a window outside the list and carries data, which are
compared.

==================  ==============  ==================  ================================================
Gap (slots)         Start, end      Flagged slots       Case
==================  ==============  ==================  ================================================
52,600 to 52,607    52,600, 52,608  56,598 to 56,607    ends before the wrap, dropped after it
65,440 to 65,499    65,440, 65,500  69,438 to 69,499    closes 36 slots before the wrap, read after it
65,530 to 65,541    65,530, 6       69,528 to 69,541    opens before the wrap and closes after it
65,560 to 65,569    24, 34          69,558 to 69,569    after the wrap, while windows before it are read
68,993              3,457, 3,458    none in the run     fills the list one slot after the drop
131,072 to 131,075  0, 4            131,090 to 131,095  starts at index 0
196,609 to 196,612  1, 5            196,627 to 196,632  starts at index 1
262,140 to 262,143  65,532, 0       262,158 to 262,163  ends at index 0
==================  ==============  ==================  ================================================

The stretch from slot 52,600 is dropped at slot 68,992, whose index 3,456
lies 16,384 past the end index 52,608 only across the wrap. The gap at
slot 68,993 then makes the fourth stretch. A list that kept the old
stretch would merge it there with the stretch from slot 65,440 and flag
the valid words of slots 68,994 to 69,437, whose windows lie between the
two, so a drop that comes even one slot late is caught. From slot 65,570
to slot 69,535 the list holds the stretch after the wrap while every
window still lies before it, and none of these windows may be flagged by
it. The run fails unless slot 69,000 (window 65,000) was compared with
data and slot 69,538 was flagged from window 65,538, which lies after the
wrap inside the stretch across it.

A window whose first word lies at index 65,534 or 65,535 holds words on
both sides of index 0. Against the start at index 0 both windows 131,070
and 131,071 are flagged (slots 131,090 and 131,091), and window 131,069
(slot 131,089) is compared with data. Against the start at index 1 only
window 196,607 (index 65,535, slot 196,627) is flagged, and window
196,606 (index 65,534, slot 196,626) is compared with data. The gap that
ends at index 0 flags window 262,143 (index 65,535, slot 262,163), and
window 262,144 (index 0, slot 262,164) is compared with data. The run
fails unless every flagged slot of these three gaps was flagged and the
slot on either side of them was compared with data.

Each of the three values needs a wrap of its own, and none fits at slot
65,536, where the gap from slot 65,530 covers indices 0 and 1. Starts at
index 0 and 1 at one wrap would make a single gap. An end at index 0
followed by a start at index 1 leaves one valid slot between them, and
every window from one gap to the other then touches one of them, so
neither gap has a window beside it that is compared with data. The wrap
run therefore ends at slot 262,200 (3.28 ms).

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

3.1 Branch limit of the model
-----------------------------

The model holds at most 1,024 branches (``MAX_BRANCH`` in the reference
package). When more remain after equal branches are merged, the run stops
with ``$fatal`` and a message that gives the count and the limit. Branches
are never dropped to stay under the limit. A cut set accepts less than the
design may do, so it can fail a correct design, although it hides no
fault. Release 2.0 kept 64 branches and dropped the rest without a message,
and its ahb run passed at 12.5 ns but failed at 10 ns (``COUNT_LO reads
5678a204, which no SNAPSHOT landing gives``, 79 branches before the cut).
The macro ``DTU_REF_MAX_BRANCH`` sets another limit at build time.

Table 3 gives the widest count of each run of design.json, as the run
prints it (``branches at most``), at three ``clk`` periods with ``hclk`` at
20 ns. The bench was built as the sign-off bench check builds it, in
Verilator, with the limit of 1,024.

============  =======  =====  =====  ========================
Run           12.5 ns  10 ns  8 ns   Result
============  =======  =====  =====  ========================
workload      12       15     18     passes at all three
idle          12       14     16     passes at all three
guard         11       11     101    passes at all three
wrap          11       11     11     passes at all three
model         11       11     11     passes at all three
reset_sample  16       15     16     fails at 8 ns
reset_fabric  16       15     18     fails at 8 ns
delay_steps   11       11     16     passes at all three
segment       16       15     16     passes at all three
ahb           182      272    420    passes at all three
epoch         12       15     18     fails at 8 ns
mixed         16       15     16     passes at all three
============  =======  =====  =====  ========================

The ahb run is the widest at every period, and its count grows about as
the square of the ``clk`` rate. The limit leaves 3.8 times the widest
count at 10 ns and 2.4 times at 8 ns. The twelve runs take about 9 s
together at 12.5 ns and at 10 ns, of which the ahb run takes 0.5 s and
1.2 s. The bench of revision B gives the same counts at 12.5 and 10 ns,
and at most 420 at 8 ns.

Three runs fail at 8 ns with at most 18 branches, and they fail in the
same way with the old limit of 64, so the limit plays no part there. The
epoch run finds STATUS bit 0 clear before a load, the reset_fabric run
sees no cut command leave LOST set, and the reset_sample run does not
compare slot 66. A period of 8 ns is faster than either speed grade
(12.5 and 10 ns). Section 6.1 gives the cause of these failures, which
lies in the bench.

The sign-off bench check of the 100 MHz grade runs all twelve at 10 ns
and passes, and it failed at the ahb run with the old model.
``make bench-branches`` runs the ahb run in the simulator at 10 ns, and it
must pass. ``make bench-branch-selftest`` runs it with a limit of 64, and
it must stop on the overflow (70 branches). Both are part of ``make ci``.

The mutation check still catches 27 of the 30 mutants of its default draw
and all 20 of the control draw. Mutant 101 of the control draw inverts a
bit of ``HS_QUEUED`` in ``dtu_cdc``, so a command is never answered and
the model keeps adding landing slots. The ahb run passes the limit at
19.4 us (1,034 branches) after 27 s of CPU time, so the check counts the
mutant as hung, which is caught. With the cut at 64 the same run failed
after 5 s on an access without response.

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

The sign-off mutation check of run 34 caught 29 of the 30 mutants of its
default draw on revision A, ``dtu-100`` and ``dtu-2k`` and 28 of 30 on
revision B, and all 20 control mutants on every level, with the
handshake bench of section 8 as its extra bench. The released bench alone
gives the same figures for the default draw (96.7% and 93.3%), which the
bar of a release run counts, and 18 of 20 control mutants. The survivors
are mutant 9 of table 4 on every level (10 on ``dtu-2k``) and mutant 1
on revision B. Both stay, because no input makes an output differ from
the specification in a simulation without delays. The mutant of
``stage_delay[2]`` that earlier draws left alive was drawn on revision B
again and proved equivalent, as in run 33.

Two mutants of the stretch drop are caught only by the burst at the end of
the dropouts run (section 2), which sign-off runs as the first part of the
wrap run. Mutant 112 of the control draw never drops a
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
other run passes. Table 5 gives the first failure of the idle run, without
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
stretch, and again on the 291 words from slot 82,300. The other eleven runs
pass.

Seven more mutants of the stretch list in ``dtu_write`` were made by hand
in a copy of the RTL for the wrap of the slot index. W1 to W4 each replace
a 16-bit modular step with a plain one. W5 to W7 are each wrong at one of
the edge values in the last three rows of table 2. Table 6 gives the
change, the runs that fail on it and the first failure, which is the same
with and without the SRAM port probe. Every run not named passes.

====  =============================================  ================  ==============================================
Name  Change                                         Caught by         First failure
====  =============================================  ================  ==============================================
W1    start side of the window check made a plain    wrap              slot 65,570, ``out_invalid`` 1, expected 0
      unsigned compare (``win_base >= reach`` in                       (window 61,570 taken as later than the start
      place of the sign of their difference)                           at index 24)
W2    drop on a 17-bit age (``{1'b0, wr_ptr} -       wrap              slot 68,994, ``out_invalid`` 1, expected 0
      {1'b0, end_next[0]}`` equal to 16,384)                           (the stretch from slot 52,600, never dropped,
                                                                       merged with the next one)
W3    end side of the window check made a plain      every run but     slot 0, ``out_invalid`` 0, expected 1 (window
      unsigned compare (``win_base <                 workload          -1, index 65,535, against the end index 0 of
      stretch_end[i]``)                                                the stretch before slot 0)
W4    hold on a 17-bit age (``{1'b0, wr_ptr} -       idle              slot 82,300, ``out_invalid`` 0, expected 1
      {1'b0, start_next[i]}`` equal to 16,384)                         (window 82,009, 32,857 slots after the start
                                                                       at slot 49,152)
W5    reach of the start made a plain subtraction    wrap              slot 131,090, ``out_invalid`` 0, expected 1
      that stops at 0 (``stretch_start[i] < 2 ? 0                      (window 131,070, index 65,534, against the
      : stretch_start[i] - 2``)                                        start at index 0)
W6    the same for a start at index 1 alone          wrap              slot 196,627, ``out_invalid`` 0, expected 1
      (``stretch_start[i] == 1 ? 0 :                                   (window 196,607, index 65,535, against the
      stretch_start[i] - 2``)                                          start at index 1)
W7    end index 0 of a stretch that is not held      wrap              slot 262,164, ``out_invalid`` 1, expected 0
      read as open (``stretch_end[i] == 0 &&                           (window 262,144, index 0, just after the end
      !stretch_held[i]`` added to the end side)                        at index 0)
====  =============================================  ================  ==============================================

W1 also leaves unflagged the windows of slots 69,536 to 69,541, which lie
after the wrap inside the stretch across it. W3 shows that the end side
was already exercised before the wrap run, since the window of slot 0
starts at word -1. W4 passed every run while the idle run still ended at
slot 36,100, and the wrap run cannot take its case. The stretch must open
at slot 49,152 or later and stay open for more than 32,766 slots, so the
input is invalid across the whole wrap, where the wrap run needs valid
words. The second stretch of the idle run was added for it (section 2).

W5 also leaves slot 131,091 and slot 196,627 unflagged, so it fails at
both starts. W1 and W3 fail at the later wraps as well. The stretch that
covers every slot before slot 0 after reset also ends at index 0 when
slot 0 is valid, but it is held, so its start is never compared. A mutant
that reads every end index 0 as open fails every run but workload at
slot 1, whose window starts at word 0. W7 leaves held stretches alone for
that reason, and only the gap from slot 262,140 catches it.

6 Known gaps and limits
=======================

The wrap run takes the stretch list across slot 65,536, where its 16-bit
slot indices wrap, and across the next three wraps. It covers a stretch
across the wrap, stretches closed before it and read after it, a stretch
after it while the windows still lie before it, a drop after the wrap of
a stretch that ended before it, stretches that start at index 0 and at
index 1, and one that ends at index 0. The idle run holds a start across
the wrap. No gap is known.

6.1 Clock period
----------------

The runs are planned for ``clk`` periods of 10 ns and longer with ``hclk``
at 20 ns. Some steps allow their bus traffic a number of slots or of
nanoseconds, while the traffic itself takes a fixed number of ``hclk``
cycles, so at a shorter ``clk`` period such a step runs out of time and
fails a correct design. Table 7 gives the three runs that fail at 8 ns,
their first message and the periods at which they fail, from runs at 12.5,
10, 9.5, 9, 8.5, 8, 7.5, 7 and 6.5 ns. They fail in the same way with the
model from before its branch limit was raised to 1,024.

============  ==============================================  ======================
Run           First failure at 8 ns                           Fails at
============  ==============================================  ======================
epoch         ``before the load: STATUS 00000000, bit 0       9.5 ns and shorter
              should be 1``
reset_sample  ``slot 66, which reads words 0 to 2, was not    8.5 ns and shorter
              compared``
reset_fabric  ``no cut command left LOST set, so its clear    8.5, 8, 7 and 6.5 ns
              by hresetn goes unchecked``
============  ==============================================  ======================

The epoch run plans a load and a switch at slot 1,507 once slot 1,410 has
passed. The 97 slots must hold two TLOAD writes, TIMELOAD, 18 staging
writes, SEGMENT and a STATUS read that expects PENDING, about 990 ns of
bus traffic. At 8 ns they last 776 ns. SEGMENT acts at 12,164 ns, the
switch follows at 12,212 ns, PENDING falls on the ``hclk`` side at
12,253 ns, and the STATUS read ends at 12,426 ns.

After a sample-domain reset the reset_sample run stages a segment 56 slots
ahead of its switch, and the bench itself asks for at least 48. The 18
staging writes and SEGMENT take about 470 ns from the choice of the slot.
At 8 ns SEGMENT acts at 4,812 ns, when the switch count has already
passed, so the switch is late (LATE set at 4,828 ns) and slot 66 does not
read words 0 to 2.

The reset_fabric run needs a CLEAR that a sample-domain reset cuts with
ERROR, so that ``hresetn`` has a LOST to clear. It lowers ``rst_n`` 67, 57
and 47 ns after the COMMAND address phase, and it takes LOST as known only
when ``rst_n`` falls more than two ``hclk`` cycles after that phase. The
request rises one ``hclk`` cycle after the address phase and the
acknowledge 2 to 3 ``clk`` cycles after the request. At 8 ns this takes
19.3 ns for every phase of the two clocks, so the acknowledge is always
caught at the second ``hclk`` edge after the address phase, and all three
cuts end with OKAY. The later failure ``before hresetn: STATUS 00000003,
bit 3 should be 1`` follows from it. From 10 ns the acknowledge needs at
least 20 ns, and at 7.5 ns the phase of the clocks leaves a window.

The crossings behave as the DTU block specification, section 7, describes
at every period tried. At 8 ns a command acts at the second ``clk`` edge
after its request rises (11.3 ns) and ends at the third ``hclk`` edge after
the acknowledge rises (40.7 ns), as at 12.5 ns. The ahb run passes down to
7 ns and the mixed run down to 6.5 ns. Shorter periods meet further limits
of the bench. From 7.5 ns the segment run's future switch lands before its
second SEGMENT, and at 7 ns the reset_sample run and at 6.5 ns the ahb run
overrun their watchdogs, which count ``clk`` cycles. At 6 ns the runs also
fail on output data, because the SRAM model returns read data 3 ns after
the falling edge of its clock, on the next rising edge.

7 Derivative dtu-2k
===================

``dtu-2k`` is revision B's function with the delay buffer on four 2 KB
SRAMs (DTU block specification, section 17). Its bench is revision B's,
built from the derivative's sources with ``DTU_SRAM_2K`` defined and with
the project's own model of the 2 KB macro,
``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v``. The model follows the
macro's Liberty view in the way the 1 KB model does. It takes its inputs at
the rising edge of its clock, writes the bytes whose ``wmask0`` bit is set
and drives read data 3 ns after the falling edge. It starts from zero, and
a row written at an edge reads its old data on port 1 at that edge.

Two checks are added to those of the bench. The organization check holds
every SRAM access to the organization of the buffer, and the side-by-side
check holds the derivative's ports to revision B's on every clock.

7.1 Organization check
----------------------

The probe of ``tb/dtu_tb_sram_2k.sv`` is bound to each 2 KB macro and
takes its bank from the generate block ``g_bank[b]`` that holds it. A
checker bound to ``dtu`` sees only the ports of the top. It numbers the
slots as the write pointer does, through a copy of the two-stage reset
synchronizer with its ``test_mode`` bypass, so slot 0 is taken at the third
edge after ``rst_n`` rises. At each falling edge of ``clk`` it sorts the
accesses of the last rising edge into the write of slot ``m - 1`` (E2) and
the reads for slot ``m - 2`` (E3). Table 8 lists what each access is held
to (DTU block specification, section 17.2).

==========================  ==================================================================
Access                      Check
==========================  ==================================================================
every access                made at a rising edge of ``clk`` with ``csb`` known, and never
                            while ``test_mode`` is high
port 0 at E2 of slot ``m``  exactly one write when slot ``m`` is valid, in bank ``m[2:1]`` at
                            row ``m[11:3]``, with ``web0`` 0, ``wmask0`` 0011 for an even slot
                            and 1100 for an odd one, and the slot's word in both halves of
                            ``din0``. No write for an invalid slot.
port 1 at E3 of slot ``m``  exactly two banks for a valid slot, adjacent and at the rows of
                            consecutive words ``q0`` and ``q0 + 1``, whose first slot lies 12
                            to 4,087 slots before ``m``. No read for an invalid slot.
read against write          no bank reads the row that it writes at the same edge
words read                  every slot of the two words that was written since the last reset
                            is still there, by a copy of the rows that the writes seen have
                            filled
window                      with the reference model, ``q0`` equals ``W >> 1`` of a model
                            branch that holds a result for slot ``m``
==========================  ==================================================================

The window check needs the bench's reference model.
``tb/dtu_tb_sram_2k_window.sv``, bound to ``dtu_tb``, reads the window of
the slot to be read at the rising edge before the read, because a
sample-domain reset after that edge clears the model. The macro pins show
``W`` only to the word, so ``W[0]``, which selects the half in the align
unit, is checked through the bench's comparison of ``out_data``.
Sign-off does not allow a ``bind`` among the bench's files, so
``designs/dtu_2k.json`` lists revision B's bench alone, and the sign-off
configuration lists the probe and the window module with the 2 KB macro's
model (``[[macro]] model``). The sign-off bench check, and its gate-level
runs, therefore compile both with the macro and check every row of table
8 on every run.

``scan_en`` opens every clock gate, after which the write pointer no
longer follows the count of edges. After an edge with ``scan_en`` high the
checker therefore numbers the slots again only from the next sample-domain
reset, and in between it checks the first row of table 8 alone. The
locked bench never raises ``scan_en``.

Each violation is reported with ``$error`` and a message that starts with
``dtu-2k SRAM:`` and names the slot, bank and row. The first 40 are
printed and the rest are counted. At the end the checker prints a summary
such as the one below, from the guard run. It fails the run when it found
other than four macros or checked no write or no read.

::

    dtu-2k SRAM organization: 4 macros, 8137 writes, 8135 slots of reads (12 to 4087 slots back),
    8135 windows against the model, 0 test-mode edges, 0 scan edges, 0 edges unnumbered after
    scan_en, 0 off the edge, 0 errors

7.2 Side-by-side check
----------------------

Revision B's RTL with the 1 KB model and the derivative's with the 2 KB
model run the same stimulus with the same seed in two simulations.
``tests/side/dtu_trace.sv`` is bound to ``dtu`` in both and writes every
port at each rising edge of ``clk`` and of ``hclk``, with the values at the
end of the edge's time step. ``tests/side/compare_traces.py`` compares the
two traces line by line, with revision B's as the reference. A trace
without its header or end line, or with fewer edges than its end line
counts, fails the comparison.

The stimulus is each of the twelve runs of the derivative's design file on
the locked bench, and the driver ``tests/side/dtu_side_tb.sv`` with each
seed of ``SIDE_SEEDS`` (1, 2 and 3, with 60,000 ``clk`` cycles each). The
driver adds what the locked bench does not drive, as table 9 lists.
``rst_n``, ``test_mode`` and ``scan_en`` change at least 1 ns away from
every edge of both clocks, and the AHB-Lite inputs and the release of
``hresetn`` 1 ns after an ``hclk`` edge, so that the order of events within
a time step cannot differ between the two simulations.

=======================  ==============================================================
Ports                    Driver stimulus
=======================  ==============================================================
``smp_*``                valid bursts of 100 to 3,000 slots between gaps of 1 to 8
                         slots, with runs of 1 to 40 and 200 to 600 slots of either
                         kind, random data, and an epoch in one valid slot of 64 on
                         average
AHB-Lite                 SEGMENT on a set staged 40 to 600 slots after a SNAPSHOT
                         count or at a random count, with delays from below 88 to above
                         32,680 samples, CANCEL, CLEAR, TIMELOAD, random command words,
                         and back-to-back accesses of any address, size and alignment
``rst_n``, ``hresetn``   asserted alone or together, for 1 to 30 ``clk`` or 1 to 6
                         ``hclk`` cycles
``test_mode``,           shift mode (both high, random ``scan_in``), ``test_mode`` alone,
``scan_en``              ``scan_en`` alone, and shift mode across a sample-domain reset.
                         Three scan stretches in four end in a sample-domain reset.
=======================  ==============================================================

Every port is compared at every edge, with one exception. ``test_mode``
holds every chip select high, so a word whose read edge falls in test mode
carries whatever the SRAM outputs last held, and that differs between the
two organizations. The specification defines the outputs only in ``func``
mode, where ``test_mode`` is 0. ``out_data`` is therefore not compared at
``clk`` edge ``k`` when ``test_mode`` was high at edge ``k - 8``, the edge
that read the word, nor at the ``hclk`` edges up to the next ``clk`` edge.
The option ``--strict`` of the comparison compares these too.

Table 10 gives the result of each run that leaves some ``out_data`` out.
The other eleven runs of the bench leave none out, and every run is
equal at every other port and edge. With ``--strict`` the three driver runs
fail on ``out_data`` alone, at exactly the edges counted in the last
column. Both revisions set ``out_valid`` on every one of these words and
``out_invalid`` on 1,728 of the 2,695.

=============  ========  ===================  ================
Run            Edges     ``out_data`` left    Of those, differ
                         out
=============  ========  ===================  ================
reset_sample   10,978    43                   0
driver seed 1  98,319    1,834                914
driver seed 2  97,525    2,345                1,161
driver seed 3  97,651    1,523                620
=============  ========  ===================  ================

7.3 Targets and selftests
-------------------------

``tests/derivative.mk`` and ``tests/gating.mk`` hold the targets of table
11. They take
``D2K_RTL``, ``D2K_DEFINES`` and ``SRAM_2K_MODEL`` from the root Makefile,
read revision B's sources and bench from ``build/revb/src`` (``make
revb-src``), and write under ``build/bench2k``. The times are those of
this machine.

==================================  ===================================================  ======
Target                              Runs                                                 Time
==================================  ===================================================  ======
``bench-2k-organization``           the twelve runs with the probe and the window        33 s
                                    module, and the driver with seed 1 and the probe
``bench-2k-organization-selftest``  the ahb run on a copy of the derivative's RTL with   4 s
                                    one file spoiled by each ``tests/cases/d2k_org_*``
                                    case, which must fail with the lines that the case
                                    expects
``bench-2k-side``                   the twelve runs and three driver seeds on both       80 s
                                    revisions, and each comparison
``bench-2k-side-selftest``          the workload run, with the derivative's trace        3 s
                                    showing ``out_*`` one ``clk`` late
                                    (``DTU_TRACE_LATE``), which must fail the
                                    comparison on ``out_valid``
``bench-2k-gating``                 the twelve runs with both probes and the window      14 s
                                    module, and the driver with seed 1, four at a time
``bench-2k-gating-selftest``        the workload run on a copy of ``dtu_bank_2k.sv``     2 s
                                    with one gate held open by each
                                    ``tests/cases/d2k_gate_*`` case
==================================  ===================================================  ======

Table 12 gives the cases of the organization selftest and the first
violation that each reports.

=============================  ====================================  ==========================================
Case                           Change                                First violation
=============================  ====================================  ==========================================
``d2k_org_swapped_masks``      ``wmask0`` of even and odd slots      ``slot 0 written with wmask0 1100,
                               swapped (``dtu_write.sv``)            expected 0011 for an even slot``
``d2k_org_swapped_bank_bits``  write bank from ``{m[1], m[2]}``      ``slot 2 written to bank 2, expected
                               (``dtu_write.sv``)                    bank 1``
``d2k_org_read_row_old``       row base 8 slots lower, so both       ``slot 0 read words 2038 and 2039, the
                               words lie four words too old          model's window W = -12 lies in words
                               (``dtu_addr.sv``)                     2042 and 2043``
=============================  ====================================  ==========================================

The bench itself also fails on each case, on the output words.

7.4 Gating check
----------------

In ``dtu-2k`` each macro port has its own integrated clock gate, which
passes a ``clk`` edge to ``clk0`` only when ``csb0`` of that bank is low
and to ``clk1`` only when ``csb1`` is low. ``scan_en`` opens every gate.
The gating check counts the rising edges that reach each of the eight
ports and holds each edge to the chip select of its port.

The probe of ``tests/gating/dtu_sram_2k_gating.sv`` is bound to each 2 KB
macro and takes its bank from the generate block ``g_bank[b]``, as the
organization probe does. At each rising edge of ``clk0`` or ``clk1`` it
samples ``csb0`` or ``csb1`` as the macro registers it. A checker bound to
``dtu`` supplies ``rst_n``, ``scan_en`` and ``test_mode``. Table 13 lists
how an edge is counted.

===============================  ====================================  ===========
Edge at a port                   Counted as                            Judged
===============================  ====================================  ===========
before the first ``rst_n`` low   edge before reset                     no
``scan_en`` or ``test_mode``     scan or test-mode edge                no
high
clock to x, or ``csb`` unknown   unknown                               error
``csb`` low                      edge of the port                      pass
``csb`` high                     edge and idle edge of the port        error
===============================  ====================================  ===========

The gates and chip selects start from x, so edges before the first reset
are left out, as in the organization check. A run fails on any idle or
unknown edge, on a port that sees no judged edge, and on other than four
macros. Every run of the set writes and reads more than a thousand slots,
which step through all four banks, so every port must see edges in every
run. The first 40 errors are printed with ``$error`` and a message that
starts with ``dtu-2k SRAM gating:`` and names the bank, port and time. At
the end the checker prints one line with the edges and idle edges of each
port, as below for the workload run.

::

    dtu-2k SRAM gating: bank 0 port 0 374 edges, 0 idle; bank 0 port 1 747 edges, 0 idle;
    ... bank 3 port 1 748 edges, 0 idle; 0 edges before reset, 0 scan or test-mode edges,
    0 unknown, 0 idle edges in all, 0 errors

The runs are those of the organization check, compiled with both probes.
A run passes when both summaries end in ``0 errors`` and, where the bench
runs, the last bench line is ``BENCH PASS``. Table 14 gives the edges of
each port, bank ``b`` port ``p`` as ``BbPp``. No run has an idle or
unknown edge.

=============  ======  =======  ======  =======  ======  =======  ======  =======  ============  ============
Run            B0P0    B0P1     B1P0    B1P1     B2P0    B2P1     B3P0    B3P1     Before reset  Scan or test
=============  ======  =======  ======  =======  ======  =======  ======  =======  ============  ============
workload       374     747      374     747      374     748      374     748      0             0
idle           3,817   7,630    3,816   7,634    3,818   7,639    3,819   7,635    0             0
guard          2,036   4,063    2,034   4,062    2,033   4,073    2,035   4,074    0             0
wrap           65,381  130,771  65,384  130,766  65,381  130,766  65,392  130,771  0             0
model          1,054   2,109    1,054   2,109    1,054   2,106    1,054   2,106    0             0
reset_sample   1,236   2,304    1,155   2,304    1,178   2,365    1,154   2,365    0             0
reset_fabric   757     1,505    755     1,507    754     1,512    754     1,510    0             0
delay_steps    596     1,190    596     1,190    595     1,190    594     1,190    0             0
segment        328     655      328     652      327     653      326     656      0             0
ahb            440     878      440     876      439     878      438     880      0             0
epoch          593     1,187    595     1,182    593     1,184    591     1,189    0             0
mixed          1,054   2,108    1,059   2,099    1,052   2,102    1,046   2,111    0             0
driver seed 1  14,328  28,614   14,324  28,600   14,302  28,625   14,301  28,639   8             8,920
=============  ======  =======  ======  =======  ======  =======  ======  =======  ============  ============

In reset_sample ``test_mode`` is high at 27 ``clk`` edges, and no port
sees an edge there, because ``test_mode`` holds every chip select high.
The eight edges before reset of the driver run take every port clock from
0 to x at the first ``clk`` edge.

The selftest holds one gate open in a copy of ``dtu_bank_2k.sv`` and runs
the workload run, which must fail with the lines that the case expects.
Table 15 gives the cases. The organization check and the bench pass on
the two cases that hold a gate open, since that changes no data. A gate
that drops accesses is caught by the organization check of the same run,
which the third case shows.

============================  ==================================  ===========  ================================
Case                          Change                              Idle edges   First violation
============================  ==================================  ===========  ================================
``d2k_gate_read_held_open``   enable of ``u_clk1_gate`` tied to   2,994        ``bank 0 port 1 clocked with
                              ``1'b1``                                         csb1 high at 443.750 ns``
``d2k_gate_write_held_open``  enable of ``u_clk0_gate`` tied to   4,488        ``bank 0 port 0 clocked with
                              ``1'b1``                                         csb0 high at 443.750 ns``
``d2k_gate_write_dropped``    enable of ``u_clk0_gate`` also      \-           ``slot 20 written 0 times,
                              needs ``wmask0[3]``, so every                    expected once in bank 2``
                              even-slot write is dropped                       (organization check)
============================  ==================================  ===========  ================================

Release 2.0's revision A is compared with the present revision A in the
same way (``tests/history.mk``, design review, G6). ``make
bench-history-side`` reads release 2.0's ``rtl/`` from commit 7c0faed of
the repository's history, runs both RTLs with the present model and bench
on the twelve runs and on the driver with seeds 1 to 3, and compares every
port on every edge, ``out_data`` included. It stops with a message where
the history is absent. ``make bench-history-side-selftest`` shows it
failing on an unknown commit, a missing repository, a shallow clone, a
trace one clock late and a ``pipe_busy`` without ``rd_valid``. On the
present sources every port is equal on every edge of all 15 runs.

7.5 Limits
----------

The checks leave the following open.

- Timing within the cycle, such as setup and hold at the macro pins and
  the read data after the falling edge, is left to the layout's timing.
- ``W[0]`` is seen only through the output words.
- Between an edge with ``scan_en`` high and the next sample-domain reset
  only the timing, chip selects and test mode of the accesses are
  checked.
- Port 0 must not read (``web0`` is held to 0), and ``dout0`` is not
  looked at.
- The capture registers and the align unit are checked through the
  output words and the side-by-side comparison only.
- The gating check sees the port clocks of the RTL with the kit's
  functional cell models. The gated clocks of the netlist, their skew and
  glitches are left to the layout's timing.
- The side-by-side check runs on the RTL. Netlists and scan chains
  (``scan_out`` is 0 in the RTL) are not compared, nor ``out_data`` of
  words read in test mode.

8 Command handshake bench
=========================

``tb/dtu_handshake_tb.sv`` holds COMMAND writes on a quiet bus and against
a reset applied alone in the middle of their handshake. It drives ``dtu``
with the 1 KB SRAM model, a valid word on every ``clk`` edge and single
AHB-Lite transfers, with ``clk`` at 12.5 ns and ``hclk`` at 20 ns. It has
no reference model. Every check follows from the DTU interface and register
reference, sections 3, 5.3, 6 and 7, with ``count(m) = 8m`` because no load
is armed except where a TIMELOAD is tried. H0 is the ``hclk`` edge that
takes the COMMAND's address phase, H1 the edge after it and H2 the edge
where the request rises. K1 is the first ``clk`` edge after H2 and K0 the
one before it. Without crossing delays the request's synchronizer shows the
request at K2, and the command acts at K3.

The two clocks repeat every 100 ns, so H0 takes one of five places against
``clk`` (the phase), and every step of a sweep is tried at all five.
sample_pulse, sample_pulse_skew, slow_fabric and fabric_cut_waits instead
stretch one low phase of ``hclk`` ahead of each try, so that K1 lies 0.2 to
12.45 ns after H2 in 0.25 ns steps (50 phases). slow_fabric runs with
``hclk`` at 97 ns (slow_fabric_97) or 50 ns (slow_fabric_50), which
``+hclk_period=NS`` sets. A period below 20 ns fails every run, and one
other than 20 ns fails every other run. Edges of ``rst_n`` and ``hresetn``
never meet an edge of either clock. Table 16 lists the runs, each selected
by ``+test=NAME``.

===================  ==================================================  ================================================
Run                  Stimulus                                            Violation
===================  ==================================================  ================================================
fabric_snapshot      CLEAR or SNAPSHOT cut by ``hresetn`` falling        COUNT of a slot before the SNAPSHOT's address
                     0.25 to 59.75 ns after H0 in 0.5 ns steps, low      phase or after its answer, or ERROR
                     across one edge and released 1 ns after it, then
                     SNAPSHOT in the first cycle, then COUNT
fabric_segment       the same with CLEAR cut and SEGMENT after it,       OKAY, or PENDING cleared
                     while a set with its switch far ahead is pending
fabric_cut_snapshot  SNAPSHOT, then the same cuts of a SNAPSHOT with no  COUNT or EPOCH not 0
                     command after them, then COUNT and EPOCH 20
                     cycles after the release
fabric_request_edge  SNAPSHOT, SEGMENT or TIMELOAD cut by ``hresetn``    COUNT of a slot outside the SNAPSHOT's
                     falling 0.95 to 0.05 ns before H1 and before H2     handshake, a CANCEL answer that PENDING does
                     in 0.1 ns steps, with ``hwdata`` 0 from the fall,   not give, COUNT and EPOCH that fit neither
                     then SNAPSHOT in the first cycle, and after         a whole load nor none, or a cut SEGMENT or
                     SEGMENT a CANCEL, after TIMELOAD an epoch slot      TIMELOAD that acted with ``hresetn`` before
                     and SNAPSHOT                                        H1 or did not act with it before H2
fabric_cut_waits     CLEAR cut by a one-cycle ``hresetn`` falling 1.25   a first access not answered OKAY, or answered
                     to 218.75 ns after H0 in 2.5 ns steps, at 50        after more than 4 wait states (staging write) or
                     phases, then a staging write to TLOAD_LO or a       13 (COMMAND)
                     SNAPSHOT as the first access, in turn
sample_timeload      TIMELOAD with ``rst_n`` low for 1.25 to 37.25 ns    ERROR with the load armed, or OKAY without it
                     from 19.5 ns before to 19.5 ns after H0 in 1 ns     where the reset fell before H1, or COUNT and
                     steps, then an epoch slot about 20 slots after the  EPOCH that fit neither
                     reset, SNAPSHOT, COUNT and EPOCH
sample_segment       the same pulses around SEGMENT, then STATUS once    ERROR with PENDING set, or OKAY without it
                     SRST reads 0                                        where the reset fell before H1
sample_pulse         SNAPSHOT, SEGMENT and TIMELOAD in turn with         ERROR without LOST or with an effect after the
                     ``rst_n`` low for 1.12, 1.5, 2.25 or 3 ns, falling  reset, or any OKAY, since every fall lies after
                     from K0 to K3 in 0.25 ns steps at 50 phases, then   H0 and before K3
                     the effect read once SRST reads 0
slow_fabric_97       ``hclk`` at 97 ns, TIMELOAD, SEGMENT and SNAPSHOT   an effect after the reset, ERROR without LOST
                     in turn with ``rst_n`` low for 82.5, 1.12, 2.25 or  where ``rst_n`` fell after H0 or with LOST where
                     3.7 ns, falling from one ``hclk`` period before H0  it fell before, OKAY where it fell before K3, or
                     to three after it in 0.25 ns steps, then the        OKAY with LOST or a wrong effect
                     effect read as in sample_pulse
slow_fabric_50       the same with ``hclk`` at 50 ns                     as slow_fabric_97
command_waits        SNAPSHOT, CLEAR, SEGMENT and CANCEL alone, then     wait states other than 6 alone, 9 overlapping
                     pairs of COMMANDs, the second overlapping the       a COMMAND and 6 to 8 otherwise, ERROR, or a
                     first or 0 to 8 idle cycles after it, with or       missing effect
                     without a staging write between them
reset_skew           SNAPSHOT, SEGMENT and TIMELOAD with the reset of    OKAY where ``rst_n`` fell before A, ERROR
                     ``u_cdc`` 1.25 ns behind the rest and ``rst_n``     without LOST or with COUNT or EPOCH changed,
                     falling from 14.975 ns before to 14.925 ns after    or a SNAPSHOT OKAY without count(m) and the
                     A in 0.1 ns steps, then CLEAR and SNAPSHOT          epoch count
                     together
sample_pulse_skew    the reset of ``u_cdc`` 1.25 ns behind the rest,     an effect after the reset, ERROR without LOST,
                     and each of SNAPSHOT, SEGMENT and TIMELOAD with     OKAY where ``rst_n`` fell before K3, or OKAY
                     ``rst_n`` low for 1.12 to 1.24 ns, falling 1.245    with LOST or a wrong effect
                     to 0.245 ns before each ``clk`` edge from K0 to
                     K6, at 50 phases
===================  ==================================================  ================================================

The command word is on the bus only in its data phase, so a command cannot
act before H1. An OKAY without its effect is accepted only when ``rst_n``
fell after H1, since that reset may have cleared the effect, and no pulse of
sample_timeload and sample_segment falls that late. A transfer that starts
while no other is in its data phase must be taken in its first cycle, and
the first transfer after each reset is counted. A transfer with more than
200 wait states and a run longer than 10 ms fail. The pulses of
sample_timeload and sample_segment are 1.25 ns or longer, and those of
sample_pulse, sample_pulse_skew and slow_fabric go down to the 1.12 ns that
the DTU integration notes, section 4, require.

The fabric_cut_snapshot run starts with an epoch slot, and before each cut
a SNAPSHOT loads COUNT and EPOCH, so that neither reads 0 unless
``hresetn`` has cleared it. A cut SNAPSHOT whose request rose at H2, before
``hresetn`` fell, acts in the sample domain but must not load COUNT and
EPOCH. They are read 20 cycles after ``hresetn`` rises. A COMMAND as the
first access after a one-cycle ``hresetn`` has at most 17 wait states at
the rated clocks and raises its request only after the cut handshake has
returned to zero, so that handshake has ended before the reads.

The fabric_request_edge run lets ``hresetn`` fall within 1 ns before H1 and
before H2, the edge where the request rises. Without crossing delays such a
fall lies simply before the edge, so the run checks each side of the two
edges but not the setup window of the layout. When ``hresetn`` falls the
bench drives ``hwdata`` to 0, as a master in reset drives an idle bus, so
a command word taken from the bus after the fall is empty. The other
fabric runs keep the cut word on the bus. The SNAPSHOT after the cut must
copy the count of a slot of its own handshake, so that no acknowledge of
the cut command completes it. A cut SEGMENT has acted when PENDING reads
1, and the CANCEL after it must then get OKAY, otherwise ERROR. A cut
TIMELOAD must show at the next epoch slot as a whole load or none, and
``rst_n`` then restarts the count. H1 decides to raise the request, so a
cut SEGMENT or TIMELOAD must act where ``hresetn`` fell before H2 and must
not act where it fell before H1 (section 7). The present RTL passes.
Release 6.0 acts on no cut command and fails the run with 100 violations,
but the selftest runs only reset_skew on that release.

The fabric_cut_waits run measures the first access after a one-cycle
``hresetn`` that cuts a CLEAR. ``hresetn`` falls at 88 points from 1.25 to
218.75 ns after H0, past the end of the cut handshake, and at each point and
phase the first access is a staging write to TLOAD_LO or a SNAPSHOT, in
turn, 2,200 of each. Each must get OKAY, the staging write after at most 4
wait states and the COMMAND after at most 13, the figures that the DTU
interface and register reference, section 7, gives for simulation without
crossing delays. ``+cut_write_waits=N`` and ``+cut_command_waits=N`` set
other limits. On the present RTL a staging write waits 0 to 4 states and a
COMMAND 6 to 13. Each limit is reached in 200 tries, among them those with
``hresetn`` falling just after H1 (21.25 ns after H0 for a staging write,
23.75 ns for a COMMAND) and K1 0.2 ns after H2, where the cut request rises
at H2 and its whole handshake lies ahead of the first access.

The command_waits run takes its wait states from section 6.3 for simulation
without crossing delays. A COMMAND alone starts at least 10 cycles after
the one before has ended. At the rated clocks a COMMAND that waits for a
returning handshake has at most 5 wait states more than one alone, so the
handshake is then free, and the COMMAND must get OKAY after exactly 6 wait
states. The run first writes a switch count of 0, so that the SEGMENT
switches late at once and its set (a delay of 512 samples) ends the guard
events of the model after reset. STATUS must then show LATE without
PENDING, and none of GUARD, LATE and LOST after the CLEAR. A SEGMENT with
its switch far ahead must set PENDING and the CANCEL after it must clear
it. A SNAPSHOT must copy the count of a slot from its address phase to its
answer, and EPOCH must read 0, because no slot is an epoch slot.

Of each pair, the first COMMAND is CLEAR or SNAPSHOT and goes alone. The
second is SEGMENT, CANCEL or SNAPSHOT and must get OKAY with the effect
above. Where the pair before has left PENDING otherwise than the second
COMMAND needs it, a SEGMENT or CANCEL ahead of the pair sets it. A second
COMMAND whose address phase lies in the last cycle of the first must have 9
wait states. The bench gives this case by starting the transfer while the
first is in its data phase. Every other second COMMAND must have 6 to 8
wait states, more than 6 only where it waited for the handshake. A word taken from the bus
one cycle early is thus the first COMMAND's, or all ones where a staging
write of 0xFFFF_FFFF to TLOAD_LO lies between the two. All ones sets
SEGMENT and CANCEL together and gets ERROR. The staging write must complete
with no wait state. On the present RTL four steps make the second COMMAND
wait: overlapping the first COMMAND (9 wait states), overlapping the
staging write and 0 idle cycles after the first COMMAND (8 each), and 1
idle cycle after it (7). Every other step gives 6.

The sample_pulse run places short ``rst_n`` pulses against the request on
its way into the sample domain. ``rst_n`` falls at 150 points from 0.125 ns
after K0 to 0.125 ns before K3, 0.25 ns apart, so that each of the ``clk``
periods before K1, K2 and K3 holds 50 falls, and the run counts its outcomes
by the edge that follows the fall. Each point of the grid of phases and
falls takes one command and one width in turn, so that every command meets
every phase (2,500 tries of each). Every fall lies after H0 and before the
action edge K3, so every try must get ERROR with LOST and leave no effect.
The effect is read once SRST reads 0. A SNAPSHOT follows an epoch slot and
must leave COUNT and EPOCH as they were. A SEGMENT, whose switch lies far
ahead, must leave PENDING clear. After a TIMELOAD an epoch slot follows, and
a CLEAR with SNAPSHOT then must read a count from the reset and not from the
staged load value. Where the bench is built with ``DTU_RESET_SKEW``, as
``tests/handshake.mk`` builds it, each try also checks that the request's
synchronizer rose at K2, so that the falls lie where the run intends.

slow_fabric applies the same judgment with ``hclk`` at 97 and 50 ns, where a
request that the sequencer decided before it saw SRST can rise after the
sample domain's reset has ended (DTU block specification, section 7).
``rst_n`` falls at points 0.25 ns apart, 0.125 ns off the grid of the clock
edges, from the start of the address phase, one ``hclk`` period before H0,
to three periods after H0, which makes 1,552 tries at 97 ns and 800 at 50
ns. Each point takes TIMELOAD, SEGMENT or SNAPSHOT in turn, every third
point the next width (82.5 ns, then 1.12, 2.25 and 3.7 ns), and every
twelfth point the next phase. Here a try can meet ``rst_n`` before its
request is raised. ERROR without LOST is accepted only where ``rst_n`` fell
before H0, so that the request was never raised, and an ERROR where it fell
after H0 must come with LOST. OKAY is accepted only where ``rst_n`` fell
after the action edge, with LOST clear and, for a SNAPSHOT, the count of a
slot from its address phase to the fall and the epoch count of the epoch
slot ahead of it. No answer may leave an effect after the reset. On the
present RTL the quarter of the tries that fall before H0 (388 and 200) gets
ERROR without LOST, and no try leaves an effect.

The reset_skew run follows the layout, where ``rst_clk_n`` reaches
``u_cdc`` up to about 1.3 ns after ``u_timebase`` and ``u_model`` at the
slow corner. The bench forces the reset input of ``u_cdc`` to a copy of
``rst_clk_n`` delayed by 1.25 ns on both edges. The force is compiled only
with ``DTU_RESET_SKEW``, which ``tests/handshake.mk`` defines, because the
flattened ``dtu`` of the sign-off's mutant runs lacks these names, and the
run fails when built without it. A is the ``clk`` edge where the command
acts (K3), the third after H2 without crossing delays (section 6.3), and
slot m is the one that the edge before A samples. ``rst_n`` falls at 300 points
from 14.975 ns before A to 14.925 ns after it, 25 ps off the 50 ps grid of
the clock edges, and rises 27.5 ns after A. A command that ``rst_n`` meets
before A must get ERROR. Every ERROR must come with LOST and leave COUNT
and EPOCH as they were, every OKAY must leave LOST clear, and an OKAY
SNAPSHOT must load exactly count(m) = 8m and the epoch count. Once SRST
reads 0 after each try, an epoch slot follows and one COMMAND with CLEAR
and SNAPSHOT clears LOST and loads COUNT and EPOCH, which must match the
same rule exactly, so a TIMELOAD armed across the reset shows there. The
run prints the answers of each command with ``rst_n`` before and after A,
and the latest ERROR and the earliest OKAY.

On the present RTL every command that ``rst_n`` meets before A gets ERROR
with LOST. ERROR goes on to 11.225 ns after A and OKAY follows from 11.325
ns, each SNAPSHOT with its count(m). Without the delay of ``u_cdc`` the
change lies between 12.425 and 12.525 ns, at the ``clk`` edge after A.
Release 6.0 answers OKAY where ``rst_n`` falls 1.175 to 0.075 ns before A,
in 60 tries of each command, and its SNAPSHOT then returns COUNT
0xFFFF_FFFF_FFF8 and EPOCH 0 from the time base in reset. Without the
delay release 6.0 passes the run.

sample_pulse_skew repeats sample_pulse with the reset of ``u_cdc`` delayed
by 1.25 ns, as in reset_skew, and places ``rst_n`` just before each ``clk``
edge from K0 to K6. It falls at eleven leads before the edge, 1.245 to 1.125
ns in 0.02 ns steps, where a pulse of 1.12 to 1.24 ns can end before the
edge, and 0.995, 0.745, 0.495 and 0.245 ns, where the pulse lasts across it.
Every lead is shorter than the skew, so ``u_cdc`` still reads ``rst_clk_n``
high at that edge while the time base and the model are in reset. The widths
(1.12 to 1.24 ns in 0.03 ns steps) are taken in turn, and every command
meets every phase, edge and lead (11,550 tries). Every fall and rise lies on
an odd multiple of 5 ps, which no clock edge does. A fall before K0 to K3
must give ERROR with LOST and no effect. A later fall comes after the action
edge, and the present RTL answers every such try OKAY with its effect.

The run exists for two cases of table 20. handshake_act_look_only and
handshake_withdraw_look_only let the action and the withdrawal read
``rst_look`` without ``rst_held``, and every other run of the bench passes
on both. With the skew a short pulse reaches ``rst_look`` one edge after the
time base. The first case then lets a command act after the time base has
left its reset, and the second keeps the result of a command that acted
while the time base was in reset. Only sample_pulse_skew fails on them. Like
reset_skew it forces the reset of ``u_cdc``, so it is compiled only with
``DTU_RESET_SKEW``, fails when built without it, and is left out of the
sign-off's extra bench.

Each violation is printed on one line that starts with ``FAIL`` and the
test's name and gives the cut, pulse, pair or fall and the phase. The runs
with 50 phases give the phase as the time from H0 to K1, and slow_fabric
also gives the ``hclk`` period. The run then prints the count of each
outcome and ends with ``BENCH PASS`` or ``BENCH FAIL``, and exits with
status 1 after a violation. The sign-off command builds the bench in
Verilator as a further bench of ``dtu`` for coverage and mutants. Its extra
bench holds the 11 runs other than reset_skew and sample_pulse_skew, which
need ``DTU_RESET_SKEW``. ``tests/handshake.mk`` holds four targets, listed
in table 17, each of which runs four simulations at a time.

=================================  ==========================================  ==========================================  ======
Target                             Sources and logs                            Passes when                                 Time
=================================  ==========================================  ==========================================  ======
``make bench-handshake``           ``rtl/``, in ``build/handshake/present``    every run passes                            19 s
``make bench-handshake-selftest``  releases 5.0, 6.0 and 7.0, in               fabric_snapshot, fabric_segment,            17 s
                                   ``build/handshake/release-5.0``,            fabric_request_edge, sample_timeload and
                                   ``build/handshake/release-6.0`` and         sample_segment fail on release 5.0,
                                   ``build/handshake/release-7.0``             reset_skew on release 6.0, and
                                                                               sample_pulse, sample_pulse_skew,
                                                                               slow_fabric_97 and slow_fabric_50 on
                                                                               release 7.0, each with its own violation
``make bench-handshake-cases``     a copy of ``rtl/`` for each case, in        the run of each case fails with its         17 s
                                   ``build/handshake/cases/NAME``              violation
``make bench-handshake-delays``    ``rtl/`` with ``dtu_cdc.sv`` through        fabric_cut_waits passes with each of the    18 s
                                   ``tests/handshake_delays.sed``, in          16 pairs of crossing delays, within 6 and
                                   ``build/handshake/delays``                  17 wait states
=================================  ==========================================  ==========================================  ======

bench-handshake-delays runs fabric_cut_waits on a copy of ``dtu_cdc.sv`` in
which ``tests/handshake_delays.sed`` passes the request and the acknowledge
to their synchronizers through transport delays, set with ``+d_req=NS`` and
``+d_ack=NS``. Each delay takes 0, 4, 8.3 and 12.5 ns, the last being the
constraints' bound of one sample period, which makes 16 pairs. The limits
are then the 6 and 17 wait states that the DTU interface and register
reference, section 7, gives at the rated clocks. The target fails where the
script no longer applies to ``dtu_cdc.sv``. Without delays the staging write
waits at most 4 states and the COMMAND 13. With both delays at 12.5 ns they
wait 6 and 17, and at every other pair at most 5 and 16. With limits of 5
and 16 (``HANDSHAKE_DELAY_WRITE=5 HANDSHAKE_DELAY_COMMAND=16``) that pair
fails with 120 violations, 40 staging writes after 6 wait states and 80
COMMANDs after 17, and every other pair passes.

The selftest reads the RTL of release 5.0 from commit 83b12ea of the
repository's history, as ``make bench-history-side`` does, that of release
6.0 from commit 83dce26 and that of release 7.0 from commit 7ed1cba, and
stops with a message where the history is absent. Release 5.0 answers a
COMMAND alone after 6 wait states, as section 6.3 gives, and its cut
SNAPSHOT loads nothing, so command_waits and fabric_cut_snapshot are left to
the cases. Its commands act two ``clk`` edges before A, so reset_skew runs
on release 6.0 instead. Release 7.0 lets a command act across a short
``rst_n`` and lets a request that the sequencer decided before it saw SRST
act after the reset, so sample_pulse, sample_pulse_skew and both slow_fabric
runs are run on it. fabric_cut_waits measures wait states and has no release
in the selftest. Table 18 gives the outcomes of release 5.0 and the present
RTL. The figures of tables 17 to 20 come from one run of each target on
commit 22514eb, with ``rtl/``, ``tb/`` and ``tests/`` of the working tree
unchanged from it.

===================  =========  ===============================================  ==========================
Run                  Tries      Release 5.0                                      Present RTL
===================  =========  ===============================================  ==========================
fabric_snapshot      1,200      480 SNAPSHOTs answered after 3 wait states with  1,200 with a fresh COUNT
                                a stale COUNT, 720 with a fresh one
fabric_segment       600        240 OKAY, 360 ERROR                              600 ERROR
fabric_cut_snapshot  600        600 with COUNT and EPOCH 0 (not in the           600 with COUNT and EPOCH 0
                                selftest)
fabric_request_edge  300        150 SNAPSHOTs after a cut before H2 with a       300 with a fresh COUNT,
                                stale COUNT, 150 with a fresh one, and 100 cut   every cut SEGMENT and
                                SEGMENTs and TIMELOADs before H2 not acting      TIMELOAD before H2 acting
                                                                                 and none before H1
fabric_cut_waits     4,400      not run (no release in the selftest)             2,200 staging writes OKAY
                                                                                 after 0 to 4 wait states,
                                                                                 2,200 COMMANDs after 6 to
                                                                                 13
sample_timeload      2,000      974 ERROR with the load armed, 1,026 ERROR       2,000 ERROR without the
                                without it                                       load
sample_segment       2,000      974 ERROR with PENDING set, 1,026 ERROR          2,000 ERROR with PENDING
                                without it                                       clear
sample_pulse         7,500      not run (release 7.0, table 19)                  7,500 ERROR with LOST and
                                                                                 no effect
slow_fabric_97       1,552      not run (release 7.0, table 19)                  937 ERROR with LOST, 388
                                                                                 ERROR without LOST, 227
                                                                                 OKAY, none with an effect
                                                                                 after the reset
slow_fabric_50       800        not run (release 7.0, table 19)                  564 ERROR with LOST, 200
                                                                                 ERROR without LOST, 36
                                                                                 OKAY, none with an effect
                                                                                 after the reset
command_waits        25 alone,  not run (not in the selftest)                    every COMMAND OKAY with
                     300 pairs                                                   its wait states and effect
reset_skew           4,500      not run (release 6.0 above)                      ERROR with LOST before A
                                                                                 and to 11.225 ns after it,
                                                                                 OKAY from 11.325 ns
sample_pulse_skew    11,550     not run (release 7.0, table 19)                  6,600 ERROR with LOST and
                                                                                 no effect for falls before
                                                                                 K0 to K3, 4,950 OKAY with
                                                                                 the effect for falls
                                                                                 before K4 to K6
===================  =========  ===============================================  ==========================

On release 5.0 the fabric runs fail from 23.25 ns after H0 at the earliest,
in windows that move with the phase. The sample runs fail on pulses that
end no later than 17.75 ns after H0, with a bound that depends on the
phase. No try of either RTL gave OKAY in sample_timeload and sample_segment.

Table 19 gives the violations of release 7.0 in the four runs that fail on
it, with the outcomes that differ from those of the present RTL.

=================  ==========  ==============================================================
Run                Violations  Outcome on release 7.0
=================  ==========  ==============================================================
sample_pulse       1,517       701 SEGMENTs and 700 TIMELOADs met before K1 answered ERROR
                               with PENDING set or the load armed after the reset, and 31
                               SNAPSHOTs, 27 SEGMENTs and 27 TIMELOADs met before K2 answered
                               OKAY
sample_pulse_skew  1,713       740 SEGMENTs and 740 TIMELOADs met before K0 to K2 answered
                               ERROR with their effect after the reset, and 58 SNAPSHOTs, 59
                               SEGMENTs and 58 TIMELOADs met there answered OKAY
slow_fabric_97     337         140 SEGMENTs and 139 TIMELOADs answered ERROR with their
                               effect after the reset, and 10 of each command OKAY although
                               ``rst_n`` fell before the action edge
slow_fabric_50     102         29 SEGMENTs and 29 TIMELOADs answered ERROR with their effect
                               after the reset, and 11 of each command OKAY although
                               ``rst_n`` fell before the action edge
=================  ==========  ==============================================================

Every SNAPSHOT that release 7.0 answers OKAY in these runs returns COUNT
0xFFFF_FFFF_FFF8 and EPOCH 0 from the time base in reset.

Each case ``tests/cases/handshake_*.sed`` is a sed script for one file of
``rtl/``. Its lines ``# file:``, ``# run:`` and ``# expect:`` name the
file, the run and the violation that the run must report. An optional
``# args:`` line gives the plusargs where the run's name alone does not
select it, as ``+test=slow_fabric +hclk_period=97`` for slow_fabric_97. The
cases target fails on a case that names none of them, whose plusargs name no
test, or that changes nothing. Four cases are the mutants of ``dtu_cdc``
that survived the sign-off mutation check with the first four runs of the
bench (drawn there as 5, 24, 98 and 104). The fifth, handshake_word_late,
survived every run while the bench held the cut word on the bus through
``hresetn``, because its word, taken one edge late, was still the cut
command's. The other four remove reset terms from the ``clk`` side of the
handshake, in the action, the withdrawal and the arming of the detector.
Table 20 gives the nine cases with the run that catches each.

===============================  ==========================================  ===================  ==========================================
Case                             Change                                      Run                  Outcome on the case
===============================  ==========================================  ===================  ==========================================
handshake_act_look_only          ``act`` without ``rst_held``, so with the   sample_pulse_skew    380 violations, 190 SEGMENTs and 190
                                 skew a command acts after the time base                          TIMELOADs met before K0 to K2 answered
                                 has left its reset                                               ERROR with PENDING set or the load armed
                                                                                                  after the reset
handshake_act_ungated            ``act`` without ``rst_look`` and            sample_pulse         1,401 violations, 701 SEGMENTs and 700
                                 ``rst_held``, so a request that reaches                          TIMELOADs met before K1 answered ERROR
                                 the detector during a short ``rst_n`` acts                       with PENDING set or the load armed after
                                 as the sample domain leaves its reset                            the reset
handshake_capture_queued         idle term of the capture condition          command_waits        325 violations, every COMMAND alone and
                                 inverted, so a COMMAND alone is first                            every first COMMAND of a pair OKAY after 7
                                 queued and raises its request a cycle late                       wait states
handshake_detector_ignores_srst  detector armed three edges after its reset  slow_fabric_97       277 violations, 139 SEGMENTs and 138
                                 without ``srst_noted``, so with a slow                           TIMELOADs answered ERROR with PENDING set
                                 ``hclk`` a request decided before the                            or the load armed after the reset, from
                                 reset rises after it and acts                                    ``rst_n`` falling 0.125 ns after H0
handshake_segment_bit_lost       SEGMENT bit of the command word stuck at 0  command_waits        20 violations, PENDING clear after a
                                 when a waiting COMMAND takes it                                  waiting SEGMENT got OKAY
handshake_snapshot_outside_wait  wait term of the snapshot load inverted,    fabric_cut_snapshot  400 violations, COUNT and EPOCH of the cut
                                 so COUNT and EPOCH load when the                                 SNAPSHOT wherever ``hresetn`` fell from
                                 acknowledge of a SNAPSHOT is seen outside                        20.25 ns after H0
                                 the wait
handshake_withdraw_look_only     withdrawal without ``rst_held``, so with    sample_pulse_skew    233 violations, 58 SNAPSHOTs, 59 SEGMENTs
                                 the skew a command that acted while the                          and 58 TIMELOADs met before K0 to K2
                                 time base was in reset keeps its result                          answered OKAY, each SNAPSHOT with COUNT
                                                                                                  0xFFFF_FFFF_FFF8
handshake_word_late              go term of the word's load enable           fabric_request_edge  100 violations, every SEGMENT and
                                 inverted, so the word is taken at H2, the                        TIMELOAD cut before H2 acted as an
                                 edge where the request rises                                     empty command
handshake_word_stale             command word follows the write data only    command_waits        60 violations, a COMMAND that waited
                                 while the sequencer is idle                                      acted as the COMMAND before it
===============================  ==========================================  ===================  ==========================================
