# Moves the first VDD point off its strap, so that the list no longer
# matches the points that the grid gives
0,/\["met5", \([0-9.]*\), \([0-9.]*\)\]/s//["met5", \1, 9999.99]/
