# Settings of the tree sized for power, read by flow/config.mk when
# BUGLE_POWER_TREE is 1. Trials and runs: r53 to r56.

# FLOORPLAN
export BUGLE_POINTER_COLUMN = 1
export BUGLE_POINTER_CLOCK = 1
export BUGLE_SCAN_ORDER = leaf

# PLACEMENT
# Repair splits every net of more than 40 loads, as at four lanes. Before the
# swap ECO of r49 the pointer loop's worst path ran through an INVx4 with 34
# loads and BUFx10s with 72 and 56, whose routed wires took 55, 79 and 25 ps
# of its 188 ps of wire delay, with up to 240 ps of slew at their far pins
# (r56).
export BUGLE_MAX_FANOUT = 40

# CLOCK TREE
undefine CTS_BUF_LIST
undefine CTS_CLUSTER_SIZE
undefine CTS_CLUSTER_DIAMETER
# The tree is sized for power. Its BUFx12 cells drew 4.2 mW of internal power
# at three lanes (r52), where BUFx6f leaves of up to 20 sinks and BUFx8 and
# BUFx12 above them draw 1.5 mW (r53). The stock 50 um cluster diameter let
# one leaf span lane 0's multiplier and the aligner (r09, 62 ps of slew at
# the typical corner), and 40 um put the xld_ capture registers 65 ps from
# the mean arrival (r53), so clusters stay within 30 um. The arguments stand
# in full, since CTS_ARGS replaces the flow's own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                  -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# With leaves of up to 20 sinks the SRAM pins' shared leaves read 98 ps of
# clock slew at SS on their global route (r53).
export BUGLE_SRAM_DRIVER = 1
# On release 1.2's tree the global route read 63.0 ps at SS where the routed
# tree gave 59.0 ps, and 47.5 ps at the typical corner (r49, r53), against
# the 60 ps limit at typical.
export BUGLE_LEAF_SLEW = 68
