# ===========================================================================
# eco_signal_swapped_flags.sed: valid and below registers trade outputs
# ===========================================================================

# Every load of valid_q moves to below_q's output and the other way
# round, whatever cells formed GUARD, the selftest's added gate included.
# No net then carries valid & (below | above), and the signal finder must
# stop.
# expect: eco signals: error: no net of
# expect: carries guard_hit = valid & (below | above)
s/^\( *\.Q(\\u_addr\.\)valid_q )/\1below_q )/
t
s/^\( *\.Q(\\u_addr\.\)below_q )/\1valid_q )/
