# ===========================================================================
# handshake_word_stale.sed: waiting COMMAND misses the write's data
# ===========================================================================

# Applies to dtu_cdc.sv. The bus copy of the command word is loaded in
# every cycle but the write's first data-phase cycle, so a COMMAND that
# waits one cycle for the previous handshake takes the word of the
# transfer before it.
# file: dtu_cdc.sv
# run: command_waits
# expect: 1 idle cycles after CLEAR, phase 0: STATUS 00000000, PENDING clear after SEGMENT OKAY
s/if (hs_free \&\& !go \&\& !req) begin/if (hs_free \&\& !go \&\& !req \&\& hs_state == HS_IDLE) begin/
