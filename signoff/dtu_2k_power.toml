# ===========================================================================
# dtu_2k_power.toml: supply feed points of the dtu-2k outline
# ===========================================================================

# The chip feeds both ends of every met5 strap, on the west and east core
# edges. The points are printed by scripts/power_sources.tcl from the
# derivative's DEF (DTU_BUFFER=2k) and pasted here.
[power]
sources.VDD = [
    ["met5", 5.06, 12.24], ["met5", 1745.70, 12.24],
    ["met5", 5.06, 39.44], ["met5", 1745.70, 39.44],
    ["met5", 5.06, 66.64], ["met5", 1745.70, 66.64],
    ["met5", 5.06, 93.84], ["met5", 1745.70, 93.84],
    ["met5", 5.06, 121.04], ["met5", 1745.70, 121.04],
    ["met5", 5.06, 148.24], ["met5", 1745.70, 148.24],
    ["met5", 5.06, 175.44], ["met5", 1745.70, 175.44],
    ["met5", 5.06, 202.64], ["met5", 1745.70, 202.64],
    ["met5", 5.06, 229.84], ["met5", 1745.70, 229.84],
    ["met5", 5.06, 257.04], ["met5", 1745.70, 257.04],
    ["met5", 5.06, 284.24], ["met5", 1745.70, 284.24],
    ["met5", 5.06, 311.44], ["met5", 1745.70, 311.44],
    ["met5", 5.06, 338.64], ["met5", 1745.70, 338.64],
    ["met5", 5.06, 365.84], ["met5", 1745.70, 365.84],
    ["met5", 5.06, 393.04], ["met5", 1745.70, 393.04],
    ["met5", 5.06, 420.24], ["met5", 1745.70, 420.24],
    ["met5", 5.06, 447.44], ["met5", 1745.70, 447.44],
    ["met5", 5.06, 474.64], ["met5", 1745.70, 474.64],
    ["met5", 5.06, 501.84], ["met5", 1745.70, 501.84],
    ["met5", 5.06, 529.04], ["met5", 1745.70, 529.04],
    ["met5", 5.06, 556.24], ["met5", 1745.70, 556.24],
    ["met5", 5.06, 583.44], ["met5", 1745.70, 583.44],
    ["met5", 5.06, 610.64], ["met5", 1745.70, 610.64],
    ["met5", 5.06, 637.84], ["met5", 1745.70, 637.84],
    ["met5", 5.06, 665.04], ["met5", 1745.70, 665.04],
    ["met5", 5.06, 692.24], ["met5", 1745.70, 692.24],
    ["met5", 5.06, 719.44], ["met5", 1745.70, 719.44],
    ["met5", 5.06, 746.64], ["met5", 1745.70, 746.64],
    ["met5", 5.06, 773.84], ["met5", 1745.70, 773.84],
    ["met5", 5.06, 801.04], ["met5", 1745.70, 801.04],
    ["met5", 5.06, 828.24], ["met5", 1745.70, 828.24],
    ["met5", 5.06, 855.44], ["met5", 1745.70, 855.44],
    ["met5", 5.06, 882.64], ["met5", 1745.70, 882.64],
    ["met5", 5.06, 909.84], ["met5", 1745.70, 909.84],
    ["met5", 5.06, 937.04], ["met5", 1745.70, 937.04],
    ["met5", 5.06, 964.24], ["met5", 1745.70, 964.24],
    ["met5", 5.06, 991.44], ["met5", 1745.70, 991.44],
    ["met5", 5.06, 1018.64], ["met5", 1745.70, 1018.64],
    ["met5", 5.06, 1045.84], ["met5", 1745.70, 1045.84],
    ["met5", 5.06, 1073.04], ["met5", 1745.70, 1073.04],
    ["met5", 5.06, 1100.24], ["met5", 1745.70, 1100.24],
]
sources.VSS = [
    ["met5", 5.06, 25.84], ["met5", 1745.70, 25.84],
    ["met5", 5.06, 53.04], ["met5", 1745.70, 53.04],
    ["met5", 5.06, 80.24], ["met5", 1745.70, 80.24],
    ["met5", 5.06, 107.44], ["met5", 1745.70, 107.44],
    ["met5", 5.06, 134.64], ["met5", 1745.70, 134.64],
    ["met5", 5.06, 161.84], ["met5", 1745.70, 161.84],
    ["met5", 5.06, 189.04], ["met5", 1745.70, 189.04],
    ["met5", 5.06, 216.24], ["met5", 1745.70, 216.24],
    ["met5", 5.06, 243.44], ["met5", 1745.70, 243.44],
    ["met5", 5.06, 270.64], ["met5", 1745.70, 270.64],
    ["met5", 5.06, 297.84], ["met5", 1745.70, 297.84],
    ["met5", 5.06, 325.04], ["met5", 1745.70, 325.04],
    ["met5", 5.06, 352.24], ["met5", 1745.70, 352.24],
    ["met5", 5.06, 379.44], ["met5", 1745.70, 379.44],
    ["met5", 5.06, 406.64], ["met5", 1745.70, 406.64],
    ["met5", 5.06, 433.84], ["met5", 1745.70, 433.84],
    ["met5", 5.06, 461.04], ["met5", 1745.70, 461.04],
    ["met5", 5.06, 488.24], ["met5", 1745.70, 488.24],
    ["met5", 5.06, 515.44], ["met5", 1745.70, 515.44],
    ["met5", 5.06, 542.64], ["met5", 1745.70, 542.64],
    ["met5", 5.06, 569.84], ["met5", 1745.70, 569.84],
    ["met5", 5.06, 597.04], ["met5", 1745.70, 597.04],
    ["met5", 5.06, 624.24], ["met5", 1745.70, 624.24],
    ["met5", 5.06, 651.44], ["met5", 1745.70, 651.44],
    ["met5", 5.06, 678.64], ["met5", 1745.70, 678.64],
    ["met5", 5.06, 705.84], ["met5", 1745.70, 705.84],
    ["met5", 5.06, 733.04], ["met5", 1745.70, 733.04],
    ["met5", 5.06, 760.24], ["met5", 1745.70, 760.24],
    ["met5", 5.06, 787.44], ["met5", 1745.70, 787.44],
    ["met5", 5.06, 814.64], ["met5", 1745.70, 814.64],
    ["met5", 5.06, 841.84], ["met5", 1745.70, 841.84],
    ["met5", 5.06, 869.04], ["met5", 1745.70, 869.04],
    ["met5", 5.06, 896.24], ["met5", 1745.70, 896.24],
    ["met5", 5.06, 923.44], ["met5", 1745.70, 923.44],
    ["met5", 5.06, 950.64], ["met5", 1745.70, 950.64],
    ["met5", 5.06, 977.84], ["met5", 1745.70, 977.84],
    ["met5", 5.06, 1005.04], ["met5", 1745.70, 1005.04],
    ["met5", 5.06, 1032.24], ["met5", 1745.70, 1032.24],
    ["met5", 5.06, 1059.44], ["met5", 1745.70, 1059.44],
    ["met5", 5.06, 1086.64], ["met5", 1745.70, 1086.64],
]
