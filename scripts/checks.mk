# ============================================================================
# checks.mk : own checks of what sign-off does not measure
# ============================================================================
.PHONY: flat-timing flat-timing-fails flat-timing-session-fails check-mode-sdc check-mode-sdc-fails handoff-manifest-fails \
        check-vt check-vt-fails check-ir-sum check-ir-sum-fails xcheck xcheck-rtl xcheck-netlist xcheck-fails

# Each level's last sign-off run, and the folder of these checks' output
SLICE_SIGNOFF ?= build/signoff/$(SLICE_CONFIG)
TOP_SIGNOFF   ?= build/signoff/$(TOP_CONFIG)
CHECKS_DIR    := $(BUILD)/checks

# The final netlist of a level's sign-off run, or else its placed netlist
level_netlist = $(firstword $(wildcard $(1)/layout/final.v) $(2)/3_place.v)

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# One session per mode and corner, as sign-off times each level. A level
# without sign-off output is read from its placement, which the summary
# marks as an estimate. FLAT_STAGE=routed refuses that. A register may be
# left untimed only when the file FLAT_UNTIMED names it, with its reason.
FLAT_MODES   := func shift capture mbist extest
FLAT_CORNERS := SS FF
FLAT_STAGE   ?= any
FLAT_UNTIMED ?=
FLAT_DIR     := $(CHECKS_DIR)/flat_timing
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))
FLAT_ENV      = SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_DIR=$(SLICE_DIR) \
                TOP_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) FLAT_STAGE=$(FLAT_STAGE) FLAT_UNTIMED_LIST=$(FLAT_UNTIMED)

flat_session = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3).rpt \
               $(call run_layout,scripts/flat_timing.tcl,$(3).log) > $(3).out 2>&1

flat-timing: THREADS = 4
flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    stem=$(FLAT_DIR)/$${mode}_$$corner; \
	    $(call flat_session,$$mode,$$corner,$$stem) || { tail -n 5 $$stem.out; exit 1; }; \
	  done; \
	done
	tclsh scripts/flat_timing_summary.tcl $(FLAT_DIR)/summary.rpt $(FLAT_REPORTS)

# These faults must be refused: a session report cut short with a negative
# hop, a report with untimed registers and with clock gates still held in
# a test mode, a report whose hold miss was rounded to -0.0 ps (r28's func
# FF session as the script of release 1.2 wrote it), and a session with
# neither sign-off output nor placement.
flat-timing-fails:
	mkdir -p $(CHECKS_DIR)/fails
	status=0; tclsh scripts/flat_timing_summary.tcl $(CHECKS_DIR)/fails/flat_summary.rpt tests/cases/flat_timing_cut.rpt \
	  > $(CHECKS_DIR)/fails/flat_summary.log || status=$$?; \
	cat $(CHECKS_DIR)/fails/flat_summary.log; \
	test $$status -eq 1 && \
	grep -q 'cut short, no end line' $(CHECKS_DIR)/fails/flat_summary.log && \
	grep -q 'setup slack -42.5 ps on the cw hop u_slice5 to u_client2' $(CHECKS_DIR)/fails/flat_summary.log
	status=0; tclsh scripts/flat_timing_summary.tcl $(CHECKS_DIR)/fails/flat_untimed_summary.rpt tests/cases/flat_timing_untimed.rpt \
	  > $(CHECKS_DIR)/fails/flat_untimed_summary.log || status=$$?; \
	grep FAIL $(CHECKS_DIR)/fails/flat_untimed_summary.log; \
	test $$status -eq 1 && \
	grep -q 'untimed registers not in the expected list' $(CHECKS_DIR)/fails/flat_untimed_summary.log && \
	grep -q '0 of 667 clock gate SE pins free with test_mode at 1' $(CHECKS_DIR)/fails/flat_untimed_summary.log
	status=0; tclsh scripts/flat_timing_summary.tcl $(CHECKS_DIR)/fails/flat_rounded_summary.rpt tests/cases/flat_timing_rounded_hold.rpt \
	  > $(CHECKS_DIR)/fails/flat_rounded_summary.log || status=$$?; \
	grep 'WNS' $(CHECKS_DIR)/fails/flat_rounded_summary.log; \
	test $$status -eq 1 && \
	grep -q 'hold WNS -0.0 ps, TNS -0.0 ps in mode func at FF' $(CHECKS_DIR)/fails/flat_rounded_summary.log
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(CHECKS_DIR)/fails/flat_timing \
	  SLICE_SIGNOFF=tests/cases SLICE_DIR=tests/cases > $(CHECKS_DIR)/fails/flat_session.log 2>&1 || status=$$?; \
	tail -n 3 $(CHECKS_DIR)/fails/flat_session.log; \
	test $$status -ne 0 && grep -q 'no sign-off output of ischia_slice' $(CHECKS_DIR)/fails/flat_session.log

