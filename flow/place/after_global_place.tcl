# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# SUPPLY PINS
# Buffers that placement added are on no supply net yet.
global_connect
