FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base

# DESIGNS
# DESIGN picks the macro: bugle_spmv, the three-lane release, or bugle_spmv4, the
# four-lane derivative, which builds in folders of its own. Every target also
# stands as spmv4-TARGET for the derivative.
DESIGN ?= bugle_spmv
ifeq ($(DESIGN),bugle_spmv)
BUILD_DIR = build
DESIGN_CONFIG_FILE = $(CURDIR)/flow/config.mk
PREFIX =
else ifeq ($(DESIGN),bugle_spmv4)
BUILD_DIR = build/spmv4
DESIGN_CONFIG_FILE = $(CURDIR)/flow/bugle_spmv4.mk
PREFIX = u_core/
else
$(error DESIGN must be bugle_spmv or bugle_spmv4)
endif
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

WORK_HOME = $(CURDIR)/$(BUILD_DIR)/flow
RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

spmv4-%:
	$(MAKE) DESIGN=bugle_spmv4 $*

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin. SDF cells stay free, so that the
# resizer can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG_FILE) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: ir-nodes
.PHONY: ci signoff views check-views clock-figures routed-picture synth outline floorplan place cts route grt finish early check-floorplan check-bit-slice check-bit-slice-fault hold-classes paths picture clean-flow

synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_report.tcl RUN_LOG_NAME_STEM=1_3_units

outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=1_4_outline

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts: place
	$(ORFS) cts

# Routing runs on twelve threads and the rest of the flow on four. The
# derivative's detailed route took 52 min on eight (r25). Each stage keeps its
# count, so that a run repeats exactly, and the two macros' detailed routes
# never run at the same time.
ROUTE_CORES = 12

route: cts
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

# Global routing alone, to judge a floorplan before detailed routing.
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb NUM_CORES=$(ROUTE_CORES)

# The fill stage adds delay cells where the routed database misses hold and
# routes their nets again, on as many threads as routing. The ECO then
# chooses its swaps on the filled database, in a session of its own, and the
# final report applies them.
finish: route
	$(ORFS) $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc NUM_CORES=$(ROUTE_CORES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) finish

# ROUTE ECO TRIAL
# The fill stage's route ECO again on the routed database, in a flow variant of
# its own, with every endpoint under ECO_TRIAL_MISS ps of the flow's hold taken
# as a miss, so that it places cells where the build had none to place.
ECO_TRIAL_MISS ?= 3
ECO_TRIAL_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/eco_trial

.PHONY: eco-trial
eco-trial:
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_TRIAL_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG_FILE) WORK_HOME=$(WORK_HOME) \
		FLOW_VARIANT=eco_trial NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		BUGLE_ECO_MISS=$(ECO_TRIAL_MISS) do-6_1_fill

# HAND-OFF VIEWS
# Each mode and corner is timed in a session of its own, since with both
# corners loaded the fast view takes slow clock-to-output delays. The four
# sessions run side by side, and the func session at the slow corner also
# writes the LEF abstract.
HANDOFF = $(CURDIR)/$(BUILD_DIR)/handoff
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(mode)_$(corner).lib \
	$(RESULTS)/$(DESIGN)_$(mode)_$(corner)_early.lib $(RESULTS)/$(DESIGN)_$(mode)_$(corner).sdc))

views: finish
	status=0; pids=; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_MODE=$$mode CORNERS=$$corner NUM_CORES=2 \
				RUN_LOG_NAME_STEM=6_9_views_$${mode}_$$corner > /dev/null & \
			pids="$$pids $$!"; \
		done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/$(DESIGN).lef \
		$(VIEW_FILES) $(HANDOFF)/

# The views against flat timing of the routed macro in a parent, pin by pin,
# in both modes and corners, and hold inside the macro in a parent at FF.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_ENV = VIEWS_DIR=$(HANDOFF) VIEWS_WORK=$(RESULTS) VIEWS_DESIGN=$(DESIGN) VIEWS_OUT=$(VIEWS_CHECK_DIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEWS_STA = sta -no_init -no_splash -exit -threads 2