# A session must stop on registers that no clock reaches. The case cuts the
# arc of every clock gate. It reads the routed levels, so it runs outside CI.
FLAT_STOPPED := $(CHECKS_DIR)/fails/flat_gates_stopped

flat-timing-session-fails: THREADS = 4
flat-timing-session-fails: TOP_SDC = tests/cases/flat_gates_stopped.sdc
flat-timing-session-fails:
	mkdir -p $(CHECKS_DIR)/fails
	status=0; $(call flat_session,func,SS,$(FLAT_STOPPED)) || status=$$?; \
	tail -n 2 $(FLAT_STOPPED).out; \
	test $$status -ne 0 && \
	grep -q 'registers untimed in mode func at SS' $(FLAT_STOPPED).out && \
	grep -q '^untimed registers [1-9]' $(FLAT_STOPPED).rpt

# ----------------------------------------------------------------------------
# Hand-off constraints read alone
# ----------------------------------------------------------------------------
# Each resolved SDC in the hand-off is read in a fresh timer session with the
# hand-off's netlist, the kit's SS libraries and, at the top, the slice's slow
# view. It must read without a warning and give a timed path.
MODE_SDC_DIR := $(CHECKS_DIR)/mode_sdc
read_mode_sdc = DESIGN=$(1) NETLIST=$(2) MODE_SDC=$(3) BLOCK_LIBS="$(4)" \
                sta -no_init -no_splash -exit scripts/read_mode_sdc.tcl > $(5) 2>&1; \
                grep -E '^(PASS|FAIL):' $(5) || tail -n 3 $(5); grep -q '^PASS:' $(5)

check-mode-sdc:
	mkdir -p $(MODE_SDC_DIR)
	status=0; \
	for mode in $(SDC_MODES); do \
	  $(call read_mode_sdc,$(SLICE),$(HANDOFF_DIR)/$(SLICE).v,$(HANDOFF_DIR)/$(SLICE)_$$mode.sdc,,$(MODE_SDC_DIR)/$(SLICE)_$$mode.log) || status=1; \
	  $(call read_mode_sdc,$(TOP),$(HANDOFF_DIR)/$(TOP).v,$(HANDOFF_DIR)/$(TOP)_$$mode.sdc,$(HANDOFF_DIR)/$(SLICE)_slow.lib,$(MODE_SDC_DIR)/$(TOP)_$$mode.log) || status=1; \
	done; \
	exit $$status

# Constraints that still source the sign-off helper must be refused.
check-mode-sdc-fails:
	mkdir -p $(CHECKS_DIR)/fails
	! { $(call read_mode_sdc,sdc_helper_case,tests/cases/sdc_helper_case.v,tests/cases/sdc_sources_helper.sdc,,$(CHECKS_DIR)/fails/mode_sdc.log); }
	grep -q 'sources /opt/signoff/sdc.tcl, which chip integration does not have' $(CHECKS_DIR)/fails/mode_sdc.log

# The manifest must be refused for a hand-off file that no step made and for
# constraints that differ from what the sign-off run read.
MANIFEST_CASE := $(CHECKS_DIR)/fails/handoff

