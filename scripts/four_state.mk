# FOUR-STATE CHECK
FOUR_STATE_OUT = build/four_state

.PHONY: four-state four-state-case

four-state:
	FOUR_STATE_OUT=$(FOUR_STATE_OUT) scripts/four_state.sh

# The case copy of ring_node.v holds its shift register through reset, so the check must report ring_tdo
# unknown after power-up.
FOUR_STATE_CASE = $(FOUR_STATE_OUT)/case

four-state-case:
	mkdir -p $(FOUR_STATE_CASE)
	sed -f tests/cases/four_state_unreset.sed rtl/ring_node.v > $(FOUR_STATE_CASE)/ring_node.v
	! cmp -s rtl/ring_node.v $(FOUR_STATE_CASE)/ring_node.v
	sed 's|^rtl/ring_node\.v$$|$(FOUR_STATE_CASE)/ring_node.v|' rtl/files.f > $(FOUR_STATE_CASE)/files.f
	grep -qx '$(FOUR_STATE_CASE)/ring_node.v' $(FOUR_STATE_CASE)/files.f
	FOUR_STATE_FILES=$(FOUR_STATE_CASE)/files.f FOUR_STATE_OUT=$(FOUR_STATE_CASE) scripts/four_state.sh \
	  > $(FOUR_STATE_CASE)/run.log 2>&1; status=$$?; cat $(FOUR_STATE_CASE)/run.log; test $$status -ne 0
	grep "^FAIL power-up ring_tdo unknown" $(FOUR_STATE_CASE)/run.log
	test "$$(tail -n 1 $(FOUR_STATE_CASE)/run.log)" = "FOUR-STATE FAIL"
