FINAL_ODB ?= build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb
FLOW_HOME ?= /opt/orfs/flow
CLOCK_PARASITICS ?= build/signoff/full/parasitics
SPEF_SS ?= $(CLOCK_PARASITICS)/ss_100C_1v60.spef
SPEF_TT ?= $(CLOCK_PARASITICS)/tt_025C_1v80.spef
SPEF_FF ?= $(CLOCK_PARASITICS)/ff_n40C_1v95.spef
ESTIMATE_PARASITICS ?= 0
CLOCK_WORK ?= build/clock_report
CLOCK_REPORT ?= $(CLOCK_WORK)/clock_report.rst

CLOCK_CORNERS = ss_100C_1v60:$(SPEF_SS) tt_025C_1v80:$(SPEF_TT) ff_n40C_1v95:$(SPEF_FF)
CLOCK_RUN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl

.PHONY: clock-report clock-report-case

# CLOCK REPORT
# Every corner runs even when an earlier one fails, and a corner without a
# verdict line counts as failed.
clock-report:
	mkdir -p $(CLOCK_WORK)
	rm -f $(CLOCK_REPORT)
	status=0; failed=""; \
	for entry in $(CLOCK_CORNERS); do \
	  corner=$${entry%%:*}; report=$(CLOCK_WORK)/$$corner.rst; rm -f $$report; \
	  DATABASE=$(FINAL_ODB) CORNER=$$corner SPEF=$${entry#*:} ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) \
	    REPORT=$$report $(CLOCK_RUN) > $(CLOCK_WORK)/$$corner.log 2>&1 || status=1; \
	  verdict=$$(tail -n 1 $$report 2>/dev/null); \
	  case "$$verdict" in \
	    "CLOCK REPORT PASS") sed '$$d' $$report >> $(CLOCK_REPORT) ;; \
	    "CLOCK REPORT FAIL: "*) sed '$$d' $$report >> $(CLOCK_REPORT); failed="$$failed$${failed:+; }$$corner $${verdict#CLOCK REPORT FAIL: }" ;; \
	    *) printf 'No report at %s, see %s.\n\n' $$corner $(CLOCK_WORK)/$$corner.log >> $(CLOCK_REPORT); failed="$$failed$${failed:+; }$$corner no report" ;; \
	  esac; \
	done; \
	if [ -z "$$failed" ] && [ $$status -eq 0 ]; then echo "CLOCK REPORT PASS"; else echo "CLOCK REPORT FAIL: $${failed:-exit status}"; fi >> $(CLOCK_REPORT); \
	tail -n 1 $(CLOCK_REPORT); \
	test -z "$$failed" && test $$status -eq 0

# CLOCK REPORT CASE
# The delay cells sit on new nets that no SPEF covers, so the case is timed on
# placement estimates. The case passes only when core_clk skew fails with the
# delayed flop as the latest core_clk sink.
CLOCK_CASE_SOURCE ?= $(FINAL_ODB)
CLOCK_CASE = $(CLOCK_WORK)/cases/clock_late_leaf

clock-report-case:
	mkdir -p $(dir $(CLOCK_CASE))
	rm -f $(CLOCK_CASE).odb $(CLOCK_CASE).leaf $(CLOCK_CASE).rst
	SOURCE_DB=$(CLOCK_CASE_SOURCE) CASE_DB=$(CLOCK_CASE).odb LEAF_FILE=$(CLOCK_CASE).leaf \
	  openroad -no_init -no_splash -exit -threads 2 tests/cases/clock_late_leaf.tcl
	DATABASE=$(CLOCK_CASE).odb CORNER=ss_100C_1v60 ESTIMATE_PARASITICS=1 REPORT=$(CLOCK_CASE).rst \
	  $(CLOCK_RUN) > $(CLOCK_CASE).log 2>&1; test $$? -ne 0
	grep "^CLOCK REPORT FAIL:.*core_clk skew" $(CLOCK_CASE).rst
	grep -F "$$(cat $(CLOCK_CASE).leaf)" $(CLOCK_CASE).rst | grep "^core_clk  *all "
