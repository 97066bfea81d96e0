# ===========================================================================
# handshake_withdraw_look_only.sed: withdrawal reads rst_look alone
# ===========================================================================

# Applies to dtu_cdc.sv. The withdrawal ignores rst_held. A short rst_n
# that reaches rst_look one edge late through the reset skew lets a
# command act at the next edge, where the time base is still in reset, and
# two edges later the withdrawal finds rst_look high again, so the command
# keeps its result.
# file: dtu_cdc.sv
# run: sample_pulse_skew
# expect: SNAPSHOT answered OKAY after .*, but rst_n fell .* before the action edge
s/end else if (act_2 \&\& !(rst_held \&\& rst_look)) begin/end else if (act_2 \&\& !rst_look) begin/
