FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/bugle_spmv/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/bugle_spmv/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin. SDF cells stay free, so that the
# resizer can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: ci signoff views check-views clock-figures routed-picture synth outline floorplan place cts route finish early check-floorplan check-bit-slice check-bit-slice-fault paths picture clean-flow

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

# Routing runs on eight threads, the rest of the flow on four. Each stage keeps
# its count, so that a run repeats exactly.
route: cts
	$(ORFS) route NUM_CORES=8

# The ECO chooses its swaps on the filled database, in a session of its own,
# and the final report applies them.
finish: route
	$(ORFS) $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) finish

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, since with both
# corners loaded the fast view takes slow clock-to-output delays.
HANDOFF = $(CURDIR)/build/handoff

views: finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=slow RUN_LOG_NAME_STEM=6_9_views_slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=6_9_views_fast
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
		$(RESULTS)/bugle_spmv_slow.sdc $(RESULTS)/bugle_spmv_fast.sdc \
		$(RESULTS)/bugle_spmv.lef $(RESULTS)/bugle_spmv_slow.lib $(RESULTS)/bugle_spmv_fast.lib $(HANDOFF)/

# The hand-off views read back as a parent would, at each corner.
check-views:
	for corner in slow fast; do \
		VIEWS_DIR=$(HANDOFF) VIEWS_CORNER=$$corner VIEWS_WORK=$(RESULTS) \
		VIEWS_FLAT=$(RESULTS)/bugle_spmv_$${corner}_boundary.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -exit -no_init -threads 4 $(CURDIR)/checks/views_check.tcl || exit 1; \
	done

early: place
	signoff run signoff/bugle_spmv.toml --early $(RESULTS)/3_place.odb --out build/flow/early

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

paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl ODB_FILE=$(RESULTS)/3_place.odb \
		RUN_LOG_NAME_STEM=3_9_path_classes

# SIMULATION CHECKS
# SCAN_ODB names a database of the flow's results (6_final.odb once routed), or
# any other by its absolute path.
.PHONY: scan-sim four-state

CHECKS_DIR = $(CURDIR)/build/checks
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
	python3 checks/scan_sim.py $(SCAN_SIM_DIR)/netlist.v --out $(SCAN_SIM_DIR) --simulator $(SCAN_SIMULATOR)

four-state:
	python3 checks/four_state.py --root $(FOUR_STATE_ROOT) --out $(FOUR_STATE_DIR)

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef

picture:
	$(ORFS) 3_place.odb.def
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/3_place.odb.def $(WORK_HOME)/bugle_spmv_place.png $(PICTURE_LEFS)

routed-picture:
	$(PYTHON_EXE) flow/routed_image.py $(RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(WORK_HOME)/bugle_spmv_routed.png

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/bugle_spmv/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/asap7/bugle_spmv/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/asap7/bugle_spmv/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/bugle_spmv/$(FLOW_VARIANT)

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
	signoff run signoff/bugle_spmv.toml --out build/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) check-bit-slice CHECK_ODB=6_final.odb || status=1; \
	$(MAKE) clock-figures CHECK_ODB=6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) scan-sim SCAN_ODB=6_final.odb || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# CI
# The model's tests and the function checks run beside the flow to global
# placement, and the placed database is then held to its constraints and
# floorplan. Each flow step takes -j1, so the flow runs as it does alone.
SIGNOFF_CORES = 8

.PHONY: ci-model ci-function ci-flow

ci:
	$(MAKE) -j3 --output-sync=target ci-model ci-function ci-flow

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/make_cases.py --check
	$(MAKE) four-state

ci-function:
	signoff run signoff/bugle_spmv.toml --only lock,design,bench,mutants,coverage \
		--out build/signoff/function -j $(SIGNOFF_CORES)

ci-flow:
	$(MAKE) -j1 early
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-bit-slice
