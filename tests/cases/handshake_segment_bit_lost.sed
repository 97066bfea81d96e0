# ===========================================================================
# handshake_segment_bit_lost.sed: waiting COMMAND loses its SEGMENT bit
# ===========================================================================

# Applies to dtu_cdc.sv. Bit 0 of the command word is held at 0 when a
# waiting COMMAND takes it, so a SEGMENT written while the previous
# handshake still returns acts as an empty command and leaves PENDING clear.
# file: dtu_cdc.sv
# run: command_waits
# expect: PENDING clear after SEGMENT OKAY
s/^\( *cmd_q <= \)cmd_bits;/\1hs_state == HS_QUEUED ? {cmd_bits[CMD_BITS-1:1], 1'b0} : cmd_bits;/
