source $::env(FLOW_DIR)/bit_slice.tcl
# After the scripted register columns, the partial blockages over the band and
# the channels.
source $::env(FLOW_DIR)/band_blockage.tcl
