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
