# ============================================================================
# sequence.mk : test-mode setup sequence checked and turned into testbench steps
# ============================================================================
.PHONY: check-sequence check-sequence-fails

# ----------------------------------------------------------------------------
# Testbench steps
# ----------------------------------------------------------------------------
# The routed netlist runs and the scan shift simulations include what the
# script writes from the sequence, so the file handed off is the one
# simulated.
SEQUENCE      ?= tests/sequence/ischia_tl15_test_setup.seq
SEQUENCE_DIR  := $(BUILD)/sequence
SEQUENCE_STEPS := $(SEQUENCE_DIR)/test_setup.svh $(SEQUENCE_DIR)/scan_shift.svh

$(SEQUENCE_STEPS) &: $(SEQUENCE) scripts/test_sequence.py
	python3 scripts/test_sequence.py $(SEQUENCE) $(SEQUENCE_DIR)

check-sequence: $(SEQUENCE_STEPS)

# A sequence that scans the MBIST data registers with the length of the
# boundary registers must be refused.
check-sequence-fails:
	mkdir -p $(BUILD)/sequence_fails
	status=0; python3 scripts/test_sequence.py tests/cases/sequence_wrong_length.seq $(BUILD)/sequence_fails/length \
	  > $(BUILD)/sequence_fails/length.log 2>&1 || status=$$?; \
	cat $(BUILD)/sequence_fails/length.log; \
	test $$status -ne 0 && grep -q 'line 18: the selected data register path has 81 bits, not 5089' $(BUILD)/sequence_fails/length.log

ci-flow: check-sequence check-sequence-fails
