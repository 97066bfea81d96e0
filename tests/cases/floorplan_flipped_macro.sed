# ===========================================================================
# floorplan_flipped_macro.sed: south SRAM of column 2 turned FS
# ===========================================================================

# The macro keeps its place but faces its write port into the central
# channel, so the floorplan check must fail on its orientation alone.
# expect: FAIL  g_bank[2].u_bank.u_south.u_macro: orientation FS, N wanted
# expect: 1 failed
/^ *- g_bank\\\[2\\\]\.u_bank\.u_south\.u_macro /s/ N ;$/ FS ;/
