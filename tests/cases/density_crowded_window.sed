# ===========================================================================
# density_crowded_window.sed: 300 logic cells piled beside the cdc bank
# ===========================================================================

# Synthesized cells _20000_ to _22990_ in steps of ten, 300 in run 21, go
# to one spot of the east region near spare_cdc_bank1. The check counts
# area, not legality, so the pile must fail the die, the east region and
# the north-east quadrant.
# expect: FAIL  die [
# expect: FAIL  east region [
# expect: FAIL  north-east quadrant [
# expect: 3 failed
/^ *- _2[0-2][0-9][0-9]0_ /s/ PLACED ( -*[0-9]* -*[0-9]* ) / PLACED ( 2139920 998240 ) /
