# ============================================================================
# scan.mk : scan chain checks and shift simulation
# ============================================================================
.PHONY: check-chains check-chains-top check-chains-fails scan-shift scan-shift-top

# ----------------------------------------------------------------------------
# Scan steps inside the layout stages
# ----------------------------------------------------------------------------
# Flops are swapped at the floorplan and the chains stitched at placement, so
# those stages are redone when the scan scripts change.
$(SLICE_DIR)/1_floorplan.stamp $(TOP_DIR)/1_floorplan.stamp: flow/scan/swap.tcl
$(SLICE_DIR)/3_place.stamp $(TOP_DIR)/3_place.stamp: flow/scan/stitch.tcl flow/scan/chains.tcl

SLICE_CHAINS := $(SLICE_DIR)/scan/$(SLICE)_chains.txt
TOP_CHAINS   := $(TOP_DIR)/scan/$(TOP)_chains.txt

$(SLICE_CHAINS): $(SLICE_DIR)/3_place.odb
	test -f $@

$(TOP_CHAINS): $(TOP_DIR)/3_place.odb
	test -f $@

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------
check-chains: $(SLICE_CHAINS)
	tclsh scripts/check_chains.tcl slice $<

check-chains-top: $(TOP_CHAINS)
	tclsh scripts/check_chains.tcl top $<

# The bad chains in tests/cases must be refused for both of their faults: an
# unbalanced chain and a slice chain without its end lockup.
check-chains-fails:
	mkdir -p $(BUILD)
	status=0; tclsh scripts/check_chains.tcl slice tests/cases/slice_bad_chains.txt \
	  > $(BUILD)/check_chains_fails.log || status=$$?; \
	cat $(BUILD)/check_chains_fails.log; \
	test $$status -eq 1 && \
	grep -q 'more than 5% over the shortest' $(BUILD)/check_chains_fails.log && \
	grep -q 'does not end in a lockup latch' $(BUILD)/check_chains_fails.log

ci-flow: check-chains check-chains-fails scan-shift

# ----------------------------------------------------------------------------
# Shift simulation of the placed netlists
# ----------------------------------------------------------------------------
# The kit's cell models come for RVT only and define their primitives in
# every file. A run-time copy keeps one set of primitives and adds the LVT and
# SLVT names of every cell.
SCAN_SIM_DIR := $(BUILD)/scan_shift
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
MACRO_MODELS  := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x28.sv

$(SCAN_SIM_DIR)/cells.v:
	mkdir -p $(@D)
	awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.new
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	  $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v > $(@D)/cells_R.v
	cat $(@D)/cells_R.v >> $@.new
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(@D)/cells_R.v >> $@.new; \
	done
	mv $@.new $@

# One line a chain: port bit, flops, inversion. A slice's chains sit on the
# top's port bits 8k+8 to 8k+15.
chain_table = awk -v base=$(2) '$$1 == "chain" {print base + $$2, $$6, $$10}' $(1)

# The placed netlists by default, and the routed ones with SCAN_STAGE=final
SCAN_STAGE   ?= 3_place
SCAN_RUN_DIR := $(SCAN_SIM_DIR)/$(SCAN_STAGE)

$(SCAN_RUN_DIR)/slice.table: $(SLICE_CHAINS)
	mkdir -p $(@D)
	$(call chain_table,$<,0) > $@

$(SCAN_RUN_DIR)/top.table: $(TOP_CHAINS) $(SLICE_CHAINS)
	mkdir -p $(@D)
	{ $(call chain_table,$(TOP_CHAINS),0); \
	  for slice in 0 1 2 3 4 5 6 7; do $(call chain_table,$(SLICE_CHAINS),$$((8 * slice + 8))); done; } > $@

# The shift pins and clock come from the scan part of the test-mode setup
# sequence.
$(SCAN_RUN_DIR)/slice.f: $(SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/$(SCAN_STAGE).odb $(SEQUENCE_STEPS)
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(SEQUENCE_DIR) $(SCAN_SIM_DIR)/cells.v $(MACRO_MODELS) $(SLICE_DIR)/$(SCAN_STAGE).v \
	  tests/scan/scan_flush.sv tests/scan/slice_shift_tb.sv > $@

$(SCAN_RUN_DIR)/top.f: $(SCAN_SIM_DIR)/cells.v $(SLICE_DIR)/$(SCAN_STAGE).odb $(TOP_DIR)/$(SCAN_STAGE).odb $(SEQUENCE_STEPS)
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(SEQUENCE_DIR) $(SCAN_SIM_DIR)/cells.v $(MACRO_MODELS) $(SLICE_DIR)/$(SCAN_STAGE).v \
	  $(TOP_DIR)/$(SCAN_STAGE).v tests/scan/scan_flush.sv tests/scan/top_shift_tb.sv > $@

scan-shift: $(SCAN_RUN_DIR)/slice.f $(SCAN_RUN_DIR)/slice.table
	$(call run_simulation,$<,slice_shift_tb,1,+chains=$(SCAN_RUN_DIR)/slice.table) 2>&1 | tee $(SCAN_RUN_DIR)/slice.log

scan-shift-top: $(SCAN_RUN_DIR)/top.f $(SCAN_RUN_DIR)/top.table
	$(call run_simulation,$<,top_shift_tb,1,+chains=$(SCAN_RUN_DIR)/top.table) 2>&1 | tee $(SCAN_RUN_DIR)/top.log
