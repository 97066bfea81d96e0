# ===========================================================================
# resetpaths_req_from_sequencer.sed: request raised from the sequencer
# ===========================================================================

# Applies to dtu_cdc.sv. req rises on hs_state in HS_RAISE, as in release
# 6.0, instead of on go, so hresetn can clear the state in the request's
# setup window.
# file: dtu_cdc.sv
# expect: VIOLATION u_cdc.req (hclk, reset none) <- u_cdc.hs_state (hclk, reset hresetn)
s/^\( *end else if (\)go\() begin\)$/\1hs_state == HS_RAISE\2/
