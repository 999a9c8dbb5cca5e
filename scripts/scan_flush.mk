# Paths are relative to the repository root.
FINAL_ODB ?= build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb
SCAN_CHAINS ?= build/flow/results/sky130hd/wadebridge_bert/base/scan_chains.txt
SCAN_FLUSH_BUILD ?= build/scan_flush
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH_TIMEOUT ?= 1800
SCAN_CHAIN_LIMIT ?= 1100

SCAN_FLUSH = python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --threads $(SCAN_FLUSH_THREADS) \
  --timeout $(SCAN_FLUSH_TIMEOUT) --limit $(SCAN_CHAIN_LIMIT)

.PHONY: scan-flush scan-flush-case

# FLUSH
scan-flush:
	$(SCAN_FLUSH) --odb $(FINAL_ODB) --work $(SCAN_FLUSH_BUILD)/final

# BROKEN LINK
# The case must make the check fail on the chain that it breaks, and on a
# pattern that comes back one shift early.
SCAN_CASE_CHAIN ?= 3
SCAN_CASE_DB = $(SCAN_FLUSH_BUILD)/cases/scan_broken_link.odb
SCAN_CASE_LOG = $(SCAN_CASE_DB:.odb=.log)

scan-flush-case:
	mkdir -p $(dir $(SCAN_CASE_DB))
	rm -f $(SCAN_CASE_DB) $(SCAN_CASE_LOG)
	FINAL_ODB=$(FINAL_ODB) SCAN_CHAINS=$(SCAN_CHAINS) CASE_CHAIN=$(SCAN_CASE_CHAIN) CASE_DB=$(SCAN_CASE_DB) \
	  openroad -no_init -no_splash -exit tests/cases/scan_broken_link.tcl
	$(SCAN_FLUSH) --odb $(SCAN_CASE_DB) --work $(SCAN_FLUSH_BUILD)/case > $(SCAN_CASE_LOG); \
	  status=$$?; cat $(SCAN_CASE_LOG); test $$status -ne 0
	awk '$$1 == $(SCAN_CASE_CHAIN) && $$4 == "FAIL:" && $$7 == "after" && $$8 == $$3 - 1 {found = 1} \
	  END {exit !found}' $(SCAN_CASE_LOG)
	grep -Eq '^SCAN FLUSH FAIL: chains( [0-9]+)* $(SCAN_CASE_CHAIN)( |$$)' $(SCAN_CASE_LOG)
