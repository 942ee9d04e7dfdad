# ============================================================================
# routed.mk : memory BIST and interconnect test on the routed netlists
# ============================================================================
.PHONY: routed-mbist routed-mbist-one-fault routed-extest routed-link-fault routed-sequence-fails

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The top's netlist with the slice's own netlist in all eight instances, the
# testbench of the bench target without the RTL below the package, and the
# cell models that the scan shift simulation prepares. ROUTED_STAGE=3_place
# runs the placed netlists instead. The testbench plays its test steps from
# the tasks that make writes from the test-mode setup sequence.
ROUTED_STAGE ?= final
ROUTED_DIR   := $(BUILD)/routed/$(ROUTED_STAGE)
ROUTED_LIST  := $(ROUTED_DIR)/routed.f
ROUTED_TOPS  := tests/routed/routed_bench.sv tests/routed/routed_link_fault.sv
ROUTED_RTL   := $(filter-out rtl/ischia_pkg.sv,$(RTL_FILES))

# $(1) folder of the sequence's testbench steps
routed_sequence_options = +define+TEST_SEQUENCE +incdir+tests/sequence +incdir+$(1)

$(ROUTED_LIST): $(SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/$(ROUTED_STAGE).odb $(TOP_DIR)/$(ROUTED_STAGE).odb \
                $(BENCH_DESIGN) $(ROUTED_TOPS) $(SEQUENCE_STEPS) tests/sequence/sequence_player.svh FORCE
	mkdir -p $(@D)
	{ printf '%s\n' $(call routed_sequence_options,$(SEQUENCE_DIR)) $(ROUTED_TOPS); \
	  $(bench_field) files | grep -v -x -F $(foreach file,$(ROUTED_RTL),-e $(file)); \
	  printf '%s\n' $(SLICE_DIR)/$(ROUTED_STAGE).v $(TOP_DIR)/$(ROUTED_STAGE).v $(SCAN_SIM_DIR)/cells.v; } > $@.new
	ls $$(grep -v '^+' $@.new) > /dev/null
	mv $@.new $@

# $(1) top, $(2) test, $(3) log
routed_run = $(call run_simulation,$(ROUTED_LIST),$(1),$(BENCH_SEED),+test=$(2)) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Memory BIST and interconnect test
# ----------------------------------------------------------------------------
routed-mbist routed-extest: routed-%: $(ROUTED_LIST)
	start=$$(date +%s); status=0; $(call routed_run,routed_bench,$*,$(ROUTED_DIR)/$*.log) || status=$$?; \
	grep -h 'BIST status at sequence line\|BIST status at the end\|^interconnect \|^requests\|^BENCH' $(ROUTED_DIR)/$*.log; \
	echo "$* on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(ROUTED_DIR)/$*.log

# ----------------------------------------------------------------------------
# Memory BIST with one faulty macro
# ----------------------------------------------------------------------------
# The coupling fault of the BIST's third run goes into the one macro whose
# instance path ends in ROUTED_MACRO_PATH. The run passes only when that run
# reads the fail flag of macro ROUTED_MACRO_INDEX of slice ROUTED_MACRO_SLICE
# over the TAP and no other flag. Macros 0 to 3 are the data macros of ways
# 0 to 3, and 4 to 7 the tag macros.
ROUTED_MACRO_PATH  ?= u_slice5.u_core.u_data_array.g_way[2].u_data_ram.u_ram
ROUTED_MACRO_SLICE ?= 5
ROUTED_MACRO_INDEX ?= 2
ROUTED_MACRO_FLAGS  = slice $(ROUTED_MACRO_SLICE) macro $(ROUTED_MACRO_INDEX)
ROUTED_MACRO_ARGS   = +test=mbist '+macro_fault=$(ROUTED_MACRO_PATH)' \
                      +macro_fault_slice=$(ROUTED_MACRO_SLICE) +macro_fault_index=$(ROUTED_MACRO_INDEX)

routed-mbist-one-fault: $(ROUTED_LIST)
	start=$$(date +%s); status=0; \
	$(call run_simulation,$(ROUTED_LIST),routed_bench,$(BENCH_SEED),$(ROUTED_MACRO_ARGS)) \
	  > $(ROUTED_DIR)/mbist_one_fault.log 2>&1 || status=$$?; \
	grep -h 'coupling fault confined\|in one macro\|after the faulty run\|matches [0-9]* macros\|^BENCH' \
	  $(ROUTED_DIR)/mbist_one_fault.log; \
	echo "mbist with one faulty macro on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(ROUTED_DIR)/mbist_one_fault.log && \
	grep -q -x -F 'BIST fail flags with a coupling fault in one macro: $(ROUTED_MACRO_FLAGS)' \
	  $(ROUTED_DIR)/mbist_one_fault.log || \
	  { echo "fault in $(ROUTED_MACRO_PATH) not flagged as slice $(ROUTED_MACRO_SLICE) macro $(ROUTED_MACRO_INDEX) alone"; exit 1; }

# ----------------------------------------------------------------------------
# Interconnect test with a stuck link bit
# ----------------------------------------------------------------------------
# Passes only when the run fails on the faulted bit and the link report
# fails the two links of that capture alone, both carrying S1's clockwise
# signature. ROUTED_FAULT_TOP=routed_bench runs the same test without the
# fault, where this target must fail.
ROUTED_FAULT_TOP   ?= routed_link_fault
ROUTED_FAULT_BIT   := slice 0 cw input bit 101 from slice 1 (2 hops)
ROUTED_FAULT_LINKS := S1 to C0 cw|C0 to S0 cw

routed-link-fault: $(ROUTED_LIST)
	start=$$(date +%s); status=0; \
	$(call routed_run,$(ROUTED_FAULT_TOP),extest,$(ROUTED_DIR)/link_fault.log) || status=$$?; \
	grep -h '^interconnect test:\|^interconnect links:\|^BENCH' $(ROUTED_DIR)/link_fault.log; \
	grep -h '^interconnect link .*FAIL$$' $(ROUTED_DIR)/link_fault.log || true; \
	grep -h -m 3 'input bit' $(ROUTED_DIR)/link_fault.log || true; \
	echo "link fault run on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -ne 0 && grep -q -F '$(ROUTED_FAULT_BIT) captured' $(ROUTED_DIR)/link_fault.log && \
	test "$$(grep '^interconnect link .*FAIL$$' $(ROUTED_DIR)/link_fault.log | cut -d: -f1 | \
	  sed 's/^interconnect link //' | paste -s -d '|')" = '$(ROUTED_FAULT_LINKS)' && \
	test $$(grep -c '^interconnect link .*: captured by S0 from S1 cw, signature S1 cw .*FAIL$$' \
	  $(ROUTED_DIR)/link_fault.log) -eq 2 || \
	  { echo "stuck bit on $(ROUTED_FAULT_BIT) not caught on the links $(ROUTED_FAULT_LINKS) alone"; exit 1; }

# ----------------------------------------------------------------------------
# Memory BIST from a sequence with one wrong step
# ----------------------------------------------------------------------------
# The copy in tests/cases waits 100 TCK cycles in Run-Test/Idle instead of
# 200, so the read finds every controller still busy. This target passes only
# when the run fails on that read.
ROUTED_BAD_SEQUENCE := tests/cases/ischia_tl15_test_setup_short_idle.seq
ROUTED_BAD_DIR      := $(ROUTED_DIR)/sequence_fails

routed-sequence-fails: $(ROUTED_LIST)
	mkdir -p $(ROUTED_BAD_DIR)
	diff $(SEQUENCE) $(ROUTED_BAD_SEQUENCE) || true
	python3 scripts/test_sequence.py $(ROUTED_BAD_SEQUENCE) $(ROUTED_BAD_DIR)
	{ printf '%s\n' $(call routed_sequence_options,$(ROUTED_BAD_DIR)); grep -v '^+' $(ROUTED_LIST); } > $(ROUTED_BAD_DIR)/routed.f
	start=$$(date +%s); status=0; \
	$(call run_simulation,$(ROUTED_BAD_DIR)/routed.f,routed_bench,$(BENCH_SEED),+test=mbist) > $(ROUTED_BAD_DIR)/mbist.log 2>&1 \
	  || status=$$?; \
	grep -h -m 1 'BIST status at sequence line [0-9]*: done 0 busy 1' $(ROUTED_BAD_DIR)/mbist.log; \
	grep -h -m 2 'sequence line [0-9]*: slice' $(ROUTED_BAD_DIR)/mbist.log || true; \
	grep -h '^BENCH' $(ROUTED_BAD_DIR)/mbist.log; \
	echo "mbist with the short wait on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -ne 0 && grep -q '^BENCH FAIL' $(ROUTED_BAD_DIR)/mbist.log && \
	grep -q 'BIST status at sequence line [0-9]*: done 0 busy 1' $(ROUTED_BAD_DIR)/mbist.log && \
	grep -q 'sequence line [0-9]*: slice 7 bit 0 captured 0, expected 1' $(ROUTED_BAD_DIR)/mbist.log || \
	  { echo "short wait in $(ROUTED_BAD_SEQUENCE) not caught"; exit 1; }
