# ===========================================================================
# handshake_word_late.sed: command word loaded as the request rises
# ===========================================================================

# Applies to dtu_cdc.sv. The go term of the word's load enable is
# inverted, so the word is taken at the edge where the request rises, one
# edge after the edge that decides to raise it. A COMMAND that hresetn
# cuts between the two edges then acts as an empty command, because a
# master in reset leaves the data bus idle.
# file: dtu_cdc.sv
# run: fabric_request_edge
# expect: hresetn fell after H1, but the cut SEGMENT did not act
s/if (hs_free \&\& !go \&\& !req) begin/if (hs_free \&\& go \&\& !req) begin/
