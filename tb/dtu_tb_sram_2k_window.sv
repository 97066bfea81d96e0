// ===========================================================================
// dtu_tb_sram_2k_window.sv: reference model windows for the dtu-2k check
// ===========================================================================

`timescale 1ns/1ps

module dtu_tb_sram_2k_window (
  input wire clk
);

  import dtu_ref_pkg::*;

  initial dtu_tb_sram_2k_pkg::model_attached = 1;

  // The model takes slots at the falling edge, so between two falling edges
  // it holds the result of the slot that the next rising edge reads for. A
  // sample-domain reset after that edge clears the model, which is why the
  // windows are fetched here and not when the reads are checked.
  always @(posedge clk) begin
    longint  r;
    result_t result;
    r = dtu_tb_sram_2k_pkg::model_next;
    dtu_tb_sram_2k_pkg::model_slot = r;
    dtu_tb_sram_2k_pkg::model_windows.delete();
    if (r >= 0 && dtu_tb.env != null && dtu_tb.env.model != null) begin
      foreach (dtu_tb.env.model.branches[i]) begin
        result = dtu_tb.env.model.branches[i].ring[r % RING];
        if (result.slot == r) dtu_tb_sram_2k_pkg::model_windows.push_back(result.window);
      end
    end
  end

endmodule

bind dtu_tb dtu_tb_sram_2k_window u_sram_2k_window (
  .clk (clk)
);
