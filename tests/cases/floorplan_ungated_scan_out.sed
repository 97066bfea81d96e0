# ===========================================================================
# floorplan_ungated_scan_out.sed: scan output gate of chain 0 off scan_en
# ===========================================================================

# The gate's enable pin leaves its net, so the gate no longer passes the
# chain in shift and chain 0 must end at no scan output.
# expect: ends at no scan output
s/( scan_out_gate_0 B )//
