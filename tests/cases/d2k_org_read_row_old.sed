# ===========================================================================
# d2k_org_read_row_old.sed: every bank reads one row too old
# ===========================================================================

# Applies to the derivative's dtu_addr.sv. The row base loses eight slots,
# so both words of each read lie four words before the window, which is
# still within the buffer. The window check against the model must fail.
# file: dtu_addr.sv
# expect: the model's window W =
/row_base_q\[b\] <= wr_ptr\[ROW_SPAN-1:0\] + ROW_SPAN'(2 \* (BANKS - 1 - b));/s/(2 \* (BANKS - 1 - b))/(2 * (BANKS - 1 - b) - 8)/