check-views:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			env $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				openroad -exit -no_init -threads 2 $(CURDIR)/checks/views_check.tcl || status=1; \
		done; \
		for side in flat view; do \
			for corner in $(VIEW_CORNERS); do \
				env $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SIDE=$$side \
					$(VIEWS_STA) $(CURDIR)/checks/views_parent.tcl \
					> $(VIEWS_CHECK_DIR)/$(DESIGN)_$${mode}_$${corner}_$$side.log 2>&1 & \
			done; \
			wait; \
		done; \
		for side in alone buffered; do \
			env $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=fast VIEWS_SIDE=$$side \
				$(VIEWS_STA) $(CURDIR)/checks/views_parent.tcl \
				> $(VIEWS_CHECK_DIR)/$(DESIGN)_$${mode}_fast_$$side.log 2>&1 & \
		done; \
		wait; \
		for corner in $(VIEW_CORNERS); do \
			env $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
				tclsh $(CURDIR)/checks/views_compare.tcl || status=1; \
		done; \
	done; \
	exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD_DIR)/flow/early

# The checks read the placed database unless CHECK_ODB names a later one.
CHECK_ODB ?= 3_place.odb
CHECK_SPEF ?=

check-floorplan:
	$(ORFS) run RUN_SCRIPT="$(CURDIR)/checks/floorplan_check.py" ODB_FILE=$(RESULTS)/$(CHECK_ODB) \
		RUN_LOG_NAME_STEM=3_7_floorplan_check

check-bit-slice:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bit_slice_check.tcl ODB_FILE=$(RESULTS)/$(CHECK_ODB) \
		RUN_LOG_NAME_STEM=3_8_bit_slice_check

# The check must fail on a copy of the database with one register moved 2 um
# and two bits of a column exchanged; this target passes only if it does.
check-bit-slice-fault:
	mkdir -p $(CHECKS_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/bit_slice_fault.tcl ODB_FILE=$(RESULTS)/$(CHECK_ODB) \
		FAULT_ODB=$(CHECKS_DIR)/bit_slice_fault.odb RUN_LOG_NAME_STEM=3_8_bit_slice_fault
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bit_slice_check.tcl ODB_FILE=$(CHECKS_DIR)/bit_slice_fault.odb \
		RUN_LOG_NAME_STEM=3_8_bit_slice_fault_check

# Hold buffers by what they serve: shift links, SRAM inputs and functional paths.
hold-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_classes.tcl ODB_FILE=$(RESULTS)/$(CHECK_ODB) \
		RUN_LOG_NAME_STEM=6_7_hold_classes

# Power at the workload by group, with the clock split into tree cells, clock
# wires and sink clock pins, and the register banks by their clock-pin power.
# It reads the sign-off run's copy of the routed database, its typical SPEF
# and its workload activity, or with POWER_SPEF empty a database of the flow
# with placement parasitics, for trials of the clock tree.
POWER_DIR = $(CHECKS_DIR)/power
SIGNOFF_OUT = $(CURDIR)/$(BUILD_DIR)/signoff/full
POWER_ODB = $(SIGNOFF_OUT)/layout/final.odb
POWER_SPEF = $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_ACTIVITY = $(SIGNOFF_OUT)/activity/activity.tcl
POWER_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*)) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_DIR)
	cd $(POWER_DIR) && env POWER_LIBS="$(POWER_LIBS)" ODB_FILE=$(POWER_ODB) \
		POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		POWER_BANKS=$(POWER_DIR)/banks.tsv FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) BUGLE_PREFIX='$(PREFIX)' \
		openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/flow/power_breakdown.tcl \
		> $(POWER_DIR)/power_breakdown.log 2>&1; \
	status=$$?; grep -v '^\[' $(POWER_DIR)/power_breakdown.log | tail -40; exit $$status
# How often each RTL register bank changes value in the testbench's workload
# run, and the load enable that it has, from a simulation with the bank values
# dumped.
DESIGN_JSON = $(if $(filter bugle_spmv4,$(DESIGN)),designs/bugle_spmv4.json,design.json)
.PHONY: bank-activity
bank-activity:
	python3 flow/bank_activity.py --design $(DESIGN_JSON) --out $(POWER_DIR)/banks_rtl.tsv \
		--work $(CURDIR)/$(BUILD_DIR)/bank_activity
