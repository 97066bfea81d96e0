# ===========================================================================
# dtu_2k_power.toml: supply feed points of the dtu-2k outline
# ===========================================================================

# The chip feeds both ends of every met5 strap, on the west and east core
# edges. The points are printed by scripts/power_sources.tcl from the
# derivative's DEF (DTU_BUFFER=2k) and pasted here.
[power]
sources.VDD = [
    ["met5", 5.06, 14.96], ["met5", 1747.54, 14.96],
    ["met5", 5.06, 42.16], ["met5", 1747.54, 42.16],
    ["met5", 5.06, 69.36], ["met5", 1747.54, 69.36],
    ["met5", 5.06, 96.56], ["met5", 1747.54, 96.56],
    ["met5", 5.06, 123.76], ["met5", 1747.54, 123.76],
    ["met5", 5.06, 150.96], ["met5", 1747.54, 150.96],
    ["met5", 5.06, 178.16], ["met5", 1747.54, 178.16],
    ["met5", 5.06, 205.36], ["met5", 1747.54, 205.36],
    ["met5", 5.06, 232.56], ["met5", 1747.54, 232.56],
    ["met5", 5.06, 259.76], ["met5", 1747.54, 259.76],
    ["met5", 5.06, 286.96], ["met5", 1747.54, 286.96],
    ["met5", 5.06, 314.16], ["met5", 1747.54, 314.16],
    ["met5", 5.06, 341.36], ["met5", 1747.54, 341.36],
    ["met5", 5.06, 368.56], ["met5", 1747.54, 368.56],
    ["met5", 5.06, 395.76], ["met5", 1747.54, 395.76],
    ["met5", 5.06, 422.96], ["met5", 1747.54, 422.96],
    ["met5", 5.06, 450.16], ["met5", 1747.54, 450.16],
    ["met5", 5.06, 477.36], ["met5", 1747.54, 477.36],
    ["met5", 5.06, 504.56], ["met5", 1747.54, 504.56],
    ["met5", 5.06, 531.76], ["met5", 1747.54, 531.76],
    ["met5", 5.06, 558.96], ["met5", 1747.54, 558.96],
    ["met5", 5.06, 586.16], ["met5", 1747.54, 586.16],
    ["met5", 5.06, 613.36], ["met5", 1747.54, 613.36],
    ["met5", 5.06, 640.56], ["met5", 1747.54, 640.56],
    ["met5", 5.06, 667.76], ["met5", 1747.54, 667.76],
    ["met5", 5.06, 694.96], ["met5", 1747.54, 694.96],
    ["met5", 5.06, 722.16], ["met5", 1747.54, 722.16],
    ["met5", 5.06, 749.36], ["met5", 1747.54, 749.36],
    ["met5", 5.06, 776.56], ["met5", 1747.54, 776.56],
    ["met5", 5.06, 803.76], ["met5", 1747.54, 803.76],
    ["met5", 5.06, 830.96], ["met5", 1747.54, 830.96],
    ["met5", 5.06, 858.16], ["met5", 1747.54, 858.16],
    ["met5", 5.06, 885.36], ["met5", 1747.54, 885.36],
    ["met5", 5.06, 912.56], ["met5", 1747.54, 912.56],
    ["met5", 5.06, 939.76], ["met5", 1747.54, 939.76],
    ["met5", 5.06, 966.96], ["met5", 1747.54, 966.96],
    ["met5", 5.06, 994.16], ["met5", 1747.54, 994.16],
    ["met5", 5.06, 1021.36], ["met5", 1747.54, 1021.36],
    ["met5", 5.06, 1048.56], ["met5", 1747.54, 1048.56],
    ["met5", 5.06, 1075.76], ["met5", 1747.54, 1075.76],
    ["met5", 5.06, 1102.96], ["met5", 1747.54, 1102.96],
]
sources.VSS = [
    ["met5", 5.06, 28.56], ["met5", 1747.54, 28.56],
    ["met5", 5.06, 55.76], ["met5", 1747.54, 55.76],
    ["met5", 5.06, 82.96], ["met5", 1747.54, 82.96],
    ["met5", 5.06, 110.16], ["met5", 1747.54, 110.16],
    ["met5", 5.06, 137.36], ["met5", 1747.54, 137.36],
    ["met5", 5.06, 164.56], ["met5", 1747.54, 164.56],
    ["met5", 5.06, 191.76], ["met5", 1747.54, 191.76],
    ["met5", 5.06, 218.96], ["met5", 1747.54, 218.96],
    ["met5", 5.06, 246.16], ["met5", 1747.54, 246.16],
    ["met5", 5.06, 273.36], ["met5", 1747.54, 273.36],
    ["met5", 5.06, 300.56], ["met5", 1747.54, 300.56],
    ["met5", 5.06, 327.76], ["met5", 1747.54, 327.76],
    ["met5", 5.06, 354.96], ["met5", 1747.54, 354.96],
    ["met5", 5.06, 382.16], ["met5", 1747.54, 382.16],
    ["met5", 5.06, 409.36], ["met5", 1747.54, 409.36],
    ["met5", 5.06, 436.56], ["met5", 1747.54, 436.56],
    ["met5", 5.06, 463.76], ["met5", 1747.54, 463.76],
    ["met5", 5.06, 490.96], ["met5", 1747.54, 490.96],
    ["met5", 5.06, 518.16], ["met5", 1747.54, 518.16],
    ["met5", 5.06, 545.36], ["met5", 1747.54, 545.36],
    ["met5", 5.06, 572.56], ["met5", 1747.54, 572.56],
    ["met5", 5.06, 599.76], ["met5", 1747.54, 599.76],
    ["met5", 5.06, 626.96], ["met5", 1747.54, 626.96],
    ["met5", 5.06, 654.16], ["met5", 1747.54, 654.16],
    ["met5", 5.06, 681.36], ["met5", 1747.54, 681.36],
    ["met5", 5.06, 708.56], ["met5", 1747.54, 708.56],
    ["met5", 5.06, 735.76], ["met5", 1747.54, 735.76],
    ["met5", 5.06, 762.96], ["met5", 1747.54, 762.96],
    ["met5", 5.06, 790.16], ["met5", 1747.54, 790.16],
    ["met5", 5.06, 817.36], ["met5", 1747.54, 817.36],
    ["met5", 5.06, 844.56], ["met5", 1747.54, 844.56],
    ["met5", 5.06, 871.76], ["met5", 1747.54, 871.76],
    ["met5", 5.06, 898.96], ["met5", 1747.54, 898.96],
    ["met5", 5.06, 926.16], ["met5", 1747.54, 926.16],
    ["met5", 5.06, 953.36], ["met5", 1747.54, 953.36],
    ["met5", 5.06, 980.56], ["met5", 1747.54, 980.56],
    ["met5", 5.06, 1007.76], ["met5", 1747.54, 1007.76],
    ["met5", 5.06, 1034.96], ["met5", 1747.54, 1034.96],
    ["met5", 5.06, 1062.16], ["met5", 1747.54, 1062.16],
    ["met5", 5.06, 1089.36], ["met5", 1747.54, 1089.36],
]
