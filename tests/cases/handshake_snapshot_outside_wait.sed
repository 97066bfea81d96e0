# ===========================================================================
# handshake_snapshot_outside_wait.sed: COUNT loaded outside the wait
# ===========================================================================

# Applies to dtu_cdc.sv. The wait term of the snapshot load is inverted,
# so COUNT and EPOCH load whenever the acknowledge of a SNAPSHOT is seen
# outside the sequencer's wait, also after hresetn cut the SNAPSHOT.
# file: dtu_cdc.sv
# run: fabric_cut_snapshot
# expect: cycles after hresetn, expected 0
/assign snap_load/s/hs_state == HS_WAIT/hs_state != HS_WAIT/
