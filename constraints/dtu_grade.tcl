# ===========================================================================
# dtu_grade.tcl: sample clock period of the speed grade
# ===========================================================================

# The one place that sets the sample clock's period. DTU_CLK_PERIOD (ns)
# comes from the environment or, in sign-off, from the mode's variables:
# 12.5 for the released grade (80 MHz) and 10.0 for dtu-100 (100 MHz), as
# the specification's sections on timing and on the speed grade give them.
# Without it the released grade's period stands.
if {[info exists ::env(DTU_CLK_PERIOD)]} {
    set sample_period $::env(DTU_CLK_PERIOD)
} elseif {[info exists ::DTU_CLK_PERIOD]} {
    set sample_period $::DTU_CLK_PERIOD
} else {
    set sample_period 12.5
}
