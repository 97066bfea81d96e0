# ===========================================================================
# handshake_act_look_only.sed: command acts on rst_look alone
# ===========================================================================

# Applies to dtu_cdc.sv. The action ignores rst_held. After a short rst_n
# that reaches rst_look one edge late through the reset skew, the
# detector's reset also starts one edge late, and a command acts after the
# time base has left its reset while the bus side answers ERROR.
# file: dtu_cdc.sv
# run: sample_pulse_skew
# expect: SEGMENT answered ERROR after .*, PENDING set after the reset
s/assign act           = req_seen \& ~req_last \& rst_look \& rst_held;/assign act           = req_seen \& ~req_last \& rst_look;/
