# ============================================================================
# routed.mk : memory BIST and interconnect test on the routed netlists
# ============================================================================
.PHONY: routed-mbist routed-extest routed-link-fault

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The top's netlist with the slice's own netlist in all eight instances, the
# testbench of the bench target without the RTL below the package, and the
# cell models that the scan shift simulation prepares. ROUTED_STAGE=3_place
# runs the placed netlists instead.
ROUTED_STAGE ?= final
ROUTED_DIR   := $(BUILD)/routed/$(ROUTED_STAGE)
ROUTED_LIST  := $(ROUTED_DIR)/routed.f
ROUTED_TOPS  := tests/routed/routed_bench.sv tests/routed/routed_link_fault.sv
ROUTED_RTL   := $(filter-out rtl/ischia_pkg.sv,$(RTL_FILES))

$(ROUTED_LIST): $(SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/$(ROUTED_STAGE).odb $(TOP_DIR)/$(ROUTED_STAGE).odb \
                $(BENCH_DESIGN) $(ROUTED_TOPS) FORCE
	mkdir -p $(@D)
	{ printf '%s\n' $(ROUTED_TOPS); \
	  $(bench_field) files | grep -v -x -F $(foreach file,$(ROUTED_RTL),-e $(file)); \
	  printf '%s\n' $(SLICE_DIR)/$(ROUTED_STAGE).v $(TOP_DIR)/$(ROUTED_STAGE).v $(SCAN_SIM_DIR)/cells.v; } > $@.new
	ls $$(cat $@.new) > /dev/null
	mv $@.new $@

# $(1) top, $(2) test, $(3) log
routed_run = $(call run_simulation,$(ROUTED_LIST),$(1),$(BENCH_SEED),+test=$(2)) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Memory BIST and interconnect test
# ----------------------------------------------------------------------------
routed-mbist routed-extest: routed-%: $(ROUTED_LIST)
	start=$$(date +%s); status=0; $(call routed_run,routed_bench,$*,$(ROUTED_DIR)/$*.log) || status=$$?; \
	grep -h 'BIST status at the end\|^interconnect test:\|^requests\|^BENCH' $(ROUTED_DIR)/$*.log; \
	echo "$* on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(ROUTED_DIR)/$*.log

# ----------------------------------------------------------------------------
# Interconnect test with a stuck link bit
# ----------------------------------------------------------------------------
# Passes only when the run fails on the faulted bit. ROUTED_FAULT_TOP=routed_bench
# runs the same test without the fault, where this target must fail.
ROUTED_FAULT_TOP ?= routed_link_fault
ROUTED_FAULT_BIT := slice 0 cw input bit 101 from slice 1 (2 hops)

routed-link-fault: $(ROUTED_LIST)
	start=$$(date +%s); status=0; \
	$(call routed_run,$(ROUTED_FAULT_TOP),extest,$(ROUTED_DIR)/link_fault.log) || status=$$?; \
	grep -h '^interconnect test:\|^BENCH' $(ROUTED_DIR)/link_fault.log; \
	grep -h -m 3 'input bit' $(ROUTED_DIR)/link_fault.log || true; \
	echo "link fault run on the $(ROUTED_STAGE) netlists: $$(( $$(date +%s) - start )) s"; \
	test $$status -ne 0 && grep -q -F '$(ROUTED_FAULT_BIT) captured' $(ROUTED_DIR)/link_fault.log || \
	  { echo "stuck bit on $(ROUTED_FAULT_BIT) not caught"; exit 1; }