handoff-manifest-fails:
	rm -rf $(MANIFEST_CASE) && mkdir -p $(MANIFEST_CASE)
	cp tests/cases/sdc_helper_case.v tests/cases/sdc_sources_helper.sdc $(MANIFEST_CASE)/
	printf 'sdc_helper_case.v\ttests/cases/sdc_helper_case.v\tcommitted\n' > $(MANIFEST_CASE).tsv
	status=0; python3 scripts/handoff_manifest.py --folder $(MANIFEST_CASE) --sources $(MANIFEST_CASE).tsv \
	  --signoff tests/cases/signoff_report_stale.json > $(MANIFEST_CASE).log 2>&1 || status=$$?; \
	cat $(MANIFEST_CASE).log; \
	test $$status -eq 1 && \
	grep -q 'sdc_sources_helper.sdc is in the hand-off but no step is recorded' $(MANIFEST_CASE).log && \
	grep -q 'constraints/ischia_slice.sdc differs from what the sign-off run' $(MANIFEST_CASE).log

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
check-vt:
	tclsh scripts/check_vt.tcl $(SLICE) $(call level_netlist,$(SLICE_SIGNOFF),$(SLICE_DIR))
	tclsh scripts/check_vt.tcl $(TOP) $(call level_netlist,$(TOP_SIGNOFF),$(TOP_DIR))

check-vt-fails:
	mkdir -p $(CHECKS_DIR)/fails
	status=0; tclsh scripts/check_vt.tcl $(SLICE) tests/cases/slice_vt_over.v > $(CHECKS_DIR)/fails/vt.log || status=$$?; \
	cat $(CHECKS_DIR)/fails/vt.log; \
	test $$status -eq 1 && grep -q 'SLVT share 40.00% is over' $(CHECKS_DIR)/fails/vt.log

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------
check-ir-sum:
	python3 scripts/check_ir_sum.py $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

check-ir-sum-fails:
	mkdir -p $(CHECKS_DIR)/fails
	status=0; python3 scripts/check_ir_sum.py tests/cases/ir_report_slice.json tests/cases/ir_report_no_vss.json \
	  > $(CHECKS_DIR)/fails/ir_sum.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/fails/ir_sum.log; \
	test $$status -eq 1 && grep -q 'no drop figure for VSS' $(CHECKS_DIR)/fails/ir_sum.log

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# The RTL always, and netlists when XCHECK_NETLISTS names them (the slice's,
# then the top's). The netlist run takes the kit's cell models as the scan
# shift simulation prepares them.
XCHECK_DIR    := $(CHECKS_DIR)/xcheck
XCHECK_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x28.sv
XCHECK_CELLS  := $(BUILD)/scan_shift/cells.v
XCHECK_NETLISTS ?=

xcheck_run = $(call run_simulation,$(1),xcheck_tb,1,) 2>&1 | tee $(2) && grep -q '^xcheck: PASS' $(2)

xcheck: xcheck-rtl $(if $(XCHECK_NETLISTS),xcheck-netlist)

xcheck-rtl:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(XCHECK_MACROS) $(BENCH_CELL_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	$(call xcheck_run,$(XCHECK_DIR)/rtl.f,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: XCHECK_NETLISTS := $(or $(XCHECK_NETLISTS),$(call level_netlist,$(SLICE_SIGNOFF),$(SLICE_DIR)) \
                                       $(call level_netlist,$(TOP_SIGNOFF),$(TOP_DIR)))
xcheck-netlist: $(XCHECK_CELLS)
	mkdir -p $(XCHECK_DIR)
	ls $(XCHECK_NETLISTS) > /dev/null
	printf '%s\n' $(XCHECK_CELLS) $(XCHECK_MACROS) $(XCHECK_NETLISTS) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	$(call xcheck_run,$(XCHECK_DIR)/netlist.f,$(XCHECK_DIR)/netlist.log)

# A top whose client2_req_ready is never reset must be refused.
xcheck-fails:
	mkdir -p $(CHECKS_DIR)/fails
	printf '%s\n' tests/cases/xcheck_unreset_top.sv tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/fails/xcheck.f
	status=0; $(call run_simulation,$(CHECKS_DIR)/fails/xcheck.f,xcheck_tb,1,) > $(CHECKS_DIR)/fails/xcheck.log 2>&1 \
	  || status=$$?; \
	cat $(CHECKS_DIR)/fails/xcheck.log; \
	test $$status -ne 0 && grep -q 'client2_req_ready unknown' $(CHECKS_DIR)/fails/xcheck.log && \
	! grep -q 'client0_req_ready unknown' $(CHECKS_DIR)/fails/xcheck.log

ci-flow: xcheck-rtl flat-timing-fails check-mode-sdc-fails handoff-manifest-fails check-vt-fails check-ir-sum-fails xcheck-fails

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Cells of each routed level by design unit, for the specification. Anonymous
# and layout-added cells go to the unit of the named cells they drive.
.PHONY: cells-by-unit

UNIT_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))

