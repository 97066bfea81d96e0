# ===========================================================================
# d2k_gate_write_held_open.sed: port 0 clock gate of every bank held open
# ===========================================================================

# Applies to the derivative's dtu_bank_2k.sv. clk0 of each macro then runs
# with pipe_clk, so the three banks that are not written at an edge see it
# with csb0 high and the gating check must fail on them.
# file: dtu_bank_2k.sv
# expect: bank 0 port 0 clocked with csb0 high at
# expect: bank 1 port 0 clocked with csb0 high at
# expect: bank 2 port 0 clocked with csb0 high at
# expect: bank 3 port 0 clocked with csb0 high at
/u_clk0_gate/,/);/s/\.enable  (~wr_csb),/.enable  (1'b1),/
