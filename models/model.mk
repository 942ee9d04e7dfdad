# ============================================================================
# model.mk : protocol model checking targets
# ============================================================================

MODEL_SRC     := models
MODEL_OUT     := build/models
MODEL_THREADS := 2
MODEL_LIMIT   := 300
MODEL_CFLAGS  := -O2 -mcx16

MODELS := ring_messages slice_pipeline

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------
# Each entry: name, model, constants to set, and either the text that the
# failing run must print or "pass" for a further size that must pass.
MODEL_VARIANTS := \
  ring_no_credit:ring_messages:USE_REQ_CREDITS=false:full.request.queue \
  ring_no_bar:ring_messages:BAR_READ_WAY=false,OTHER_TRAFFIC=true:another.line \
  pipe_two_ways:slice_pipeline:WAYS=2,MSHR_DEPTH=2,LINES=4,REQ_CREDITS=1:pass \
  pipe_fixed_credit:slice_pipeline:WAYS=2,MSHR_DEPTH=3,LINES=4,REQ_CREDITS=1:every.MSHR.entry.live \
  pipe_no_bar:slice_pipeline:BAR_READ_WAY=false:another.line \
  pipe_stale_merge:slice_pipeline:STALE_NO_MERGE=false:old.data \
  pipe_no_reserve:slice_pipeline:OLDEST_RESERVES=false:overtaken \
  pipe_first_refused:slice_pipeline:RESERVE_IN_ORDER=false:overtaken \
  pipe_no_hold:slice_pipeline:HOLD_HITS=false:waits.on.hits \
  pipe_replace_needs:slice_pipeline:WAYS=2,KEEP_NEEDS=false:waits.on.hits \
  pipe_no_forward:slice_pipeline:WAYS=2,MSHR_DEPTH=2,LINES=4,REQ_CREDITS=1,FORWARD_WRITES=false:failed

model_comma := ,
variant_field = $(word $(2),$(subst :, ,$(1)))
variant_sed = $(foreach a,$(subst $(model_comma), ,$(1)),-e 's/^\(  $(word 1,$(subst =, ,$(a))) *:\).*;/\1 $(word 2,$(subst =, ,$(a)));/')

.PHONY: model model-variants model-clean

model: $(MODELS:%=$(MODEL_OUT)/%.log)

model-variants: $(foreach v,$(MODEL_VARIANTS),$(MODEL_OUT)/$(call variant_field,$(v),1).log)

model-clean:
	rm -rf $(MODEL_OUT)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Deadlock is checked by the models' own progress properties, and a drained
# pipeline model legitimately stops.
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODELS:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/%.m: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

# The verifier exits with 1 on any failed check or missed cover point.
$(MODELS:%=$(MODEL_OUT)/%.log): $(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $(abspath $<) > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; exit 1; }
	mv $@.run $@
	grep -A 2 'State Space Explored' $@

# ----------------------------------------------------------------------------
# Variants must fail with their own message, or pass
# ----------------------------------------------------------------------------
define model_variant
$(MODEL_OUT)/$(call variant_field,$(1),1).m: $(MODEL_SRC)/$(call variant_field,$(1),2).m
	mkdir -p $(MODEL_OUT)
	sed $(call variant_sed,$(call variant_field,$(1),3)) $$< > $$@

$(MODEL_OUT)/$(call variant_field,$(1),1).log: $(MODEL_OUT)/$(call variant_field,$(1),1).bin
ifeq ($(call variant_field,$(1),4),pass)
	timeout $(MODEL_LIMIT) $$(abspath $$<) > $$@.run 2>&1 || { grep -v 'states explored' $$@.run | tail -60; exit 1; }
else
	timeout $(MODEL_LIMIT) $$(abspath $$<) > $$@.run 2>&1; test $$$$? -eq 1
	grep -q '$(call variant_field,$(1),4)' $$@.run
endif
	mv $$@.run $$@
	grep -A 2 'State Space Explored' $$@
endef

$(foreach v,$(MODEL_VARIANTS),$(eval $(call model_variant,$(v))))
