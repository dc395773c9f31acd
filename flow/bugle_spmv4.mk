# The four-lane derivative takes every setting of the three-lane macro and
# changes only what follows.
include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME = bugle_spmv4
export DESIGN_NICKNAME = bugle_spmv4

# DESIGN
# bugle_spmv4 holds the engine as u_core, built with LANES at 4.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/bugle_pkg.sv \
                       $(filter-out %/bugle_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_DEFINES = -D BUGLE_LANES=4
export BUGLE_PREFIX = u_core/
export BUGLE_LANES = 4

# FLOORPLAN
# The outline is fixed from the first four-lane synthesis by flow/outline.tcl:
# 9,824 um2 of cells after the scan swap and 4,213 um2 of macros fill 54.0% of a
# 203.904 x 127.440 um core, 472 rows high and 1.6 times as wide as tall.
export CORE_AREA = 2.160 2.160 206.064 129.600
export DIE_AREA = 0 0 208.224 131.760

# The south row holds two lanes, so the aligner and the extractor have no
# south-west corner. The west strip is widened to hold the aligner and the
# multipliers of lanes 0 and 2, and the extractor takes the band's west end.
export BUGLE_WEST_WIDTH = 45.0
export BUGLE_RING_COLUMN = 1
export BUGLE_POINTER_COLUMN = 1

# PLACEMENT
# Each clock gate's flops follow each other on their scan chain, so that shift
# links cross between gated clocks only where a chain enters a group. In r25 a
# link from the accumulator into a result FIFO entry, whose gated clock arrives
# 25 ps later, missed hold by 1.9 ps at FF.
export BUGLE_SCAN_BY_GATE = 1

# Repair splits every net of more than 40 loads. Select nets of the aligner and
# the extractor drove 110 to 135 pins from one BUFx10 each. Their routed
# wires, mostly M2 through dense pin clusters, read up to 117 ps of wire delay
# and 357 ps of slew at FF against the 320 ps limit, where estimated wires read
# under 288 ps (r25, r32).
export BUGLE_MAX_FANOUT = 40

# ROUTING
# The derivative's routing left its SRAM inputs' hold met by the flow's own
# margin (+0.8 ps at the fill stage, r37), so its global-route repair keeps
# the flow's 34 ps at the SRAM clock pins.
export BUGLE_SRAM_HOLD_REPAIR =
