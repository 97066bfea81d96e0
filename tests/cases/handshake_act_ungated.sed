# ===========================================================================
# handshake_act_ungated.sed: command acts without reading the reset
# ===========================================================================

# Applies to dtu_cdc.sv. The action ignores rst_look and rst_held, so a
# request that reaches the detector during a short rst_n acts as the
# sample domain leaves its reset, while the bus side answers ERROR.
# file: dtu_cdc.sv
# run: sample_pulse
# expect: SEGMENT answered ERROR after .*, PENDING set after the reset
s/assign act           = req_seen \& ~req_last \& rst_look \& rst_held;/assign act           = req_seen \& ~req_last;/
