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
