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
include flow/eco.mk

# HAND-OFF VIEWS
include scripts/views.mk

# FULL SIGN-OFF
# Builds the layout and its closure ECO, runs every sign-off check in both
# modes at ss, tt and ff on the final database, writes the views and runs the
# own checks and their bad cases into runs/signoff_result.rst. Every step runs
# even after a failure.
signoff: gds
	$(MAKE) --no-print-directory eco
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

# POINTERS
# Every pointer from the README and the documents to a section of a project
# document must name a section that is there; the case must fail.
.PHONY: check-pointers check-pointers-case

check-pointers:
	python3 scripts/check_pointers.py

check-pointers-case:
	mkdir -p build
	python3 scripts/check_pointers.py tests/cases/bad_pointer.rst > build/bad_pointer.log 2>&1; test $$? -ne 0
	grep "has no section 'No such section'" build/bad_pointer.log

# CI
ci: check-pointers check-pointers-case signoff-function check-floorplan check-floorplan-case signoff-early
	@echo "ci: document pointers, function checks, flow through placement, floorplan check and early sign-off passed"
