# ===========================================================================
# handshake_delays.sed: crossing delays on request and acknowledge
# ===========================================================================

# Applies to dtu_cdc.sv. The request and the acknowledge reach their
# synchronizers through transport delays that +d_req=NS and +d_ack=NS set,
# as the crossing wires may within the constraints' bound of one sample
# period.
/^  hs_state_t           hs_state;/i\
  real  d_req = 0.0;\
  real  d_ack = 0.0;\
  logic req_late;\
  logic ack_late;\
\
  initial begin\
    void'($value$plusargs("d_req=%f", d_req));\
    void'($value$plusargs("d_ack=%f", d_ack));\
  end\

/^  \/\/ Counts held for the hclk side/i\
  always @(req) req_late <= #(d_req) req;\
  always @(ack) ack_late <= #(d_ack) ack;\

s/\.d     (ack),/.d     (ack_late),/
s/\.d     (req),/.d     (req_late),/
