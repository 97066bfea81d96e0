# ===========================================================================
# dtu_eco_reserve.sdc: setup reserve for the late change, layout only
# ===========================================================================

# The layout builds the registers that the late change alters (Dw and the
# E3 invalid flag of dtu_addr) with 1.0 ns of setup beyond the sign-off
# constraints, for the multiplexer that a metal-only stepping puts in
# front of them. The guard flags' registers get 1.5 ns, because the
# flags then also pass a buffer, a select gate and that multiplexer on
# their way to Dw. Sign-off does not read this file.
set_clock_uncertainty -setup 1.375 [get_pins {u_addr.dw_q*/CLK u_addr.a3_invalid*/CLK}]
set_clock_uncertainty -setup 1.875 [get_pins {u_addr.below_q*/CLK u_addr.above_q*/CLK}]
