export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = bugle_spmv
export DESIGN_NICKNAME = bugle_spmv
export PLATFORM = asap7

# DESIGN
export VERILOG_FILES = $(PROJECT_DIR)/rtl/bugle_pkg.sv \
                       $(filter-out %/bugle_pkg.sv %/bugle_spmv4.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# Flow scripts and checks find the engine's units below this hierarchy prefix,
# which is empty here because bugle_spmv is the top.
export BUGLE_PREFIX =
export BUGLE_LANES = 3

# Width in um of the west strip, between the mat_ pins and the macro rows, which
# holds the aligner and the field extractor.
export BUGLE_WEST_WIDTH = 30.0

# Whether the ring's shift register is placed as a column beside the ring pins
# (flow/bit_slice.tcl).
export BUGLE_RING_COLUMN = 0
# Whether the pointer copies are placed beside the window column
# (flow/bit_slice.tcl).
export BUGLE_POINTER_COLUMN = 0
# Whether each pointer copy is clocked from the leaf of its window endpoints
# after the clock tree (flow/pointer_clocks.tcl).
export BUGLE_POINTER_CLOCK = 0
# Whether each clock gate's flops follow each other on their scan chain
# (flow/scan_stitch.tcl).
export BUGLE_SCAN_BY_GATE = 0
# Whether the chains keep the order of their stitch at placement ("placed") or
# are stitched again after the clock tree, clock leaf by clock leaf ("leaf",
# flow/scan_order.tcl).
export BUGLE_SCAN_ORDER = placed
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# MACROS
# Both SRAMs have a typical view only, so each corner reads that one view.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# LVT comes first, so flops and clock buffers are LVT and SLVT is only offered to
# the resizer and the mapper where it is faster.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is read only by the project's clock figures.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES = 4

# SYNTHESIS
# Units keep their names, so reports and placement scripts can find them.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constants that a parent ties into a unit are pushed across its boundary, so the
# unit keeps no constant logic, such as a tied inverter with a hundred loads.
export SYNTH_OPT_HIER = 1

export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock FAx1 and HAxp5 adder map gives slow carry chains on ASAP7, so Yosys
# builds its own adders. ABC_AREA stays 0, because its delay-mapping script costs
# about half again the area and pushes the SLVT share past the 25% limit.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
# The outline is fixed from the first synthesis by flow/outline.tcl: 8,621 um2 of
# cells after the scan swap and 3,160 um2 of macros fill 54.1% of a 186.624 x
# 116.640 um core, 432 rows high and 1.6 times as wide as tall.
export CORE_AREA = 2.160 2.160 188.784 118.800
export DIE_AREA = 0 0 190.944 120.960

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals stay on M2 to M7. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/band_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
# Scan shift links lost 3 to 4 ps of hold between the route-stage estimate and
# extraction in run r09.
export HOLD_SLACK_MARGIN = 8

# A parent's flat timing has read hold inside a block 4 to 6 ps worse than the
# block alone, so the flow's constraints add the top of that range to the
# hold uncertainty of every clock (constraints/flow.sdc). Each stage that
# repairs hold (the tree, global route and the fill stage's route ECO) and the
# swap ECO read it, so sign-off at FF leaves the parent at least 6 ps.
export BUGLE_PARENT_HOLD = 6

# CLOCK TREE
# Timing repair waits for the constraints to be read again after the tree, since
# the port budgets follow the mean arrival at the port registers.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_post.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The stock 50 um cluster diameter let one leaf span lane 0's multiplier and the
# aligner (r09, 62 ps of slew at the typical corner).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 30
# Each SRAM clock pin joins the leaf of its nearest register (0), or gets a
# driver of its own beside the pin (1, flow/sram_clocks.tcl).
export BUGLE_SRAM_DRIVER = 0
# Largest clock slew in ps at the slow corner on the tree's global route that
# a leaf driver may give before flow/clock_leaves.tcl sizes it up (empty: no
# sizing).
export BUGLE_LEAF_SLEW =

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# The SRAM clock pins take 34 ps of hold uncertainty in the flow
# (constraints/flow.sdc): sign-off's 10, the parent's 6 and 18 for what
# extraction takes from the SRAM inputs. Global route's repair meets them
# against 8 ps more, which the stages after it read again: routing took 12.1
# ps of hold from lane 2's SRAM write-data pins in r36, 4.1 ps more than
# HOLD_SLACK_MARGIN covers.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hold_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hold_routed.tcl
export BUGLE_SRAM_HOLD = 34
export BUGLE_SRAM_HOLD_REPAIR = 42

# The stock arguments, with a violation report after every router iteration, so
# that the first passes' violations can be placed on the layout.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# The stock metrics report after each stage times every path again, single
# threaded, for figures that the hooks already print.
export SKIP_REPORT_METRICS = 1

# POST-ROUTE HOLD ECO
# Endpoints that extraction of the routed database leaves under the hold target
# get delay cells and an incremental route, in the fill stage's session.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/route_eco.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

# TREE AND CHAINS SIZED FOR POWER
# make BUGLE_POWER_TREE=1 builds with the tree, chain order and pointer copies
# of the power and area work (flow/power_tree.mk), which no release carries yet.
ifeq ($(BUGLE_POWER_TREE),1)
include $(FLOW_DIR)/power_tree.mk
endif
