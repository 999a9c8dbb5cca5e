# RELEASE 1.1 ECO
# Release 1.1 is release 1.0 with transmit error insertion. Its RTL and bench
# are release 1.0's with the patches in eco/ applied to a copy, so that the
# files of release 1.0 stay as they are and still build its layout.
ECO_SOURCE = build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/files.f

$(ECO_SOURCE)/files.f: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/files.f tb/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $@.new
	mv $@.new $@

# BENCH OF RELEASE 1.1
INSERT_CONFIG = signoff/wadebridge_bert_insert.toml

.PHONY: bench-insert

bench-insert: eco-source
	signoff run $(INSERT_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench_insert

# SYNTHESIS OF RELEASE 1.1
# The flow's own synthesis, on the patched copy, as the variant insert.
INSERT_RESULTS = $(FLOW_WORK)/results/sky130hd/wadebridge_bert/insert
INSERT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=insert \
	FILE_LIST=$(ECO_SOURCE)/files.f NUM_CORES=$(NUM_CORES)

.PHONY: insert-synth insert

insert-synth: $(INSERT_RESULTS)/1_2_yosys.v

$(INSERT_RESULTS)/1_2_yosys.v: $(ECO_SOURCE)/files.f flow/config.mk
	$(INSERT_ORFS) synth
	test -s $@

# LAYOUT ECO
# flow/eco_cones.py finds the registers whose next-state cones differ between
# release 1.0's synthesis and release 1.1's, and flow/eco_insert.tcl copies
# those cones into release 1.0's final database. It also writes release 1.1's
# synthesis with each register under its release 1.0 name, which sign-off
# compares the final netlist with. The flow's fill, report and
# GDS steps then run on the result. Like the closure ECO, the stage runs again
# only when the content of an input changes.
INSERT_INPUTS = $(ECO_RESULTS)/6_final.odb $(BASE_RESULTS)/1_2_yosys.v $(INSERT_RESULTS)/1_2_yosys.v \
	$(BASE_RESULTS)/scan_chains.txt flow/eco_cones.py flow/eco_insert.tcl flow/route_setup.tcl flow/config.mk \
	$(wildcard constraints/*.sdc) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF) \
	$(ECO_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(ECO_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib

insert: $(INSERT_RESULTS)/6_final.gds

$(INSERT_RESULTS)/inputs.sha256: $(ECO_RESULTS)/6_final.gds $(INSERT_RESULTS)/1_2_yosys.v FORCE
	sha256sum $(INSERT_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(INSERT_RESULTS)/5_route.odb: $(INSERT_RESULTS)/inputs.sha256
	rm -f $(INSERT_RESULTS)/5_route.* $(INSERT_RESULTS)/6_*
	python3 flow/eco_cones.py --old $(BASE_RESULTS)/1_2_yosys.v --new $(INSERT_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib --work $(INSERT_RESULTS)/compare \
	  --matched $(INSERT_RESULTS)/1_2_yosys_matched.v --output $(INSERT_RESULTS)/eco_plan.tcl
	ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_OUTPUT=$@ ECO_DIR=$(INSERT_RESULTS) ECO_PLAN=$(INSERT_RESULTS)/eco_plan.tcl \
	  SCAN_CHAINS=$(BASE_RESULTS)/scan_chains.txt SRAM_LIB=$(ECO_SRAM_LIB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_insert.tcl > $(INSERT_RESULTS)/eco.log 2>&1 \
	  || { tail -n 20 $(INSERT_RESULTS)/eco.log; rm -f $@; exit 1; }
	test -s $@ && test -s $(INSERT_RESULTS)/5_route.sdc && test -s $(INSERT_RESULTS)/scan_chains.txt \
	  && test -s $(INSERT_RESULTS)/1_2_yosys_matched.v
	touch $@

$(INSERT_RESULTS)/6_final.gds: $(INSERT_RESULTS)/5_route.odb
	$(INSERT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(INSERT_RESULTS)/6_final.odb && test -s $@

# HAND-OFF VIEWS OF RELEASE 1.1
INSERT_VIEWS = build/views_insert
INSERT_VARS = FINAL_ODB=$(INSERT_RESULTS)/6_final.odb SCAN_CHAINS=$(INSERT_RESULTS)/scan_chains.txt

.PHONY: views-insert views-insert-only

views-insert: insert
	$(MAKE) --no-print-directory views-insert-only

views-insert-only:
	$(MAKE) --no-print-directory views-only $(INSERT_VARS) VIEWS_DIR=$(INSERT_VIEWS)

# SIGN-OFF OF RELEASE 1.1 ALONE
# Release 1.1's part of make signoff, on release 1.0's final database of the
# last run: its ECO, its sign-off configuration, views and own checks.
.PHONY: signoff-insert

signoff-insert: eco eco-source
	RELEASES=1.1 NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

# CLOCK LEAF TABLES
# scripts/clock_leaves.tcl on one database at ss, tt and ff, each corner in a
# run of its own with its own extraction, for scripts/leaf_fit.py. Every
# corner runs, and the target fails if any of them does.
LEAF_DB ?= $(INSERT_RESULTS)/6_final.odb
LEAF_OUT ?= build/leaves/insert

.PHONY: leaf-tables

leaf-tables:
	mkdir -p $(LEAF_OUT)
	status=0; pids=""; \
	for entry in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	  corner=$${entry%%:*}; \
	  DATABASE=$(LEAF_DB) CORNER=$$corner RULES=$${entry#*:} SRAM_LIB=$(ECO_SRAM_LIB) OUT=$(LEAF_OUT)/$$corner.tsv \
	    openroad -no_init -no_splash -exit -threads 2 scripts/clock_leaves.tcl > $(LEAF_OUT)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(LEAF_OUT)/*.log; exit 1; }

# REROUTED NETS
# The nets that release 1.1's ECO routed again, split by why: edited by the
# ECO, touched through a cell it placed or resized, or taken up by the router
# on its own (scripts/reroute_split.py), with the clock nets of the last kind
# and the shift of their sinks from the leaf tables of both databases.
REROUTE_WORK = build/reroute

.PHONY: reroute-split

reroute-split:
	mkdir -p $(REROUTE_WORK)
	for variant in eco insert; do \
	  echo "read_db $(FLOW_WORK)/results/sky130hd/wadebridge_bert/$$variant/6_final.odb; write_def $(REROUTE_WORK)/$$variant.def" \
	    > $(REROUTE_WORK)/$$variant.tcl; \
	  openroad -no_init -no_splash -exit $(REROUTE_WORK)/$$variant.tcl > $(REROUTE_WORK)/$$variant.log 2>&1 || exit 1; \
	done
	$(MAKE) --no-print-directory leaf-tables LEAF_DB=$(ECO_RESULTS)/6_final.odb LEAF_OUT=build/leaves/eco
	$(MAKE) --no-print-directory leaf-tables LEAF_DB=$(INSERT_RESULTS)/6_final.odb LEAF_OUT=build/leaves/insert
	python3 scripts/reroute_split.py $(REROUTE_WORK)/eco.def $(REROUTE_WORK)/insert.def \
	  --leaves build/leaves/eco build/leaves/insert | tee $(REROUTE_WORK)/split.txt
