# ===========================================================================
# eco_count_moved.sed: two hundred logic cells moved by one unit
# ===========================================================================

# Cells _18000_ to _18199_ shift one database unit east, as a patch that
# legalized its neighbours away would leave them. The count must pass its
# limit of 150 added and moved cells.
s/^\(    - _18[01][0-9][0-9]_ [^ ]* + PLACED ( [0-9]*\)0 /\11 /
