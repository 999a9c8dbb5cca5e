NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FILE_LIST ?= rtl/files.f
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	FILE_LIST=$(FILE_LIST) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_WORK)/results/sky130hd/wadebridge_bert/$(FLOW_VARIANT)
PLACED_DB = $(RESULTS)/3_place.odb

.PHONY: synth floorplan place cts route gds eco views signoff check-floorplan check-floorplan-final check-floorplan-case picture bench signoff-function signoff-early ci

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

gds:
	$(ORFS) finish

# FLOORPLAN CHECK
check-floorplan-final:
	PLACED_DB=$(FINAL_ODB) FLOW_SETTINGS=flow/config.mk \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-floorplan: place
	PLACED_DB=$(PLACED_DB) FLOW_SETTINGS=flow/config.mk \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The case must make the check fail on the three items that it breaks.
CASE_DB = $(FLOW_WORK)/cases/bad_floorplan.odb
check-floorplan-case: place
	mkdir -p $(dir $(CASE_DB))
	PLACED_DB=$(PLACED_DB) CASE_DB=$(CASE_DB) openroad -no_init -no_splash -exit tests/cases/bad_floorplan.tcl
	PLACED_DB=$(CASE_DB) FLOW_SETTINGS=flow/config.mk openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(CASE_DB:.odb=.log); test $$? -ne 0
	grep "^FAIL macros" $(CASE_DB:.odb=.log)
	grep "^FAIL pin_sides" $(CASE_DB:.odb=.log)
	grep "^FAIL scan_chains" $(CASE_DB:.odb=.log)

# PICTURE
# The committed doc/layout.png comes from this target, on the final layout.
PICTURE_SHAPES = $(FLOW_WORK)/layout_shapes.txt

picture: gds
	PLACED_DB=$(FINAL_ODB) SHAPES=$(PICTURE_SHAPES) openroad -no_init -no_splash -exit scripts/layout_shapes.tcl
	python3 scripts/layout_picture.py $(PICTURE_SHAPES) doc/layout.png

# MODEL
include model/model.mk

# OWN CHECKS
include scripts/four_state.mk
include scripts/clock_report.mk
include scripts/idle_power.mk
include scripts/scan_flush.mk

# BENCH
SIGNOFF_CONFIG = signoff/wadebridge_bert.toml
SIGNOFF_OUT = build/signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

# SIGNOFF
# The function checks and the early run each get their own folder, since a run empties its own.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

# ECO
# The last slew, load, setup and hold misses of the routed design are repaired
# on its database (flow/eco.tcl), and the flow's own fill, final report and GDS
# steps then run on the result as the variant eco. Routed again inside the
# ECO, the result loses the flow's antenna repairs (runs/eco_first.rst), so
# make signoff still takes the flow's own final database.
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/wadebridge_bert/eco
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
	FILE_LIST=$(FILE_LIST) NUM_CORES=$(NUM_CORES)

eco: gds
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb ECO_DIR=$(ECO_RESULTS) \
	  SRAM_LIB=$(SRAM_VIEW) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SPEF of the final layout, a timing model per
# corner and the resolved constraints per mode, under build/views.
VIEWS_DIR = build/views
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW = $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
VIEW_RUN = FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) VIEWS_DIR=$(VIEWS_DIR) \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/views.tcl

views: gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(VIEW_RUN)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/wadebridge_bert.gds
	cp $(FINAL_SPEF) $(VIEWS_DIR)/wadebridge_bert.spef
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  VIEW=timing CORNER=$$corner VIEW_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib $(SRAM_VIEW)" $(VIEW_RUN) || exit 1; \
	done
	for mode in func shift; do \
	  VIEW=sdc MODE=$$mode VIEW_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_VIEW)" $(VIEW_RUN) || exit 1; \
	done

# FULL SIGN-OFF
# Rebuilds the layout, runs every sign-off check in both modes at ss, tt and
# ff, writes the views, runs the own checks and their bad cases, and writes
# runs/signoff_result.rst. Every step runs even after a failure.
signoff: gds
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

# CI
ci: signoff-function check-floorplan check-floorplan-case signoff-early
	@echo "ci: function checks, flow through placement, floorplan check and early sign-off passed"
