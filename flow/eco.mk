# ECO
# The last slew, load, setup and hold misses of the routed design are repaired
# on its database (flow/eco.tcl), and the flow's own fill, final report and GDS
# steps then run on the result as the variant eco. The ECO starts from the base
# variant's routed files and never runs the base flow itself.
BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/wadebridge_bert/base
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/wadebridge_bert/eco
ECO_SRAM_LIB = $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
ECO_SRAM_LEF = $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
ECO_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
	FILE_LIST=$(FILE_LIST) NUM_CORES=$(NUM_CORES)

ECO_INPUTS = $(BASE_RESULTS)/5_route.odb $(BASE_RESULTS)/5_route.sdc \
	flow/eco.tcl flow/clock_leaves.tcl flow/route_setup.tcl flow/padding.tcl flow/final_setup.tcl flow/config.mk \
	$(wildcard constraints/*.sdc) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF) \
	$(ECO_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(ECO_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib

eco: $(ECO_RESULTS)/6_final.gds

# Checksums of the inputs, rewritten only when one of them changes, so that a
# copied or touched file with the same content does not start the ECO again.
$(ECO_RESULTS)/inputs.sha256: FORCE
	mkdir -p $(ECO_RESULTS)
	sha256sum $(ECO_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An unchanged copy keeps the base database's date, so the result is touched
# to make the final steps run after it.
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/inputs.sha256
	rm -f $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*
	ECO_INPUT=$(BASE_RESULTS)/5_route.odb ECO_DIR=$(ECO_RESULTS) SRAM_LIB=$(ECO_SRAM_LIB) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/clock_leaves.tcl > $(ECO_RESULTS)/clock_leaves.log 2>&1 \
	  || { tail -n 20 $(ECO_RESULTS)/clock_leaves.log; exit 1; }
	ECO_INPUT=$(BASE_RESULTS)/5_route.odb ECO_OUTPUT=$@ ECO_DIR=$(ECO_RESULTS) \
	  SRAM_LIB=$(ECO_SRAM_LIB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_RESULTS)/eco.log; rm -f $@; exit 1; }
	test -s $@ && test -s $(ECO_RESULTS)/5_route.sdc
	touch $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.odb && test -s $@

.PHONY: FORCE
FORCE:
