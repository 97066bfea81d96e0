# ===========================================================================
# resetpaths_ack_reads_reset.sed: acknowledge gated by the reset itself
# ===========================================================================

# Applies to dtu_cdc.sv. The acknowledge reads rst_n as data, which falls
# at any time against clk.
# file: dtu_cdc.sv
# expect: VIOLATION u_cdc.ack (clk, reset none) <- reset net rst_clk_n
s/^\( *ack <= \)req_seen & /\1rst_n \& req_seen \& /
