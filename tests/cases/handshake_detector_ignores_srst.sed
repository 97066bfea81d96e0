# ===========================================================================
# handshake_detector_ignores_srst.sed: detector arms without seeing SRST
# ===========================================================================

# Applies to dtu_cdc.sv. The detector arms three edges after its reset
# whether or not the bus side has seen SRST, so with a slow hclk a request
# decided before the reset rises after it and acts.
# file: dtu_cdc.sv
# run: slow_fabric_97
# args: +test=slow_fabric +hclk_period=97
# expect: TIMELOAD answered ERROR after .*, the load armed after the reset
s/settle == 2'd3 \&\& srst_noted/settle == 2'd3/
