// ===========================================================================
// dtu_port_dump.sv: VCD of the block's ports for layout power
// ===========================================================================

module dtu_port_dump;

  string file;

  initial begin
    if ($value$plusargs("port_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, dtu_tb.dut);
    end
  end

endmodule

bind dtu_tb dtu_port_dump u_port_dump ();
