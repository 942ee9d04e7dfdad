# ============================================================================
# Makefile : synthesis, layout to GDS, views and checks
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The default is the 900 MHz part. GRADE=1ghz builds the 1.0 GHz grade of the
# same RTL in a build folder of its own, and signs it off under its own
# configurations. The constraints read the grade from the environment.
GRADE        ?=
ifeq ($(filter-out 1ghz,$(GRADE)),)
else
$(error GRADE must be empty (900 MHz) or 1ghz, not $(GRADE))
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ISCHIA_GRADE := $(GRADE)
export ISCHIA_GRADE

BUILD        := build$(if $(GRADE),/$(GRADE))
THREADS      := 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SLICE        := ischia_slice
TOP          := ischia_tl15
SLICE_DIR    := $(BUILD)/$(SLICE)
TOP_DIR      := $(BUILD)/$(TOP)

# Sign-off configurations of the grade; a run writes build/signoff/CONFIG.
SLICE_CONFIG := $(SLICE)$(GRADE_SUFFIX)
TOP_CONFIG   := $(TOP)$(GRADE_SUFFIX)

RTL_FILES    := rtl/ischia_pkg.sv $(sort $(filter-out rtl/ischia_pkg.sv,$(wildcard rtl/*.sv)))
SLICE_SDC    ?= constraints/$(SLICE).sdc
TOP_SDC      ?= constraints/$(TOP).sdc

export PLATFORM_DIR THREADS

# The tool layer's include names targets of its own, so the default is named.
.DEFAULT_GOAL := all

include tools/tools.mk

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# build/ outlives the checkout, which is laid anew with new dates, so a stage
# is redone when the content of its inputs changes, not their dates. Each
# stage has a stamp that holds the hashes of its input files and its
# settings. The stamp is rewritten only when these differ, and the stage
# depends on the stamp alone.
.PHONY: FORCE
FORCE:

stamp = mkdir -p $(@D) && \
        { sha256sum $(filter-out FORCE,$^); echo "settings $(1)"; } > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all synth slice-synth top-synth slice-floorplan slice-pdn slice-place slice-cts slice-route slice-eco \
        slice-final slice-gds slice-views top-views mode-sdc handoff handoff-sequence bump-sources check-bump-sources \
        top-floorplan top-pdn top-place top-cts top-route top-eco top-final \
        top-gds check-floorplan check-floorplan-top check-floorplan-fails equivalence early \
        ci ci-flow ci-function ci-function-slice ci-function-top \
        model bench clean hops images signoff signoff-slice signoff-top signoff-release signoff-checks scan-shift-routed flat-timing-routed

all: slice-views top-views top-gds

synth: slice-synth top-synth

# ----------------------------------------------------------------------------
# Lean hold repair
# ----------------------------------------------------------------------------
# Release 1.1 is built with LEAN_HOLD=1 (the default); LEAN_HOLD=0 builds the
# layout of release 1.0. With LEAN_HOLD=1 the clock tree stage gives the slice's late gated banks
# stronger gate cells and evens out the tree after its edits, and hold repair
# pads only the ends that miss its margin and may use the kit's HB delay
# cells. At the top, repair on estimated wires aims at 10 ps, so that the
# extracted routing keeps the 6 ps that the last repair wants.
LEAN_HOLD                   ?= 1
HOLD_DELAY_CELLS            := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
SLICE_HOLD_MARGIN_ESTIMATED := 6
TOP_HOLD_MARGIN_ESTIMATED   := 10

lean_env      = $(if $(filter 1,$(LEAN_HOLD)),TREE_REPAIR=$(TREE_REPAIR_LEAN) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS_LEAN)" \
                HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)" HOLD_MARGIN_ESTIMATED=$(1) GATE_BALANCE=1)
lean_settings = $(if $(filter 1,$(LEAN_HOLD)),lean $(HOLD_REPAIR_ARGS_LEAN) $(HOLD_DELAY_CELLS) $(1) gates)

# The setting also gives the layout run-time copies of the memories' views
# that mark them as macros. The port budgets count from the register nearest
# the mean clock arrival, and without the mark the router took the memories'
# clock pins into that mean where sign-off does not: in a trial its budgets
# hung on a memory's clock pin, and sign-off found a port hold 8.7 ps worse.
MACRO_VIEW_DIR = $(BUILD)/macro_views
lean_views     = $(if $(filter 1,$(LEAN_HOLD)),$(MACRO_VIEW_DIR)/fakeram_256x128.lib $(MACRO_VIEW_DIR)/fakeram7_64x28.lib)

$(MACRO_VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/^cell(.*) {$$/a\    is_macro_cell : true;' $< > $@.tmp
	grep -q 'is_macro_cell : true;' $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Top clock trunk
# ----------------------------------------------------------------------------
# With TOP_TRUNK=1, the default from release 1.2 on, the top's clock tree
# stage builds core_clk's trunk by script (flow/top/trunk.tcl) and the
# router's tree builder makes only the leaf trees below its taps. TOP_TRUNK=0
# keeps the router's own tree of release 1.1.
TOP_TRUNK ?= 1

trunk_inputs   = $(if $(filter 1,$(TOP_TRUNK)),flow/top/trunk.tcl flow/top/leaf_delay.tcl $(TOP_TRUNK_LAYERS))
trunk_env      = $(if $(filter 1,$(TOP_TRUNK)),TOP_TRUNK=1 TRUNK_LAYERS=$(TOP_TRUNK_LAYERS))
trunk_settings = $(if $(filter 1,$(TOP_TRUNK)),trunk)

# ----------------------------------------------------------------------------
# Ring ports of the 1.0 GHz grade
# ----------------------------------------------------------------------------
# The grade holds the slice's ring outputs to 180 ps and its inputs to 330 ps
# from the mean clock arrival. Both settings below are on with GRADE=1ghz
# alone, so that the 900 MHz part is built exactly as release 1.1.
# With WIRED_PORT_BUDGETS=1 the layout stages read the constraints again once
# their wires are estimated or extracted, so that the port budgets count from
# the same register as sign-off's. With PORT_REGISTERS=1 the clock tree stage
# gives the ring port registers SLVT, the output registers the strongest scan
# flop and fixed drivers, and clocks early those outputs that still miss.
WIRED_PORT_BUDGETS := $(if $(filter 1ghz,$(GRADE)),1,0)
PORT_REGISTERS     := $(if $(filter 1ghz,$(GRADE)),1,0)

wired_env      = $(if $(filter 1,$(WIRED_PORT_BUDGETS)),WIRED_PORT_BUDGETS=1)
wired_settings = $(if $(filter 1,$(WIRED_PORT_BUDGETS)), wired)
port_env       = $(if $(filter 1,$(PORT_REGISTERS)),PORT_REGISTERS=1)
port_settings  = $(if $(filter 1,$(PORT_REGISTERS)), ports)

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------
# With ECO=1, or SLICE_ECO=1 or TOP_ECO=1 for one level, each routed level
# is repaired in a stage of its own, 5_eco, and its finish stage reads that
# database in place of 5_route. Margins are in ps. *_ECO_PARASITICS may name
# a folder of sign-off's parasitics (SS.spef, FF.spef), which fit only when
# sign-off ran on a finish without the ECO; left empty, the stage extracts
# its own.
#
# The top ends in the ECO in both grades, with a hold margin of 12 ps. Its
# hold at input ports leans on the trunk's balance between a port budget's
# reference register and the port's own register, which sign-off's
# extraction at FF reads up to 9 ps worse than the stage's own (r28:
# scan_in[7] to the L2 stop's first chain flop, +8.7 ps here, -0.3 ps at
# sign-off; r27: scan_in[0], -0.5 ps at sign-off). The margin is 16 ps:
# with 12, flat timing across the hierarchy still found input port holds
# short at FF in both grades (r27: scan_in to u_l2_stop.fill_entry_q[20]/SI,
# -1.3 ps; r28: l2_fill_data[127], -0.004 ps), where a port's reference
# register is clocked up to 45 ps ahead of the port's own.
ECO                  ?= 0
SLICE_ECO            ?= $(ECO)
TOP_ECO              ?= 1
ECO_SETUP_MARGIN     ?= 3
ECO_HOLD_MARGIN      ?= 16
SLICE_ECO_PARASITICS ?=
TOP_ECO_PARASITICS   ?=

routed_stage = $(if $(filter 1,$(1)),5_eco,5_route)
eco_spef     = $(if $(1),$(1)/SS.spef $(1)/FF.spef)
eco_env      = LEVEL=$(1) ECO_PARASITICS=$(2) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
               ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
slice-synth:     $(SLICE_DIR)/synth/$(SLICE).v
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-pdn:       $(SLICE_DIR)/2_pdn.odb
slice-place:     $(SLICE_DIR)/3_place.odb
slice-cts:       $(SLICE_DIR)/4_cts.odb
slice-route:     $(SLICE_DIR)/5_route.odb
slice-eco:       $(SLICE_DIR)/5_eco.odb
slice-final:     $(SLICE_DIR)/final.odb
slice-gds:       $(SLICE_DIR)/$(SLICE).gds
slice-views:     $(SLICE_DIR)/views/$(SLICE).lef $(foreach corner,slow typical fast,$(SLICE_DIR)/views/$(SLICE)_$(corner).lib) \
                 $(SLICE_DIR)/$(SLICE).gds

SLICE_ENV = DESIGN=$(SLICE) RESULTS_DIR=$(SLICE_DIR) SDC_FILE=$(SLICE_SDC) \
            NETLIST=$(SLICE_DIR)/synth/$(SLICE).v MACRO_LIB_DIR=$(if $(lean_views),$(MACRO_VIEW_DIR))

$(SLICE_DIR)/synth/inputs.stamp: $(RTL_FILES) $(SLICE_SDC) tools/synth.tcl FORCE
	@$(call stamp,$(THREADS))

$(SLICE_DIR)/synth/$(SLICE).v: $(SLICE_DIR)/synth/inputs.stamp
	mkdir -p $(@D)
	DESIGN=$(SLICE) SYNTH_DIR=$(@D) SDC_FILE=$(SLICE_SDC) RTL_FILES="$(RTL_FILES)" \
	BLACKBOXES= BLOCK_LIBS= $(run_synthesis) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

$(SLICE_DIR)/1_floorplan.stamp: $(SLICE_DIR)/synth/$(SLICE).v $(SLICE_SDC) flow/common.tcl $(lean_views) \
                                flow/slice/settings.tcl flow/slice/floorplan.tcl FORCE
	@$(call stamp,$(THREADS) $(SLICE_WIDTH))

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_DIR)/1_floorplan.stamp
	$(SLICE_ENV) $(call run_layout,flow/slice/floorplan.tcl,$(SLICE_DIR)/1_floorplan.log)

$(SLICE_DIR)/2_pdn.stamp: $(SLICE_DIR)/1_floorplan.odb flow/common.tcl flow/slice/settings.tcl flow/slice/pdn.tcl FORCE
	@$(call stamp,$(THREADS))

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/2_pdn.stamp
	$(SLICE_ENV) $(call run_layout,flow/slice/pdn.tcl,$(SLICE_DIR)/2_pdn.log)

$(SLICE_DIR)/3_place.stamp: $(SLICE_DIR)/2_pdn.odb $(SLICE_SDC) flow/common.tcl flow/slice/settings.tcl \
                            flow/slice/place.tcl flow/checks.tcl tools/stage.tcl FORCE
	@$(call stamp,$(THREADS) $(PLACE_CHECKS))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.stamp
	$(SLICE_ENV) $(call run_layout_checked,flow/slice/place.tcl,$(SLICE_DIR)/3_place.log,$(SLICE_DIR)/3_place.record.json)

$(SLICE_DIR)/4_cts.stamp: $(SLICE_DIR)/3_place.odb $(SLICE_SDC) flow/common.tcl flow/scenes.tcl \
                          flow/slice/settings.tcl flow/slice/cts.tcl $(SLICE_STAGE_SETUP) $(TREE_REPAIR_LEAN) FORCE
	@$(call stamp,$(THREADS) $(SLICE_CTS_ARGS) $(call lean_settings,$(SLICE_HOLD_MARGIN_ESTIMATED))$(port_settings)$(wired_settings))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/4_cts.stamp
	$(SLICE_ENV) $(call lean_env,$(SLICE_HOLD_MARGIN_ESTIMATED)) $(port_env) $(wired_env) CTS_ARGS="$(SLICE_CTS_ARGS)" STAGE_SETUP=$(SLICE_STAGE_SETUP) \
	$(call run_layout,flow/slice/cts.tcl,$(SLICE_DIR)/4_cts.log)

$(SLICE_DIR)/5_route.stamp: $(SLICE_DIR)/4_cts.odb $(SLICE_SDC) flow/common.tcl flow/scenes.tcl \
                            flow/slice/settings.tcl flow/slice/route.tcl FORCE
	@$(call stamp,$(THREADS) $(call lean_settings,$(SLICE_HOLD_MARGIN_ESTIMATED))$(wired_settings))

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/5_route.stamp
	$(SLICE_ENV) $(call lean_env,$(SLICE_HOLD_MARGIN_ESTIMATED)) $(wired_env) $(call run_layout,flow/slice/route.tcl,$(SLICE_DIR)/5_route.log)

$(SLICE_DIR)/5_eco.stamp: $(SLICE_DIR)/5_route.odb $(call eco_spef,$(SLICE_ECO_PARASITICS)) $(SLICE_SDC) \
                          flow/common.tcl flow/scenes.tcl flow/slice/settings.tcl flow/eco.tcl FORCE
	@$(call stamp,$(THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_REPAIR_ARGS) $(call lean_settings,$(SLICE_HOLD_MARGIN_ESTIMATED)))

$(SLICE_DIR)/5_eco.odb: $(SLICE_DIR)/5_eco.stamp
	$(SLICE_ENV) $(call lean_env,$(SLICE_HOLD_MARGIN_ESTIMATED)) $(call eco_env,slice,$(SLICE_ECO_PARASITICS)) $(call run_layout,flow/eco.tcl,$(SLICE_DIR)/5_eco.log)

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/$(call routed_stage,$(SLICE_ECO)).odb $(SLICE_SDC) flow/common.tcl flow/scenes.tcl \
                          flow/slice/settings.tcl flow/slice/finish.tcl FORCE
	@$(call stamp,$(THREADS)$(wired_settings))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.stamp
	$(SLICE_ENV) $(wired_env) ROUTED_STAGE=$(call routed_stage,$(SLICE_ECO)) \
	$(call run_layout,flow/slice/finish.tcl,$(SLICE_DIR)/final.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF is streamed with the platform's layer map, and each cell's
# own layout is merged in as a cell, so that cells stay instances. The
# memories have no layout in the kit and stay empty cells.
CELL_GDS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream_gds = klayout -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
             -rd def=$(1) -rd lefs="$(CELL_LEFS) $(3)" -rd cells="$(CELL_GDS) $(4)" \
             -rd empty='fakeram.*' -rd out=$(2)

# The GDS carries no dates, so it is streamed again only when the content of
# its inputs changes.
$(SLICE_DIR)/gds.stamp: $(SLICE_DIR)/final.odb scripts/stream_gds.py FORCE
	@$(call stamp,)

$(SLICE_DIR)/$(SLICE).gds: $(SLICE_DIR)/gds.stamp
	$(call stream_gds,$(SLICE_DIR)/final.def,$@,,) > $(SLICE_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The views are timed from constraints without driving cells, which a view
# would otherwise count into every arc. ISCHIA_BLOCK_VIEWS leaves them out.
SLICE_VIEW_ENV = $(SLICE_ENV) ISCHIA_BLOCK_VIEWS=1

$(SLICE_DIR)/views/inputs.stamp: $(SLICE_DIR)/final.odb $(SLICE_SDC) flow/common.tcl flow/slice/abstract.tcl FORCE
	@$(call stamp,$(THREADS))

$(SLICE_DIR)/views/$(SLICE).lef $(SLICE_DIR)/views/$(SLICE)_slow.lib &: $(SLICE_DIR)/views/inputs.stamp
	mkdir -p $(SLICE_DIR)/views
	$(SLICE_VIEW_ENV) CORNER=slow $(call run_layout,flow/slice/abstract.tcl,$(SLICE_DIR)/views/slow.log)

$(SLICE_DIR)/views/$(SLICE)_typical.lib $(SLICE_DIR)/views/$(SLICE)_fast.lib: $(SLICE_DIR)/views/$(SLICE)_%.lib: $(SLICE_DIR)/views/inputs.stamp
	mkdir -p $(SLICE_DIR)/views
	$(SLICE_VIEW_ENV) CORNER=$* $(call run_layout,flow/slice/abstract.tcl,$(SLICE_DIR)/views/$*.log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-synth:     $(TOP_DIR)/synth/$(TOP).v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn:       $(TOP_DIR)/2_pdn.odb
top-place:     $(TOP_DIR)/3_place.odb
top-cts:       $(TOP_DIR)/4_cts.odb
top-route:     $(TOP_DIR)/5_route.odb
top-eco:       $(TOP_DIR)/5_eco.odb
top-final:     $(TOP_DIR)/final.odb
top-gds:       $(TOP_DIR)/$(TOP).gds

SLICE_VIEWS = BLOCK_LEFS=$(SLICE_DIR)/views/$(SLICE).lef BLOCK_LIBS=$(SLICE_DIR)/views/$(SLICE)_slow.lib \
              BLOCK_LIBS_FAST=$(SLICE_DIR)/views/$(SLICE)_fast.lib
TOP_ENV     = DESIGN=$(TOP) RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
              NETLIST=$(TOP_DIR)/synth/$(TOP).v $(SLICE_VIEWS) MACRO_LIB_DIR=$(if $(lean_views),$(MACRO_VIEW_DIR))

$(TOP_DIR)/synth/inputs.stamp: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl $(SLICE_DIR)/views/$(SLICE)_slow.lib FORCE
	@$(call stamp,$(THREADS))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth/inputs.stamp
	mkdir -p $(@D)
	DESIGN=$(TOP) SYNTH_DIR=$(@D) SDC_FILE=$(TOP_SDC) RTL_FILES="$(RTL_FILES)" \
	BLACKBOXES=$(SLICE) BLOCK_LIBS=$(SLICE_DIR)/views/$(SLICE)_slow.lib \
	$(run_synthesis) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

$(TOP_DIR)/1_floorplan.stamp: $(TOP_DIR)/synth/$(TOP).v $(SLICE_DIR)/views/$(SLICE).lef $(SLICE_DIR)/views/$(SLICE)_slow.lib \
                              $(TOP_SDC) flow/common.tcl $(lean_views) flow/top/settings.tcl flow/top/floorplan.tcl FORCE
	@$(call stamp,$(THREADS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp
	$(TOP_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_pdn.stamp: $(TOP_DIR)/1_floorplan.odb flow/common.tcl flow/top/settings.tcl flow/top/pdn.tcl FORCE
	@$(call stamp,$(THREADS))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.stamp
	$(TOP_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/2_pdn.log)

$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) flow/common.tcl flow/top/settings.tcl \
                          flow/top/place.tcl flow/checks.tcl tools/stage.tcl FORCE
	@$(call stamp,$(THREADS) $(TOP_LAYOUT_ALLOW) $(TOP_PLACE_CHECKS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	$(TOP_ENV) $(call run_layout_checked,flow/top/place.tcl,$(TOP_DIR)/3_place.log,$(TOP_DIR)/3_place.record.json,$(TOP_LAYOUT_ALLOW),$(TOP_PLACE_CHECKS))

TOP_STAGE_INPUTS = $(TOP_SDC) $(SLICE_DIR)/views/$(SLICE)_fast.lib flow/common.tcl flow/scenes.tcl \
                   flow/top/settings.tcl

$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.odb $(TOP_STAGE_INPUTS) flow/top/cts.tcl $(TOP_STAGE_SETUP) $(TREE_REPAIR_LEAN) \
                        $(trunk_inputs) FORCE
	@$(call stamp,$(THREADS) $(TOP_CTS_ARGS) $(call lean_settings,$(TOP_HOLD_MARGIN_ESTIMATED)) $(trunk_settings))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp
	$(TOP_ENV) $(call lean_env,$(TOP_HOLD_MARGIN_ESTIMATED)) CTS_ARGS="$(TOP_CTS_ARGS)" STAGE_SETUP=$(TOP_STAGE_SETUP) \
	$(trunk_env) $(call run_layout,flow/top/cts.tcl,$(TOP_DIR)/4_cts.log)

$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/4_cts.odb $(TOP_STAGE_INPUTS) flow/top/route.tcl FORCE
	@$(call stamp,$(THREADS) $(call lean_settings,$(TOP_HOLD_MARGIN_ESTIMATED)) $(trunk_settings))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp
	$(TOP_ENV) $(call lean_env,$(TOP_HOLD_MARGIN_ESTIMATED)) $(trunk_env) $(call run_layout,flow/top/route.tcl,$(TOP_DIR)/5_route.log)

$(TOP_DIR)/5_eco.stamp: $(TOP_DIR)/5_route.odb $(call eco_spef,$(TOP_ECO_PARASITICS)) $(TOP_STAGE_INPUTS) flow/eco.tcl FORCE
	@$(call stamp,$(THREADS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_REPAIR_ARGS) $(call lean_settings,$(TOP_HOLD_MARGIN_ESTIMATED)))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.stamp
	$(TOP_ENV) $(call lean_env,$(TOP_HOLD_MARGIN_ESTIMATED)) $(call eco_env,top,$(TOP_ECO_PARASITICS)) $(call run_layout,flow/eco.tcl,$(TOP_DIR)/5_eco.log)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(call routed_stage,$(TOP_ECO)).odb $(TOP_STAGE_INPUTS) flow/top/finish.tcl FORCE
	@$(call stamp,$(THREADS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(TOP_ENV) ROUTED_STAGE=$(call routed_stage,$(TOP_ECO)) \
	$(call run_layout,flow/top/finish.tcl,$(TOP_DIR)/final.log)

# The slices come in as cells of their own GDS.
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.odb $(SLICE_DIR)/$(SLICE).gds $(SLICE_DIR)/views/$(SLICE).lef \
                      scripts/stream_gds.py FORCE
	@$(call stamp,)

$(TOP_DIR)/$(TOP).gds: $(TOP_DIR)/gds.stamp
	$(call stream_gds,$(TOP_DIR)/final.def,$@,$(SLICE_DIR)/views/$(SLICE).lef,$(SLICE_DIR)/$(SLICE).gds) > $(TOP_DIR)/gds.log 2>&1

# ----------------------------------------------------------------------------
# Top views and hand-off
# ----------------------------------------------------------------------------
# The top's views are written like the slice's, one corner a session, each
# with the slice's view of the same corner. The top's constraints set their
# port driving cells unconditionally, so the views read a copy without them.
top-views: $(TOP_DIR)/views/$(TOP).lef $(foreach corner,slow typical fast,$(TOP_DIR)/views/$(TOP)_$(corner).lib)

$(TOP_DIR)/views/view.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_DIR)/views/inputs.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/views/view.sdc flow/common.tcl flow/top/abstract.tcl \
                               $(foreach corner,slow typical fast,$(SLICE_DIR)/views/$(SLICE)_$(corner).lib) FORCE
	@$(call stamp,$(THREADS))

TOP_VIEW_ENV = $(TOP_ENV) SDC_FILE=$(TOP_DIR)/views/view.sdc

$(TOP_DIR)/views/$(TOP).lef $(TOP_DIR)/views/$(TOP)_slow.lib &: $(TOP_DIR)/views/inputs.stamp
	$(TOP_VIEW_ENV) CORNER=slow $(call run_layout,flow/top/abstract.tcl,$(TOP_DIR)/views/slow.log)

$(TOP_DIR)/views/$(TOP)_typical.lib $(TOP_DIR)/views/$(TOP)_fast.lib: $(TOP_DIR)/views/$(TOP)_%.lib: $(TOP_DIR)/views/inputs.stamp
	$(TOP_VIEW_ENV) CORNER=$* BLOCK_LIBS=$(SLICE_DIR)/views/$(SLICE)_$*.lib \
	$(call run_layout,flow/top/abstract.tcl,$(TOP_DIR)/views/$*.log)

# ----------------------------------------------------------------------------
# Constraints resolved by mode
# ----------------------------------------------------------------------------
# The source constraints read the sign-off command's helper, which chip
# integration does not have. Each mode is read on the routed layout in a
# session of its own and written back with every value and reference pin
# resolved, so that the file reads alone.
SDC_MODES       := func shift capture mbist extest
SLICE_MODE_SDCS := $(foreach mode,$(SDC_MODES),$(SLICE_DIR)/sdc/$(SLICE)_$(mode).sdc)
TOP_MODE_SDCS   := $(foreach mode,$(SDC_MODES),$(TOP_DIR)/sdc/$(TOP)_$(mode).sdc)

mode-sdc: $(SLICE_MODE_SDCS) $(TOP_MODE_SDCS)

$(SLICE_DIR)/sdc/inputs.stamp: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/common.tcl \
                               flow/scenes.tcl scripts/write_mode_sdc.tcl FORCE
	@$(call stamp,)

$(SLICE_MODE_SDCS): $(SLICE_DIR)/sdc/$(SLICE)_%.sdc: $(SLICE_DIR)/sdc/inputs.stamp
	$(SLICE_ENV) SIGNOFF_MODE=$* MODE_SDC=$@ $(call run_layout,scripts/write_mode_sdc.tcl,$(@D)/$*.log) > /dev/null

$(TOP_DIR)/sdc/inputs.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(SLICE_DIR)/views/$(SLICE).lef \
                             $(SLICE_DIR)/views/$(SLICE)_slow.lib $(SLICE_DIR)/views/$(SLICE)_fast.lib flow/common.tcl \
                             flow/scenes.tcl scripts/write_mode_sdc.tcl FORCE
	@$(call stamp,)

$(TOP_MODE_SDCS): $(TOP_DIR)/sdc/$(TOP)_%.sdc: $(TOP_DIR)/sdc/inputs.stamp
	$(TOP_ENV) SIGNOFF_MODE=$* MODE_SDC=$@ $(call run_layout,scripts/write_mode_sdc.tcl,$(@D)/$*.log) > /dev/null

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# What chip integration receives for each level: GDS, LEF, timing views at
# three corners, the routed netlist, the sign-off run's parasitics of every
# extraction corner, scan chains and the resolved constraints of every mode.
# The sign-off configurations and the test-mode setup sequence come once.
# The slice's files come along because the top's netlist and GDS instantiate
# the slice. Every copy is listed with the step that made it, and the
# manifest is refused when a layout, view or source constraint file differs
# from what the level's last sign-off run read.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_SOURCES := $(BUILD)/handoff_sources.tsv
HANDOFF_RUN     ?=
TEST_SEQUENCE   ?= $(SEQUENCE)
VIEW_CORNERS    := slow typical fast

HANDOFF_CONFIGS = $(foreach config,$(SLICE_CONFIG) $(TOP_CONFIG),signoff/$(config).toml signoff/$(config).limits.toml)

handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && printf '%s\t%s\t%s\n' $(2) $(1) '$(3)' >> $(HANDOFF_SOURCES)

# $(1) level, $(2) its build folder, $(3) its sign-off run, $(4) prefix of its make targets,
# $(5) its sign-off configuration
define handoff_level
	$(call handoff_copy,$(2)/$(1).gds,$(1).gds,make $(4)-gds $(2)/gds.log)
	$(call handoff_copy,$(2)/views/$(1).lef,$(1).lef,make $(4)-views $(2)/views/slow.log)
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_copy,$(2)/views/$(1)_$(corner).lib,$(1)_$(corner).lib,make $(4)-views $(2)/views/$(corner).log) && ) true
	$(call handoff_copy,$(2)/final.v,$(1).v,make $(4)-final $(2)/final.log)
	$(if $(wildcard $(3)/parasitics/*.spef),,$(error no parasitics in $(3)/parasitics: run the sign-off of $(1) first))
	$(foreach spef,$(wildcard $(3)/parasitics/*.spef),$(call handoff_copy,$(spef),$(1)_$(notdir $(spef)),signoff run signoff/$(5).toml $(3)/report.json) && ) true
	$(call handoff_copy,$(2)/scan/$(1)_chains.txt,$(1)_chains.txt,make $(4)-place $(2)/3_place.log)
	$(foreach mode,$(SDC_MODES),$(call handoff_copy,$(2)/sdc/$(1)_$(mode).sdc,$(1)_$(mode).sdc,make mode-sdc $(2)/sdc/$(mode).log) && ) true
endef

handoff-sequence:
	@test -n "$(TEST_SEQUENCE)" || { echo "handoff: name the test-mode setup sequence with TEST_SEQUENCE=FILE"; exit 1; }
	@test -f "$(TEST_SEQUENCE)" || { echo "handoff: TEST_SEQUENCE $(TEST_SEQUENCE) does not exist"; exit 1; }

handoff: handoff-sequence check-sequence slice-views top-views $(TOP_DIR)/$(TOP).gds mode-sdc \
         $(SLICE_DIR)/scan/$(SLICE)_chains.txt $(TOP_DIR)/scan/$(TOP)_chains.txt
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SOURCES) && mkdir -p $(HANDOFF_DIR)/signoff
	$(call handoff_level,$(SLICE),$(SLICE_DIR),$(SLICE_SIGNOFF),slice,$(SLICE_CONFIG))
	$(call handoff_level,$(TOP),$(TOP_DIR),$(TOP_SIGNOFF),top,$(TOP_CONFIG))
	$(foreach config,$(HANDOFF_CONFIGS),$(call handoff_copy,$(config),$(config),committed) && ) true
	$(call handoff_copy,$(TEST_SEQUENCE),$(notdir $(TEST_SEQUENCE)),supplied as TEST_SEQUENCE)
	$(MAKE) --no-print-directory check-mode-sdc
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES) --run '$(HANDOFF_RUN)' \
	  --signoff $(SLICE_SIGNOFF)/report.json --signoff $(TOP_SIGNOFF)/report.json
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF_DIR)/MANIFEST

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
CELL_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
check_floorplan = LEF_FILES="$(CELL_LEFS) $(3)" DEF_FILE=$(2) LEVEL=$(1) \
                  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: $(SLICE_DIR)/3_place.odb
	$(call check_floorplan,slice,$(SLICE_DIR)/3_place.def,)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(call check_floorplan,top,$(TOP_DIR)/3_place.def,$(SLICE_DIR)/views/$(SLICE).lef)

# The bad floorplan in tests/cases must be refused: this target passes only
# when the check fails on it.
check-floorplan-fails:
	! $(call check_floorplan,slice,tests/cases/slice_bad_floorplan.def,)

# ----------------------------------------------------------------------------
# Flat timing of the ring hops
# ----------------------------------------------------------------------------
# Every hop of both directions, from the placed top and each slice's own
# placed netlist and wires, against the hop budget.
hops: $(TOP_DIR)/hops.rpt

$(TOP_DIR)/hops.stamp: $(TOP_DIR)/3_place.odb $(SLICE_DIR)/3_place.odb $(TOP_SDC) scripts/hop_timing.tcl FORCE
	@$(call stamp,$(THREADS))

$(TOP_DIR)/hops.rpt: $(TOP_DIR)/hops.stamp
	TOP_DIR=$(TOP_DIR) SLICE_DIR=$(SLICE_DIR) SDC_FILE=$(TOP_SDC) HOP_REPORT=$@ \
	$(call run_layout,scripts/hop_timing.tcl,$(TOP_DIR)/hops.log) > /dev/null
	cat $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# A placement density map of each level over its macros and pins, 400 pixels
# tall for the slice and 300 for the top strip.
layout_image = LEF_FILES="$(CELL_LEFS) $(3)" DEF_FILE=$(2) IMAGE_FILE=$(1) IMAGE_HEIGHT=$(4) IMAGE_MODE=$(5) \
               QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_image.tcl > /dev/null

# The routed pictures head the README; the placement density maps go with
# the run records. The 1.0 GHz grade's pictures carry the suffix _1ghz.
images: doc/images/$(SLICE)$(GRADE_SUFFIX).png doc/images/$(TOP)$(GRADE_SUFFIX).png runs/images/$(SLICE)$(GRADE_SUFFIX)_density.png runs/images/$(TOP)$(GRADE_SUFFIX)_density.png

doc/images/$(SLICE)$(GRADE_SUFFIX).png: $(SLICE_DIR)/final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	$(call layout_image,$@,$(SLICE_DIR)/final.def,,400,routed)

doc/images/$(TOP)$(GRADE_SUFFIX).png: $(TOP_DIR)/final.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	$(call layout_image,$@,$(TOP_DIR)/final.def,$(SLICE_DIR)/views/$(SLICE).lef,300,routed)

runs/images/$(SLICE)$(GRADE_SUFFIX)_density.png: $(SLICE_DIR)/3_place.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	$(call layout_image,$@,$(SLICE_DIR)/3_place.def,,400,density)

runs/images/$(TOP)$(GRADE_SUFFIX)_density.png: $(TOP_DIR)/3_place.odb scripts/layout_image.tcl
	mkdir -p $(@D)
	$(call layout_image,$@,$(TOP_DIR)/3_place.def,$(SLICE_DIR)/views/$(SLICE).lef,300,density)

# ----------------------------------------------------------------------------
# Equivalence of the placed slice with its RTL
# ----------------------------------------------------------------------------
equivalence: $(SLICE_DIR)/3_place.odb
	$(call run_equivalence,$(SLICE),$(SLICE_DIR)/3_place.v,$(SLICE_DIR)/equivalence,$(SLICE_DIR)/synth/stages,'core_clk',scan_en: 0,scan_out)

# ----------------------------------------------------------------------------
# Sign-off's early checks on each level
# ----------------------------------------------------------------------------
early: $(SLICE_DIR)/3_place.odb $(TOP_DIR)/synth/$(TOP).v slice-views
	signoff run signoff/$(SLICE_CONFIG).toml --early $(SLICE_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early-$(SLICE)
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP_DIR)/synth/$(TOP).v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early-$(TOP)

# ----------------------------------------------------------------------------
# Whole sign-off of each level
# ----------------------------------------------------------------------------
# One run at a time: a level's run takes most of the machine's memory. The
# top's run reads the slice's last one for its levels check.
# The cores of a sign-off run are its own setting: they change no built file.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)

signoff-slice: slice-views
	signoff run signoff/$(SLICE_CONFIG).toml --record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: top-gds check-bump-sources
	signoff run signoff/$(TOP_CONFIG).toml --record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# A release run applies the release bars and compares its figures with the
# committed record, so it follows a recorded `make signoff` and records
# nothing itself. The slice goes first: the top counts its power.
signoff-release: slice-views top-gds check-bump-sources
	signoff run signoff/$(SLICE_CONFIG).toml --release -j $(SIGNOFF_JOBS)
	signoff run signoff/$(TOP_CONFIG).toml --release -j $(SIGNOFF_JOBS)

# The top's bump list follows the die: the configuration must hold what the
# generator writes for this floorplan. After a change of outline, run
# `make bump-sources` and commit the configuration.
bump-sources: $(TOP_DIR)/1_floorplan.odb
	python3 scripts/bump_sources.py signoff/$(TOP_CONFIG).toml $(TOP_DIR)/1_floorplan.log

check-bump-sources: $(TOP_DIR)/1_floorplan.odb
	mkdir -p $(CHECKS_DIR)
	cp signoff/$(TOP_CONFIG).toml $(CHECKS_DIR)/bumps.toml
	python3 scripts/bump_sources.py $(CHECKS_DIR)/bumps.toml $(TOP_DIR)/1_floorplan.log
	cmp -s signoff/$(TOP_CONFIG).toml $(CHECKS_DIR)/bumps.toml || \
	  { echo "signoff/$(TOP_CONFIG).toml does not hold the bumps of this floorplan: run make bump-sources"; exit 1; }

# The project's own checks follow on the routed netlists and the sign-off
# output. Each runs even when another fails (make -k), and any failure fails
# the whole target.
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) -k signoff-checks

signoff-checks: check-floorplan check-floorplan-top check-chains check-chains-top check-vt check-ir-sum \
                xcheck-netlist routed-mbist routed-mbist-one-fault routed-extest routed-link-fault routed-sequence-fails \
                scan-shift-routed flat-timing-routed check-reset-assertion
	@echo "own checks on the routed netlists: all passed"

scan-shift-routed:
	$(MAKE) scan-shift scan-shift-top SCAN_STAGE=final

flat-timing-routed:
	$(MAKE) flat-timing FLAT_STAGE=routed

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The flow and the function runs of the two levels share no file, so make ci
# runs them side by side in three jobs, and prints each job's output whole
# when it ends. The function runs are started first and hold two jobs, so the
# flow takes one step at a time. Each part runs to its end even when another
# fails (-k), and any failure fails make ci.
#
# The cores are shared out by sign-off's -j, which changes no result. The
# flow keeps THREADS, so that its stamps and databases are those that make
# builds; one step at a time, it uses about two cores. The top's mutants take
# longest, so its run gets the most.
CI_CHECKS     := lock,design,bench,coverage,mutants
CI_FLOW_JOBS  ?= 2
CI_SLICE_JOBS ?= 2
CI_TOP_JOBS   ?= 4
CI_START      ?=

ci_time = $(if $(CI_START),@echo "$(1) ended after $$(( $$(date +%s) - $(CI_START) )) s")

ci:
	$(MAKE) --no-print-directory -j3 -k --output-sync=target CI_START=$$(date +%s) \
	  ci-function-slice ci-function-top ci-flow

ci-flow: SIGNOFF_JOBS = $(CI_FLOW_JOBS)
ci-flow: slice-place check-floorplan check-floorplan-fails equivalence early mutant-94-compare mutant-94-compare-fails
	$(call ci_time,ci-flow)

# Sign-off's function checks of each level, coverage and mutants included.
# Each run gets its own folder, since a run empties the one it writes.
ci-function: ci-function-slice ci-function-top

ci-function-slice:
	signoff run signoff/$(SLICE_CONFIG).toml --only $(CI_CHECKS) -j $(CI_SLICE_JOBS) --out $(BUILD)/signoff/ci-$(SLICE)
	$(call ci_time,ci-function-slice)

ci-function-top:
	signoff run signoff/$(TOP_CONFIG).toml --only $(CI_CHECKS) -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci-$(TOP)
	$(call ci_time,ci-function-top)

# ----------------------------------------------------------------------------
# Protocol models and testbench
# ----------------------------------------------------------------------------
MODEL_FRAGMENTS := $(wildcard models/*.mk)
ifneq ($(MODEL_FRAGMENTS),)
include $(MODEL_FRAGMENTS)
else
model:
	@echo "no protocol model fragment in models/"
	@false
endif

# The testbench, its files and its tests are those that the design file of
# the top names for sign-off.
BENCH_DESIGN := designs/$(TOP).json
BENCH_SEED   ?= 1
bench_field   = python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); \
                macros = [m["model"] for m in d["macros"] if "model" in m]; \
                files = d["files"] + macros + [f for p in d["bench"]["files"] for f in sorted(glob.glob(p))]; \
                print({"top": d["bench"]["top"], "files": "\n".join(files), "tests": " ".join(d["bench"]["plusargs"])}[sys.argv[2]])' $(BENCH_DESIGN)

# The functional clock gates instantiate the kit's ICG cell, whose model
# comes from the kit's cell models (sign-off supplies kit cells itself).
BENCH_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/bench/bench.f: $(BENCH_DESIGN)
	mkdir -p $(@D)
	$(bench_field) files > $@
	printf '%s\n' $(BENCH_CELL_MODELS) >> $@

bench: $(BUILD)/bench/bench.f
	for test in $$($(bench_field) tests); do \
	  echo "=== $$test"; \
	  $(call run_simulation,$<,$$($(bench_field) top),$(BENCH_SEED),$$test) || exit 1; \
	done 2>&1 | tee $(BUILD)/bench/bench.log

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
include tests/sequence/sequence.mk
include flow/scan/scan.mk
include scripts/checks.mk
include tests/routed/routed.mk
include tests/formal/formal.mk
include tests/l2_stop/l2_stop.mk

clean:
	rm -rf $(BUILD)/$(SLICE) $(BUILD)/$(TOP) $(BUILD)/bench
