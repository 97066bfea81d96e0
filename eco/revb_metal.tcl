# ===========================================================================
# revb_metal.tcl: guard change of revision B on spare cells
# ===========================================================================

# Signals are taken from any net that carries them: a register's D value
# back through its repeater chain, its Q value forward through repeaters,
# or a net of revision A whose function of named registers is given,
# preferably one before the data pin of the register named with it. A
# form names a signal with its polarity (below0 true, below1 inverted), a
# select of the island, "old" for the cut net, @N for gate N of the same
# form, and low or high for the island's tie.
set metal_signals {
    {below     D        u_addr.below_q}
    {above     D        u_addr.above_q}
    {guard_hit function u_addr.guard_sticky {valid & (below | above)}
        {valid u_addr.valid_q below u_addr.below_q above u_addr.above_q}}
    {held_below Q       u_addr.below_q}
    {held_above Q       u_addr.above_q}
    {held_valid Q       u_addr.valid_q}
}

# ---------------------------------------------------------------------------
# Selects
# ---------------------------------------------------------------------------

# Each island that takes a form builds the selects that the form names,
# once, from the guard flags (below, above) of the slot
set metal_selects {
    below_n     {inv   {A below0}}
    above_n     {inv   {A above0}}
    in_range    {nor2  {A below0 B above0}}
    guard       {nand2 {A below_n B above_n}}
    above_only  {nor2  {A below0 B above_n}}
    below_or_in {nand2 {A below_n B above0}}
}

# ---------------------------------------------------------------------------
# Held Dw
# ---------------------------------------------------------------------------

# Each bit of Dw loads its bit of the held value of the violated side:
# 12 below, 4086 above (DTU specification, table 10). The forms of a bit
# whose held values are B (below) and A (above) are held(BA). The old
# value drives the select pin of a multiplexer, so that the flags, which
# arrive last, pass only its data inputs. A cut behind an odd number of
# inverters takes the forms of the inverted bits. The forms of two NAND
# or NOR gates serve an island without a free multiplexer.
set held(00) {
    {{mux2 {A0 low A1 in_range S old}}}
    {{inv {A above0}} {nand2 {A old B @0}} {nor2 {A below0 B @1}}}
}
set held(11) {
    {{mux2 {A0 guard A1 high S old}}}
    {{inv {A above0}} {nor2 {A old B below0}} {nand2 {A @1 B @0}}}
}
set held(10) {
    {{mux2 {A0 below0 A1 below_or_in S old}}}
    {{inv {A above0}} {inv {A below0}} {nand2 {A old B @0}} {nand2 {A @2 B @1}}}
}
set held(01) {
    {{mux2 {A0 above_only A1 below_n S old}}}
    {{nor2 {A above0 B old}} {nor2 {A below0 B @0}}}
}

set held_below 12
set held_above 4086
set metal_pins {}
for {set bit 0} {$bit < 14} {incr bit} {
    set below_bit [expr {($held_below >> $bit) & 1}]
    set above_bit [expr {($held_above >> $bit) & 1}]
    lappend metal_pins [list u_addr.dw_q\[$bit\] D [dict create \
        0 $held($below_bit$above_bit) \
        1 $held([expr {1 - $below_bit}][expr {1 - $above_bit}])]]
}

# ---------------------------------------------------------------------------
# Invalid flag at E3
# ---------------------------------------------------------------------------

# The registered guard flags join the window flag of the same slot.
# Revision A's netlist already forms valid_q & (below_q | above_q) for
# GUARD. Where synthesis formed only its complement, the second form
# takes that net with the data inputs swapped. Where no island may tap
# that net, the third form builds its complement from the three registers'
# outputs in one OAI gate, as synthesis does, and the fourth from NOR gates
# and an inverter.
lappend metal_pins [list u_addr.a3_invalid D [dict create 0 {
    {{mux2 {A0 old A1 high S guard_hit0}}}
    {{mux2 {A0 high A1 old S guard_hit1}}}
    {{o21ai {A1 held_below0 A2 held_above0 B1 held_valid0}} {mux2 {A0 high A1 old S @0}}}
    {{nor2 {A held_below0 B held_above0}} {inv {A held_valid0}} {nor2 {A @0 B @1}}
        {mux2 {A0 old A1 high S @2}}}
}]]

# ---------------------------------------------------------------------------
# Revision field
# ---------------------------------------------------------------------------

# ID bit 8 (revision bit 0) moves from LO to HI of its tie cell
set metal_ties {
    {u_ahb.g_revision[0].u_tie.u_cell LO HI {port hrdata[8]}}
}
