# ===========================================================================
# d2k_gate_write_dropped.sed: port 0 clock gates drop the even slots
# ===========================================================================

# Applies to the derivative's dtu_bank_2k.sv. clk0 of each macro then
# misses every write of an even slot, which the gating check cannot see,
# so the organization check in the same run must fail on the lost writes.
# file: dtu_bank_2k.sv
# expect: dtu-2k SRAM: slot 20 written 0 times, expected once in bank 2
/u_clk0_gate/,/);/s/\.enable  (~wr_csb),/.enable  (~wr_csb \& wr_mask[3]),/
