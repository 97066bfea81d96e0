# ===========================================================================
# d2k_org_swapped_masks.sed: byte masks of even and odd slots swapped
# ===========================================================================

# Applies to the derivative's dtu_write.sv. Each slot lands in the other
# half of its word, so the organization check must fail on the first write.
# file: dtu_write.sv
# expect: written with wmask0 1100, expected 0011 for an even slot
# expect: written with wmask0 0011, expected 1100 for an odd slot
s/assign wr_mask = wr_ptr\[0\] ? 4'b1100 : 4'b0011;/assign wr_mask = wr_ptr[0] ? 4'b0011 : 4'b1100;/