# Hold lost by each endpoint between each repair stage (the tree and global
# route, whose hooks write their slack at the fast corner) and the routed
# database with its SPEF, by class, to set each class's repair margin.
.PHONY: hold-loss
hold-loss:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_slack_final.tcl CORNERS=fast ODB_FILE=$(RESULTS)/6_final.odb \
		SPEF_FILE=$(RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_7_hold_slack
	python3 flow/hold_loss.py $(REPORTS)/6_final_hold_slack.tsv cts=$(REPORTS)/4_1_cts_hold_slack.tsv \
		grt=$(REPORTS)/5_1_grt_hold_slack.tsv
# The final report's static IR analysis again on 6_final.odb, with each rail's
# node voltages written out and the worst node and the cells around it named.
# It fails where a rail drops more than 2.5%.
IR_NODES_DIR = $(CHECKS_DIR)/ir_nodes
ir-nodes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_nodes.tcl IR_NODES_DIR=$(IR_NODES_DIR) \
		RUN_LOG_NAME_STEM=6_7_ir_nodes

paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl ODB_FILE=$(RESULTS)/3_place.odb \
		RUN_LOG_NAME_STEM=3_9_path_classes

# RELEASE NETLIST
# After a change to shared RTL, flow or checks, each macro's netlist must stay
# equal to that of its last release, 1.2.1 for both. The release is synthesised
# from its commit in a folder of its own and the two netlists are compared
# without their source attributes. The commit is named by its hash, since a
# clone of the repository need not carry the release tags.
RELEASE_NAME = v1.2.1
RELEASE_COMMIT = 3babeb941759f2a7314252cd84cc0834ad9fff46
RELEASE_DIR = $(CURDIR)/build/release/$(RELEASE_NAME)/$(DESIGN)
RELEASE_NETLIST = $(RELEASE_DIR)/$(BUILD_DIR)/flow/results/asap7/$(DESIGN)/base/1_2_yosys.v

.PHONY: release-match

release-match: synth
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) DESIGN=$(DESIGN) synth
	python3 checks/netlist_match.py $(RELEASE_NETLIST) $(RESULTS)/1_2_yosys.v

# SIMULATION CHECKS
# SCAN_ODB names a database of the flow's results (6_final.odb once routed), or
# any other by its absolute path.
.PHONY: scan-sim four-state

CHECKS_DIR = $(CURDIR)/$(BUILD_DIR)/checks
SCAN_ODB = 3_place.odb
SCAN_ODB_FILE = $(if $(filter /%,$(SCAN_ODB)),$(SCAN_ODB),$(RESULTS)/$(SCAN_ODB))
SCAN_SIM_DIR = $(CHECKS_DIR)/scan_sim
SCAN_SIMULATOR = icarus
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_ROOT = $(CURDIR)

scan-sim:
	@test -f $(SCAN_ODB_FILE) || { echo "FAIL no database at $(SCAN_ODB_FILE)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	rm -f $(SCAN_SIM_DIR)/netlist.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/scan_netlist.tcl ODB_FILE=$(SCAN_ODB_FILE) \
		SCAN_NETLIST=$(SCAN_SIM_DIR)/netlist.v LOG_DIR=$(SCAN_SIM_DIR) RUN_LOG_NAME_STEM=scan_netlist
	python3 checks/scan_sim.py $(SCAN_SIM_DIR)/netlist.v --out $(SCAN_SIM_DIR) --simulator $(SCAN_SIMULATOR) \
		--design $(DESIGN)

four-state:
	python3 checks/four_state.py --root $(FOUR_STATE_ROOT) --out $(FOUR_STATE_DIR) --design $(DESIGN) \
		--prefix '$(PREFIX)'

# The bench's ring_status test from power-up values of all ones and from two random
# starts, with its power-up capture on each ring edge from the 5th to the 9th after
# ring_rst_n rises. The bench is built as the sign-off command builds it, with the
# project's own models of the SRAMs and the clock gate.
# About half of Verilator's random starts trip an RTL assertion on the first clk edge,
# before the core reset is asserted, so the seeds are chosen. Each of them also leaves
# the snapshot register at a value that a ring without snapshot_valid_q would show.
RING_STATUS_DIR = $(CURDIR)/$(BUILD_DIR)/ring_status
RING_STATUS_SEEDS = $(if $(filter bugle_spmv4,$(DESIGN)),30 107,82 100)
RING_STATUS_ARGS = +test=ring_status +ring_ns=13.1 $(if $(filter bugle_spmv4,$(DESIGN)),+case_root=tests/cases/four_lanes)
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join(f"-D{k}={v}" for k, v in {**(d.get("defines") or {}), **(d["bench"].get("defines") or {})}.items()))')

