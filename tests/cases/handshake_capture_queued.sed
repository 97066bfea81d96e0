# ===========================================================================
# handshake_capture_queued.sed: lone COMMAND queued for one cycle
# ===========================================================================

# Applies to dtu_cdc.sv. The idle term of the capture condition is
# inverted, so a COMMAND on a free handshake is first queued and raises
# its request one cycle late.
# file: dtu_cdc.sv
# run: command_waits
# expect: alone, phase 0: OKAY after 7 wait states, expected 6
/assign want/s/hs_state == HS_IDLE/hs_state != HS_IDLE/
