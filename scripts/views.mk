# HAND-OFF VIEWS
VIEWS_DIR = build/views
VIEW_LOGS = $(VIEWS_DIR)/logs

# The final database of the variant that sign-off takes, the ECO's. Its GDS
# lies beside it, and the scan chain list beside the placed database of the
# base flow.
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_ODB:.odb=.gds)
SCAN_CHAINS = $(dir $(PLACED_DB))scan_chains.txt

CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEW = $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SPEF = $(VIEWS_DIR)/wadebridge_bert_$(1).spef

# $(call view_run,VIEW,CORNER): one view in a session of its own
view_run = env VIEW=$(1) CORNER=$(2) FINAL_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) SCAN_CHAINS=$(SCAN_CHAINS) \
	VIEW_SPEF=$(call VIEW_SPEF,$(2)) VIEW_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(2).lib $(SRAM_VIEW)" \
	openroad -no_init -no_splash -exit -threads 2 flow/views.tcl

READBACK = env FLOW_HOME=$(FLOW_HOME) python3 scripts/view_readback.py --odb $(FINAL_ODB) --sram-view $(SRAM_VIEW) \
	--sram-lef $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	--sram-kit-lib $(SRAM_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib --views $(VIEWS_DIR)

.PHONY: views views-only views-case

views: gds
	$(MAKE) --no-print-directory views-only

# VIEWS FROM THE FINAL DATABASE
# Every view is built even after a failure, with its log under logs/, and
# the last line names the views that failed. The clock report's own verdict
# does not fail the views, but a report that is missing or could not time a
# corner does.
views-only:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEW_LOGS)
	@failed=""; \
	step() { \
	  name=$$1; shift; echo "== $$name"; \
	  "$$@" > $(VIEW_LOGS)/$$name.log 2>&1 || { tail -n 5 $(VIEW_LOGS)/$$name.log; failed="$$failed$${failed:+, }$$name"; }; \
	}; \
	step gds cp $(FINAL_GDS) $(VIEWS_DIR)/wadebridge_bert.gds; \
	step abstract $(call view_run,abstract); \
	step chains $(call view_run,chains); \
	step parasitics $(call view_run,parasitics); \
	for corner in $(VIEW_CORNERS); do \
	  step timing_$$corner $(call view_run,timing,$$corner); \
	done; \
	for mode in func shift; do \
	  step sdc_$$mode env MODE=$$mode $(call view_run,sdc,tt_025C_1v80); \
	done; \
	$(MAKE) --no-print-directory clock-report FINAL_ODB=$(FINAL_ODB) CLOCK_WORK=$(VIEWS_DIR)/clock_report \
	  SPEF_SS=$(call VIEW_SPEF,ss_100C_1v60) SPEF_TT=$(call VIEW_SPEF,tt_025C_1v80) SPEF_FF=$(call VIEW_SPEF,ff_n40C_1v95) \
	  > $(VIEW_LOGS)/clocks.log 2>&1; \
	verdict=$$(tail -n 1 $(VIEWS_DIR)/clock_report/clock_report.rst 2>/dev/null); \
	echo "== clocks: $$verdict"; \
	case "$$verdict" in \
	  *"no report"*|*missing*|*"not read"*|*unannotated*) failed="$$failed$${failed:+, }clocks" ;; \
	  "CLOCK REPORT PASS"|"CLOCK REPORT FAIL: "*) cp $(VIEWS_DIR)/clock_report/clock_report.rst $(VIEWS_DIR)/wadebridge_bert_clocks.rst ;; \
	  *) failed="$$failed$${failed:+, }clocks" ;; \
	esac; \
	step readback $(READBACK) --work $(VIEWS_DIR)/readback --report $(VIEWS_DIR)/readback.rst; \
	echo "== readback: $$(tail -n 1 $(VIEWS_DIR)/readback.rst)"; \
	if [ -z "$$failed" ]; then echo "PASS views: built and read back under $(VIEWS_DIR)"; \
	else echo "FAIL views: $$failed"; exit 1; fi

# READ-BACK CASE
# A copy of the slow model whose tx_req setup is eased to -5 ns must fail
# the read-back at that port. The flat timing of the last read-back is reused.
VIEWS_CASE = $(VIEWS_DIR)/cases/eased_arc

views-case:
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)
	cp $(VIEWS_DIR)/wadebridge_bert_ff_n40C_1v95.lib $(VIEWS_CASE)/
	sed -f tests/cases/views_eased_arc.sed $(VIEWS_DIR)/wadebridge_bert_ss_100C_1v60.lib \
	  > $(VIEWS_CASE)/wadebridge_bert_ss_100C_1v60.lib
	! cmp -s $(VIEWS_DIR)/wadebridge_bert_ss_100C_1v60.lib $(VIEWS_CASE)/wadebridge_bert_ss_100C_1v60.lib
	$(READBACK) --models $(VIEWS_CASE) --flat $(VIEWS_DIR)/readback --work $(VIEWS_CASE)/readback \
	  --report $(VIEWS_CASE)/readback.rst > $(VIEWS_CASE)/readback.log 2>&1; test $$? -ne 0
	grep -E "^READBACK FAIL: .*port times at ss_100C_1v60 beyond" $(VIEWS_CASE)/readback.rst
	grep -E "^ss_100C_1v60 +tx_req +core_clk +max " $(VIEWS_CASE)/readback.rst