.PHONY: ring-status
ring-status:
	rm -rf $(RING_STATUS_DIR)
	mkdir -p $(RING_STATUS_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RING_STATUS_DIR)/obj --cc --main --exe \
		--prefix Vbench --top-module bugle_spmv_tb -o bench --x-initial unique --x-assign unique \
		--output-groups 4 --output-split-cfuncs 1000 $(BENCH_DEFINES) -I$(CURDIR)/tb -I$(CURDIR)/rtl -I$(CURDIR) \
		tb/models/asap7_icg.v tb/models/fakeram.v $(BENCH_SOURCES) > $(RING_STATUS_DIR)/build.log 2>&1
	make -s -C $(RING_STATUS_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(RING_STATUS_DIR)/compile.log 2>&1
	status=0; \
	for start in ones $(RING_STATUS_SEEDS); do \
		if [ $$start = ones ]; then init=+verilator+rand+reset+1; \
		else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
		for edge in 5 6 7 8 9; do \
			log=$(RING_STATUS_DIR)/$${start}_edge$$edge.log; \
			$(RING_STATUS_DIR)/obj/bench $$init $(RING_STATUS_ARGS) +capture_edge=$$edge +period_ns=1 > $$log 2>&1; \
			if grep -v '^- \|^$$' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
				echo "PASS ring_status start $$start edge $$edge"; \
			else \
				echo "FAIL ring_status start $$start edge $$edge, see $$log"; status=1; \
			fi; \
		done; \
	done; \
	exit $$status

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PICTURE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef

picture:
	$(ORFS) 3_place.odb.def
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/3_place.odb.def $(WORK_HOME)/$(DESIGN)_place.png $(PICTURE_LEFS) \
		--prefix '$(PREFIX)'

routed-picture:
	$(PYTHON_EXE) flow/routed_image.py $(RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(WORK_HOME)/$(DESIGN)_routed.png

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/$(DESIGN)/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/$(DESIGN)/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

clock-figures:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_figures.tcl CORNERS=slow \
		ODB_FILE=$(RESULTS)/$(CHECK_ODB) SPEF_FILE=$(CHECK_SPEF) RUN_LOG_NAME_STEM=6_8_clock_figures_slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_figures.tcl CORNERS=fast \
		ODB_FILE=$(RESULTS)/$(CHECK_ODB) SPEF_FILE=$(CHECK_SPEF) RUN_LOG_NAME_STEM=6_8_clock_figures_fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_figures.tcl CORNERS=typical \
		ODB_FILE=$(RESULTS)/$(CHECK_ODB) SPEF_FILE=$(CHECK_SPEF) RUN_LOG_NAME_STEM=6_8_clock_figures_typical

# SIGN-OFF
# The whole flow to GDS and the views, the sign-off command in every mode, then
# the project's own checks on the routed database. Every step runs, and the
# target fails if any of them failed.
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) check-bit-slice CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) clock-figures CHECK_ODB=6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) scan-sim SCAN_ODB=6_final.odb || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) ir-nodes || status=1; \
	$(MAKE) hold-classes CHECK_ODB=6_final.odb || status=1; \
	exit $$status

# CI
# The model's tests and the function checks of both macros run beside their
# flows to global placement, and each placed database is then held to its
# constraints and floorplan. Each flow step takes -j1, so the flow runs as it
# does alone.
SIGNOFF_CORES = 8
CI_SIGNOFF_CORES = 4

.PHONY: ci-model ci-function ci-flow

ci:
	$(MAKE) -j5 --output-sync=target ci-model ci-function ci-flow spmv4-ci-function spmv4-ci-flow \
		SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/make_cases.py --check
	$(MAKE) four-state
	$(MAKE) DESIGN=bugle_spmv4 four-state

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
		--out $(BUILD_DIR)/signoff/function -j $(SIGNOFF_CORES)
	$(MAKE) ring-status

ci-flow:
	$(MAKE) -j1 early
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-bit-slice
