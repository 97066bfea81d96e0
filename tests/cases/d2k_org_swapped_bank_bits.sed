# ===========================================================================
# d2k_org_swapped_bank_bits.sed: bank select bits of the write swapped
# ===========================================================================

# Applies to the derivative's dtu_write.sv. Slots with m[2:1] of 1 and 2
# trade banks, so the organization check must fail on the bank written.
# file: dtu_write.sv
# expect: written to bank 2, expected bank 1
# expect: written to bank 1, expected bank 2
/wr_ptr\[2:1\] == 2'(b)/s/wr_ptr\[2:1\]/{wr_ptr[1], wr_ptr[2]}/
