# ===========================================================================
# d2k_gate_read_held_open.sed: port 1 clock gate of every bank held open
# ===========================================================================

# Applies to the derivative's dtu_bank_2k.sv. clk1 of each macro then runs
# with pipe_clk, also where csb1 is high, so the gating check must fail on
# the banks that are not read.
# file: dtu_bank_2k.sv
# expect: bank 0 port 1 clocked with csb1 high at
# expect: bank 1 port 1 clocked with csb1 high at
# expect: bank 2 port 1 clocked with csb1 high at
# expect: bank 3 port 1 clocked with csb1 high at
/u_clk1_gate/,/);/s/\.enable  (~rd_csb),/.enable  (1'b1),/
