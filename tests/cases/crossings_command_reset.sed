# ===========================================================================
# crossings_command_reset.sed: command word cleared by hresetn
# ===========================================================================

# Applies to dtu_cdc.sv. The command word is renamed cmd_held, and cmd_q
# becomes its copy in a register that hresetn clears, so that the clk side
# decodes a word which a fabric reset can clear at any time.
# file: dtu_cdc.sv
# expect: VIOLATION u_cdc.cmd_q (hclk, reset hresetn) ->
s/^\( *logic *\[CMD_BITS-1:0\] *\)cmd_q;/\1cmd_q;\
\1cmd_held;/
s/\<cmd_q\( *\)<=/cmd_held\1<=/
/^endmodule/i\
  always_ff @(posedge hclk or negedge hresetn) begin\
    if (!hresetn) begin\
      cmd_q <= '0;\
    end else begin\
      cmd_q <= cmd_held;\
    end\
  end\

