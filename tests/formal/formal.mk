# ============================================================================
# formal.mk : bounded comparison of the configuration node's mutants
# ============================================================================
.PHONY: mutant-94-compare mutant-94-compare-fails

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Sign-off's mutant 94 holds the enable of the node's reply register gate
# (rtl/cfg_node.sv line 207) at 1, and the testbench does not catch it. The
# same enable held at 0 is caught, and serves to show that the comparison
# finds a difference.
FORMAL_DIR    := $(BUILD)/formal
MUTANT_LINE   := 207
MUTANT_SIGNAL := reply_load

$(FORMAL_DIR)/cfg_node_stuck_%.sv: rtl/cfg_node.sv tests/formal/make_mutant.py
	mkdir -p $(@D)
	python3 tests/formal/make_mutant.py $< $(MUTANT_LINE) $(MUTANT_SIGNAL) $* $@

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# The node is compared together with the register-ring side of the bridge,
# which drives its reply inputs in the top, and every output of both counts.
# The node enters reset through a two-stage synchronizer, so cfg_rst_n is
# held low for three cycles before the registers are reset. FORMAL_CYCLES
# counts the reset cycles too, and the depth is in half periods.
FORMAL_CYCLES       ?= 80
FORMAL_RESET_CYCLES := 3
FORMAL_DESIGN       := rtl/ischia_sync.sv rtl/cfg_bridge_cfg.sv tests/formal/clock_gate_model.sv \
                       tests/formal/cfg_node_bridge.sv
FORMAL_SOURCES      := $(FORMAL_DESIGN) rtl/cfg_node.sv tests/formal/mutant_compare.sv

# $(1) node file of the reference, $(2) node file of the mutant, $(3) folder
define formal_job
	rm -rf $(3) && mkdir -p $(3)
	printf '%s\n' \
	  "[options]" \
	  "mode bmc" \
	  "depth $$(( 2 * $(FORMAL_CYCLES) ))" \
	  "multiclock on" \
	  "[engines]" \
	  "abc bmc3" \
	  "[script]" \
	  "read_slang $(abspath $(FORMAL_DESIGN) $(1)) --top cfg_node_bridge" \
	  "hierarchy -top cfg_node_bridge" \
	  "flatten" \
	  "rename cfg_node_bridge compare_reference" \
	  "design -stash reference" \
	  "read_slang $(abspath $(FORMAL_DESIGN) $(2)) --top cfg_node_bridge" \
	  "hierarchy -top cfg_node_bridge" \
	  "flatten" \
	  "rename cfg_node_bridge compare_mutant" \
	  "design -copy-from reference compare_reference" \
	  "read_verilog -formal -sv $(abspath tests/formal/mutant_compare.sv)" \
	  "chparam -set RESET_CYCLES $(FORMAL_RESET_CYCLES) mutant_compare" \
	  "prep -top mutant_compare" \
	  "memory_map" > $(3)/compare.sby
endef

# The run's status line decides: PASS is a proof up to the depth, FAIL a
# difference, and anything else (UNKNOWN, TIMEOUT, ERROR) no answer.
# $(1) folder
formal_run = cd $(1) && timeout 900 sby -f compare.sby > compare.log 2>&1; \
             grep -h 'summary: \|DONE' compare.log | sed 's/^SBY [0-9:]* //'

mutant-94-compare: $(FORMAL_DIR)/cfg_node_stuck_1.sv $(FORMAL_SOURCES)
	$(call formal_job,rtl/cfg_node.sv,$<,$(FORMAL_DIR)/stuck_1)
	start=$$(date +%s); ( $(call formal_run,$(FORMAL_DIR)/stuck_1) ); \
	echo "mutant 94 (reply_load stuck at 1), $(FORMAL_CYCLES) cycles: $$(( $$(date +%s) - start )) s"; \
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/stuck_1/compare.log

mutant-94-compare-fails: $(FORMAL_DIR)/cfg_node_stuck_0.sv $(FORMAL_SOURCES)
	$(call formal_job,rtl/cfg_node.sv,$<,$(FORMAL_DIR)/stuck_0)
	start=$$(date +%s); ( $(call formal_run,$(FORMAL_DIR)/stuck_0) ); \
	echo "reply_load stuck at 0, $(FORMAL_CYCLES) cycles: $$(( $$(date +%s) - start )) s"; \
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/stuck_0/compare.log && \
	python3 tests/formal/first_difference.py $(FORMAL_DIR)/stuck_0/compare/engine_0/trace.vcd \
	  tests/formal/cfg_node_bridge.sv cfg_node_bridge $(FORMAL_RESET_CYCLES) \
	  mutant_compare.u_reference mutant_compare.u_mutant
