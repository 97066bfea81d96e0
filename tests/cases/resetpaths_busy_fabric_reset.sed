# ===========================================================================
# resetpaths_busy_fabric_reset.sed: busy flag cleared by hresetn
# ===========================================================================

# Applies to dtu_cdc.sv. hs_busy takes an asynchronous hresetn while req,
# which it copies, has none, so a fabric reset shows the handshake free
# while a request is still high.
# file: dtu_cdc.sv
# expect: VIOLATION u_cdc.hs_busy (hclk, reset hresetn) <- u_cdc.req (hclk, reset none)
/^  always_ff @(posedge hclk) begin$/{
N
s/\(always_ff @(posedge hclk\)\() begin\n *\)hs_busy <= req;/\1 or negedge hresetn\2if (!hresetn) hs_busy <= 1'b0;\
    else hs_busy <= req;/
}
