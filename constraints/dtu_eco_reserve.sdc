# ===========================================================================
# dtu_eco_reserve.sdc: setup reserve for the late change, layout only
# ===========================================================================

# The layout builds the registers that the late change alters (Dw and the
# E3 invalid flag of dtu_addr) with 1.0 ns of setup beyond the sign-off
# constraints, so that a metal-only stepping can put two levels of spare
# logic in front of them. Sign-off does not read this file.
set_clock_uncertainty -setup 1.375 [get_pins {u_addr.dw_q*/CLK u_addr.a3_invalid*/CLK}]
