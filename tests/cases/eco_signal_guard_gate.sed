# ===========================================================================
# eco_signal_guard_gate.sed: a gate that forms GUARD
# ===========================================================================

# Applies to revision A's final netlist. An o21a forms
# valid & (below | above) from the three registers' outputs onto a net of
# its own, which the signal finder must take.
/^ wire \\u_addr\.above_q ;$/a\
 wire selftest_guard_hit;
/^endmodule$/i\
 sky130_fd_sc_hd__o21a_1 selftest_guard (.A1(\\u_addr.below_q ),\
    .A2(\\u_addr.above_q ),\
    .B1(\\u_addr.valid_q ),\
    .X(selftest_guard_hit));
