# Before global placement: the scripted register columns, then the partial
# blockages over the band and the channels.
source $::env(FLOW_DIR)/bit_slice.tcl
source $::env(FLOW_DIR)/band_blockage.tcl
