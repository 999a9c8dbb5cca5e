FINAL_ODB ?= build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb
SPEF_TT ?= build/signoff/full/parasitics/tt_025C_1v80.spef
IDLE_POWER_DIR ?= build/idle_power
IDLE_POWER_TABLE ?= $(IDLE_POWER_DIR)/idle_power.txt
IDLE_POWER_THREADS ?= 4

# An empty SPEF_TT estimates the wires from placement, for a database that is not routed yet.
IDLE_POWER_DESIGN ?= design.json

IDLE_POWER = python3 scripts/idle_power.py --design $(IDLE_POWER_DESIGN) --odb $(FINAL_ODB) --spef "$(SPEF_TT)" --threads $(IDLE_POWER_THREADS)

.PHONY: idle-power idle-power-case

# IDLE POWER
idle-power:
	$(IDLE_POWER) --work $(IDLE_POWER_DIR)/check --table $(IDLE_POWER_TABLE)

# The case opens the regional clock gates in the idle run, and must fail on the idle share alone.
IDLE_POWER_CASE_LOG = $(IDLE_POWER_DIR)/case/idle_power.log

idle-power-case:
	mkdir -p $(dir $(IDLE_POWER_CASE_LOG))
	$(IDLE_POWER) --work $(IDLE_POWER_DIR)/case --table $(IDLE_POWER_DIR)/case/idle_power.txt \
	  --idle-edit tests/cases/idle_gates_open.tcl > $(IDLE_POWER_CASE_LOG) 2>&1; \
	  status=$$?; cat $(IDLE_POWER_CASE_LOG); test $$status -ne 0
	grep -E "^IDLE POWER FAIL: idle share [0-9.]+ % is above the 15 % limit$$" $(IDLE_POWER_CASE_LOG)
