// ===========================================================================
// dtu_tie.sv: constant bit from a tie cell
// ===========================================================================

module dtu_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  logic high;
  logic low;

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  assign q = VALUE ? high : low;

endmodule
