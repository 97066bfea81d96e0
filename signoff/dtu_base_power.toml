# ===========================================================================
# dtu_base_power.toml: supply feed points of the released outline
# ===========================================================================

# The chip feeds both ends of every met5 strap, on the west and east core
# edges. The points are printed by scripts/power_sources.tcl from the
# routed DEF and pasted here.
[power]
sources.VDD = [
    ["met5", 5.06, 17.68], ["met5", 2265.04, 17.68],
    ["met5", 5.06, 44.88], ["met5", 2265.04, 44.88],
    ["met5", 5.06, 72.08], ["met5", 2265.04, 72.08],
    ["met5", 5.06, 99.28], ["met5", 2265.04, 99.28],
    ["met5", 5.06, 126.48], ["met5", 2265.04, 126.48],
    ["met5", 5.06, 153.68], ["met5", 2265.04, 153.68],
    ["met5", 5.06, 180.88], ["met5", 2265.04, 180.88],
    ["met5", 5.06, 208.08], ["met5", 2265.04, 208.08],
    ["met5", 5.06, 235.28], ["met5", 2265.04, 235.28],
    ["met5", 5.06, 262.48], ["met5", 2265.04, 262.48],
    ["met5", 5.06, 289.68], ["met5", 2265.04, 289.68],
    ["met5", 5.06, 316.88], ["met5", 2265.04, 316.88],
    ["met5", 5.06, 344.08], ["met5", 2265.04, 344.08],
    ["met5", 5.06, 371.28], ["met5", 2265.04, 371.28],
    ["met5", 5.06, 398.48], ["met5", 2265.04, 398.48],
    ["met5", 5.06, 425.68], ["met5", 2265.04, 425.68],
    ["met5", 5.06, 452.88], ["met5", 2265.04, 452.88],
    ["met5", 5.06, 480.08], ["met5", 2265.04, 480.08],
    ["met5", 5.06, 507.28], ["met5", 2265.04, 507.28],
    ["met5", 5.06, 534.48], ["met5", 2265.04, 534.48],
    ["met5", 5.06, 561.68], ["met5", 2265.04, 561.68],
    ["met5", 5.06, 588.88], ["met5", 2265.04, 588.88],
    ["met5", 5.06, 616.08], ["met5", 2265.04, 616.08],
    ["met5", 5.06, 643.28], ["met5", 2265.04, 643.28],
    ["met5", 5.06, 670.48], ["met5", 2265.04, 670.48],
    ["met5", 5.06, 697.68], ["met5", 2265.04, 697.68],
    ["met5", 5.06, 724.88], ["met5", 2265.04, 724.88],
    ["met5", 5.06, 752.08], ["met5", 2265.04, 752.08],
    ["met5", 5.06, 779.28], ["met5", 2265.04, 779.28],
    ["met5", 5.06, 806.48], ["met5", 2265.04, 806.48],
    ["met5", 5.06, 833.68], ["met5", 2265.04, 833.68],
    ["met5", 5.06, 860.88], ["met5", 2265.04, 860.88],
    ["met5", 5.06, 888.08], ["met5", 2265.04, 888.08],
    ["met5", 5.06, 915.28], ["met5", 2265.04, 915.28],
    ["met5", 5.06, 942.48], ["met5", 2265.04, 942.48],
    ["met5", 5.06, 969.68], ["met5", 2265.04, 969.68],
    ["met5", 5.06, 996.88], ["met5", 2265.04, 996.88],
    ["met5", 5.06, 1024.08], ["met5", 2265.04, 1024.08],
    ["met5", 5.06, 1051.28], ["met5", 2265.04, 1051.28],
    ["met5", 5.06, 1078.48], ["met5", 2265.04, 1078.48],
    ["met5", 5.06, 1105.68], ["met5", 2265.04, 1105.68],
    ["met5", 5.06, 1132.88], ["met5", 2265.04, 1132.88],
]
sources.VSS = [
    ["met5", 5.06, 31.28], ["met5", 2265.04, 31.28],
    ["met5", 5.06, 58.48], ["met5", 2265.04, 58.48],
    ["met5", 5.06, 85.68], ["met5", 2265.04, 85.68],
    ["met5", 5.06, 112.88], ["met5", 2265.04, 112.88],
    ["met5", 5.06, 140.08], ["met5", 2265.04, 140.08],
    ["met5", 5.06, 167.28], ["met5", 2265.04, 167.28],
    ["met5", 5.06, 194.48], ["met5", 2265.04, 194.48],
    ["met5", 5.06, 221.68], ["met5", 2265.04, 221.68],
    ["met5", 5.06, 248.88], ["met5", 2265.04, 248.88],
    ["met5", 5.06, 276.08], ["met5", 2265.04, 276.08],
    ["met5", 5.06, 303.28], ["met5", 2265.04, 303.28],
    ["met5", 5.06, 330.48], ["met5", 2265.04, 330.48],
    ["met5", 5.06, 357.68], ["met5", 2265.04, 357.68],
    ["met5", 5.06, 384.88], ["met5", 2265.04, 384.88],
    ["met5", 5.06, 412.08], ["met5", 2265.04, 412.08],
    ["met5", 5.06, 439.28], ["met5", 2265.04, 439.28],
    ["met5", 5.06, 466.48], ["met5", 2265.04, 466.48],
    ["met5", 5.06, 493.68], ["met5", 2265.04, 493.68],
    ["met5", 5.06, 520.88], ["met5", 2265.04, 520.88],
    ["met5", 5.06, 548.08], ["met5", 2265.04, 548.08],
    ["met5", 5.06, 575.28], ["met5", 2265.04, 575.28],
    ["met5", 5.06, 602.48], ["met5", 2265.04, 602.48],
    ["met5", 5.06, 629.68], ["met5", 2265.04, 629.68],
    ["met5", 5.06, 656.88], ["met5", 2265.04, 656.88],
    ["met5", 5.06, 684.08], ["met5", 2265.04, 684.08],
    ["met5", 5.06, 711.28], ["met5", 2265.04, 711.28],
    ["met5", 5.06, 738.48], ["met5", 2265.04, 738.48],
    ["met5", 5.06, 765.68], ["met5", 2265.04, 765.68],
    ["met5", 5.06, 792.88], ["met5", 2265.04, 792.88],
    ["met5", 5.06, 820.08], ["met5", 2265.04, 820.08],
    ["met5", 5.06, 847.28], ["met5", 2265.04, 847.28],
    ["met5", 5.06, 874.48], ["met5", 2265.04, 874.48],
    ["met5", 5.06, 901.68], ["met5", 2265.04, 901.68],
    ["met5", 5.06, 928.88], ["met5", 2265.04, 928.88],
    ["met5", 5.06, 956.08], ["met5", 2265.04, 956.08],
    ["met5", 5.06, 983.28], ["met5", 2265.04, 983.28],
    ["met5", 5.06, 1010.48], ["met5", 2265.04, 1010.48],
    ["met5", 5.06, 1037.68], ["met5", 2265.04, 1037.68],
    ["met5", 5.06, 1064.88], ["met5", 2265.04, 1064.88],
    ["met5", 5.06, 1092.08], ["met5", 2265.04, 1092.08],
    ["met5", 5.06, 1119.28], ["met5", 2265.04, 1119.28],
]