cells-by-unit:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cells_by_unit.py $(SLICE_DIR)/final.v --lef $(CELL_LEFS) --liberty $(UNIT_LIBERTY) \
	  --output $(CHECKS_DIR)/cells_by_unit_$(SLICE).rst
	python3 scripts/cells_by_unit.py $(TOP_DIR)/final.v --lef $(CELL_LEFS) $(SLICE_DIR)/views/$(SLICE).lef \
	  --liberty $(UNIT_LIBERTY) --output $(CHECKS_DIR)/cells_by_unit_$(TOP).rst

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
# Hold buffers of each routed level by the path that they serve, for the run
# records.
.PHONY: hold-buffers

hold-buffers:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_buffers.py $(SLICE_DIR)/final.v --lef $(CELL_LEFS) \
	  --output $(CHECKS_DIR)/hold_buffers_$(SLICE).txt --list $(CHECKS_DIR)/hold_buffers_$(SLICE).tsv
	python3 scripts/hold_buffers.py $(TOP_DIR)/final.v --lef $(CELL_LEFS) $(SLICE_DIR)/views/$(SLICE).lef \
	  --output $(CHECKS_DIR)/hold_buffers_$(TOP).txt --list $(CHECKS_DIR)/hold_buffers_$(TOP).tsv

# ----------------------------------------------------------------------------
# Clock balance of the top at SS
# ----------------------------------------------------------------------------
# Slice clock pins within 10 ps of one another, and each top stop's ring
# registers within 10 ps of the slices beside it (pin plus the slice's own
# insertion, from the slice's sign-off run). BALANCE_STAGE is 4_cts, 5_route
# or final; the routed stages are timed on their extracted wires, or on
# BALANCE_SPEF where it names a sign-off run's SS.spef of the same layout.
.PHONY: clock-balance clock-balance-fails trunk-report

BALANCE_STAGE ?= final
BALANCE_SPEF  ?=
BALANCE_DIR   := $(CHECKS_DIR)/clock_balance
balance_env    = $(TOP_ENV) SLICE_REPORT=$(SLICE_SIGNOFF)/report.json BALANCE_STAGE=$(1) \
                 BALANCE_REPORT=$(BALANCE_DIR)/$(2).rpt BALANCE_EDIT=$(3) BALANCE_SPEF=$(BALANCE_SPEF)

clock-balance:
	mkdir -p $(BALANCE_DIR)
	$(call balance_env,$(BALANCE_STAGE),$(BALANCE_STAGE),) \
	$(call run_layout,scripts/clock_balance.tcl,$(BALANCE_DIR)/$(BALANCE_STAGE).log) > /dev/null \
	  || { cat $(BALANCE_DIR)/$(BALANCE_STAGE).rpt; exit 1; }
	cat $(BALANCE_DIR)/$(BALANCE_STAGE).rpt

# Trunk arrivals buffer by buffer and at each slice pin, for the run records.
# TRUNK_SPEF names the parasitics, a sign-off run's SS.spef of the same layout.
TRUNK_SPEF ?= $(TOP_SIGNOFF)/parasitics/SS.spef

