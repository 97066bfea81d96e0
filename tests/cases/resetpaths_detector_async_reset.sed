# ===========================================================================
# resetpaths_detector_async_reset.sed: detector cleared by rst_n again
# ===========================================================================

# Applies to dtu_cdc.sv. The detector takes rst_n asynchronously, as in
# release 6.0. hold_count loads only on the snapshot clock, so its path
# from req_last runs through the enable of u_hold_gate.
# file: dtu_cdc.sv
# expect: VIOLATION u_cdc.hold_count (clk, reset none) <- u_cdc.req_last (clk, reset u_rst_clk)
/^  always_ff @(posedge clk) begin$/{
N
s/\(always_ff @(posedge clk\)\() begin\n *if (\)!rst_held)/\1 or negedge rst_n\2!rst_n)/
}
