# ===========================================================================
# dtu_base_power.toml: supply feed points of the released outline
# ===========================================================================

# The chip feeds both ends of every met5 strap, on the west and east core
# edges. The points are printed by scripts/power_sources.tcl from the
# routed DEF and pasted here.
[power]
sources.VDD = [
    ["met5", 5.06, 17.68], ["met5", 2262.74, 17.68],
    ["met5", 5.06, 44.88], ["met5", 2262.74, 44.88],
    ["met5", 5.06, 72.08], ["met5", 2262.74, 72.08],
    ["met5", 5.06, 99.28], ["met5", 2262.74, 99.28],
    ["met5", 5.06, 126.48], ["met5", 2262.74, 126.48],
    ["met5", 5.06, 153.68], ["met5", 2262.74, 153.68],
    ["met5", 5.06, 180.88], ["met5", 2262.74, 180.88],
    ["met5", 5.06, 208.08], ["met5", 2262.74, 208.08],
    ["met5", 5.06, 235.28], ["met5", 2262.74, 235.28],
    ["met5", 5.06, 262.48], ["met5", 2262.74, 262.48],
    ["met5", 5.06, 289.68], ["met5", 2262.74, 289.68],
    ["met5", 5.06, 316.88], ["met5", 2262.74, 316.88],
    ["met5", 5.06, 344.08], ["met5", 2262.74, 344.08],
    ["met5", 5.06, 371.28], ["met5", 2262.74, 371.28],
    ["met5", 5.06, 398.48], ["met5", 2262.74, 398.48],
    ["met5", 5.06, 425.68], ["met5", 2262.74, 425.68],
    ["met5", 5.06, 452.88], ["met5", 2262.74, 452.88],
    ["met5", 5.06, 480.08], ["met5", 2262.74, 480.08],
    ["met5", 5.06, 507.28], ["met5", 2262.74, 507.28],
    ["met5", 5.06, 534.48], ["met5", 2262.74, 534.48],
    ["met5", 5.06, 561.68], ["met5", 2262.74, 561.68],
    ["met5", 5.06, 588.88], ["met5", 2262.74, 588.88],
    ["met5", 5.06, 616.08], ["met5", 2262.74, 616.08],
    ["met5", 5.06, 643.28], ["met5", 2262.74, 643.28],
    ["met5", 5.06, 670.48], ["met5", 2262.74, 670.48],
    ["met5", 5.06, 697.68], ["met5", 2262.74, 697.68],
    ["met5", 5.06, 724.88], ["met5", 2262.74, 724.88],
    ["met5", 5.06, 752.08], ["met5", 2262.74, 752.08],
    ["met5", 5.06, 779.28], ["met5", 2262.74, 779.28],
    ["met5", 5.06, 806.48], ["met5", 2262.74, 806.48],
    ["met5", 5.06, 833.68], ["met5", 2262.74, 833.68],
    ["met5", 5.06, 860.88], ["met5", 2262.74, 860.88],
    ["met5", 5.06, 888.08], ["met5", 2262.74, 888.08],
    ["met5", 5.06, 915.28], ["met5", 2262.74, 915.28],
    ["met5", 5.06, 942.48], ["met5", 2262.74, 942.48],
    ["met5", 5.06, 969.68], ["met5", 2262.74, 969.68],
    ["met5", 5.06, 996.88], ["met5", 2262.74, 996.88],
    ["met5", 5.06, 1024.08], ["met5", 2262.74, 1024.08],
    ["met5", 5.06, 1051.28], ["met5", 2262.74, 1051.28],
    ["met5", 5.06, 1078.48], ["met5", 2262.74, 1078.48],
    ["met5", 5.06, 1105.68], ["met5", 2262.74, 1105.68],
    ["met5", 5.06, 1132.88], ["met5", 2262.74, 1132.88],
]
sources.VSS = [
    ["met5", 5.06, 31.28], ["met5", 2262.74, 31.28],
    ["met5", 5.06, 58.48], ["met5", 2262.74, 58.48],
    ["met5", 5.06, 85.68], ["met5", 2262.74, 85.68],
    ["met5", 5.06, 112.88], ["met5", 2262.74, 112.88],
    ["met5", 5.06, 140.08], ["met5", 2262.74, 140.08],
    ["met5", 5.06, 167.28], ["met5", 2262.74, 167.28],
    ["met5", 5.06, 194.48], ["met5", 2262.74, 194.48],
    ["met5", 5.06, 221.68], ["met5", 2262.74, 221.68],
    ["met5", 5.06, 248.88], ["met5", 2262.74, 248.88],
    ["met5", 5.06, 276.08], ["met5", 2262.74, 276.08],
    ["met5", 5.06, 303.28], ["met5", 2262.74, 303.28],
    ["met5", 5.06, 330.48], ["met5", 2262.74, 330.48],
    ["met5", 5.06, 357.68], ["met5", 2262.74, 357.68],
    ["met5", 5.06, 384.88], ["met5", 2262.74, 384.88],
    ["met5", 5.06, 412.08], ["met5", 2262.74, 412.08],
    ["met5", 5.06, 439.28], ["met5", 2262.74, 439.28],
    ["met5", 5.06, 466.48], ["met5", 2262.74, 466.48],
    ["met5", 5.06, 493.68], ["met5", 2262.74, 493.68],
    ["met5", 5.06, 520.88], ["met5", 2262.74, 520.88],
    ["met5", 5.06, 548.08], ["met5", 2262.74, 548.08],
    ["met5", 5.06, 575.28], ["met5", 2262.74, 575.28],
    ["met5", 5.06, 602.48], ["met5", 2262.74, 602.48],
    ["met5", 5.06, 629.68], ["met5", 2262.74, 629.68],
    ["met5", 5.06, 656.88], ["met5", 2262.74, 656.88],
    ["met5", 5.06, 684.08], ["met5", 2262.74, 684.08],
    ["met5", 5.06, 711.28], ["met5", 2262.74, 711.28],
    ["met5", 5.06, 738.48], ["met5", 2262.74, 738.48],
    ["met5", 5.06, 765.68], ["met5", 2262.74, 765.68],
    ["met5", 5.06, 792.88], ["met5", 2262.74, 792.88],
    ["met5", 5.06, 820.08], ["met5", 2262.74, 820.08],
    ["met5", 5.06, 847.28], ["met5", 2262.74, 847.28],
    ["met5", 5.06, 874.48], ["met5", 2262.74, 874.48],
    ["met5", 5.06, 901.68], ["met5", 2262.74, 901.68],
    ["met5", 5.06, 928.88], ["met5", 2262.74, 928.88],
    ["met5", 5.06, 956.08], ["met5", 2262.74, 956.08],
    ["met5", 5.06, 983.28], ["met5", 2262.74, 983.28],
    ["met5", 5.06, 1010.48], ["met5", 2262.74, 1010.48],
    ["met5", 5.06, 1037.68], ["met5", 2262.74, 1037.68],
    ["met5", 5.06, 1064.88], ["met5", 2262.74, 1064.88],
    ["met5", 5.06, 1092.08], ["met5", 2262.74, 1092.08],
    ["met5", 5.06, 1119.28], ["met5", 2262.74, 1119.28],
]