trunk-report:
	mkdir -p $(BALANCE_DIR)
	$(TOP_ENV) TRUNK_STAGE=$(BALANCE_STAGE) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_REPORT=$(BALANCE_DIR)/trunk_$(BALANCE_STAGE).rpt \
	$(call run_layout,scripts/trunk_report.tcl,$(BALANCE_DIR)/trunk_$(BALANCE_STAGE).log) > /dev/null
	cat $(BALANCE_DIR)/trunk_$(BALANCE_STAGE).rpt

# A tap held back must be refused: the case puts two buffers in front
# of one slice's clock pin, in the session alone.
clock-balance-fails:
	mkdir -p $(BALANCE_DIR)
	status=0; $(call balance_env,$(BALANCE_STAGE),skewed_tap,tests/cases/clock_skewed_tap.tcl) \
	  $(call run_layout,scripts/clock_balance.tcl,$(BALANCE_DIR)/skewed_tap.log) > /dev/null || status=$$?; \
	cat $(BALANCE_DIR)/skewed_tap.rpt; \
	test $$status -eq 1 && grep -q '^slice pin spread .*: FAIL' $(BALANCE_DIR)/skewed_tap.rpt && \
	grep -q '^clock balance: FAIL' $(BALANCE_DIR)/skewed_tap.rpt

# ----------------------------------------------------------------------------
# Assertion of the register-ring reset
# ----------------------------------------------------------------------------
# This check stands in for sign-off's crossing check of cfg_rst_n's
# assertion, which cannot take a reset that enters through a synchronizer
# but is released by the pin itself. With the node's synchronized reset
# still high, the pin must reach no register, latch or clock gate of the
# top but the first stage of u_cfg_node.u_reset_sync.
.PHONY: check-reset-assertion check-reset-assertion-fails

ci-flow: check-reset-assertion check-reset-assertion-fails

RESET_CHECK_DIR     := $(CHECKS_DIR)/reset_assertion
RESET_CHECK_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

# $(1) folder, $(2) further options
reset_check = python3 scripts/check_reset_assertion.py designs/$(TOP).json --folder $(1) \
              $(addprefix --liberty ,$(RESET_CHECK_LIBERTY)) $(2) > $(1)/check.log 2>&1

check-reset-assertion:
	rm -rf $(RESET_CHECK_DIR) && mkdir -p $(RESET_CHECK_DIR)
	status=0; $(call reset_check,$(RESET_CHECK_DIR),) || status=$$?; \
	cat $(RESET_CHECK_DIR)/check.log; \
	test $$status -eq 0 && grep -q '^reset assertion: PASS' $(RESET_CHECK_DIR)/check.log

# The node of release 1.2 must be refused: its frame decode takes the pin
# itself, which reaches the access state and the access registers' gate.
RESET_BAD_DIR   := $(CHECKS_DIR)/fails/reset_assertion
RESET_BAD_PATCH := tests/cases/cfg_node_raw_reset_decode.patch

check-reset-assertion-fails:
	rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	patch -s -o $$(realpath $(RESET_BAD_DIR))/cfg_node.sv rtl/cfg_node.sv $(RESET_BAD_PATCH)
	status=0; $(call reset_check,$(RESET_BAD_DIR),--source rtl/cfg_node.sv=$(RESET_BAD_DIR)/cfg_node.sv) \
	  || status=$$?; \
	cat $(RESET_BAD_DIR)/check.log; \
	test $$status -eq 1 && \
	grep -q '^reset assertion: FAIL, cfg_rst_n reaches [0-9]* loads other than the first stage' $(RESET_BAD_DIR)/check.log && \
	grep -q '^  register u_cfg_node.access_state_q .* from cfg_rst_n > u_cfg_node.frame_valid' $(RESET_BAD_DIR)/check.log && \
	grep -q '^  cell u_cfg_node.u_access_gate.u_icg .* pin ENA .* > u_cfg_node.accept$$' $(RESET_BAD_DIR)/check.log
