# ===========================================================================
# eco_count_moved.sed: a few hundred logic cells moved east
# ===========================================================================

# Cells _18000_ to _18499_ get a digit appended to their x coordinate, as
# a patch that legalized its neighbours away would leave them moved. The
# count must pass its limit of 150 added and moved cells.
s/^\(    - _18[0-4][0-9][0-9]_ [^ ]* + PLACED ( [0-9]*\) /\15 /
