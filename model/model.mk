# keep the including makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
RUMUR_FLAGS ?= --deadlock-detection stuttering --threads $(MODEL_THREADS)

MODEL_RUNS := xbar_credit xbar_credit_fast xbar_credit_wide \
              remap_pipeline remap_pipeline_two_sets
MODEL_PLANTED := xbar_planted_credit xbar_planted_no_stall \
                 remap_planted_no_wb_compare remap_planted_no_wb_room \
                 remap_planted_no_set_compare remap_planted_bypass_pair \
                 remap_planted_no_other_bypass remap_planted_no_other_compare \
                 remap_planted_no_other_hold

# source model and sed program of every run
xbar_credit_source := xbar_credit
xbar_credit_sed :=

xbar_credit_fast_source := xbar_credit
xbar_credit_fast_sed := -e 's/^  PULSE_STAGES: .*/  PULSE_STAGES: 1;/'

# liveness is left to the smaller runs, its proof is single threaded
xbar_credit_wide_source := xbar_credit
xbar_credit_wide_sed := -e 's/^  OTHER_REQUESTS: .*/  OTHER_REQUESTS: 2;/' \
  -e 's/^  PULSE_STAGES: .*/  PULSE_STAGES: 1;/' -e '/^liveness/d'

remap_pipeline_source := remap_pipeline
remap_pipeline_sed :=

remap_pipeline_two_sets_source := remap_pipeline
remap_pipeline_two_sets_sed := -e 's/^  SETS: .*/  SETS: 2;/' \
  -e 's/^  PROBE_LIMIT: .*/  PROBE_LIMIT: 3;/' \
  -e 's/^  HASH_FIRST: .*/  HASH_FIRST: 4;/' -e 's/^  HASH_LAST: .*/  HASH_LAST: 4;/' \
  -e 's/^  FILL_LAST: .*/  FILL_LAST: 7;/' -e '/^liveness/d' \
  -e '/cover "replay on a full write buffer"/d' -e '/^cover "write buffer full"/d'

# planted errors
xbar_planted_credit_source := xbar_credit
xbar_planted_credit_sed := -e 's/^  xq_count_t: 0..XQ_DEPTH;/  xq_count_t: 0..XQ_DEPTH + 1;/' \
  -e 's/^      req_credit\[s\]\[d\] := XQ_DEPTH;/      req_credit[s][d] := XQ_DEPTH + 1;/'

xbar_planted_no_stall_source := xbar_credit
xbar_planted_no_stall_sed := \
  -e 's/^        stall := rsp_credit\[h\]\[stage2\[h\]\.msg\.src\] = 0;/        stall := false;/'

remap_planted_no_wb_compare_source := remap_pipeline
remap_planted_no_wb_compare_sed := \
  -e 's/^        apply_write(stage2\.view, p, s, wb\[p\]\.slot\[i\]);/        -- compare removed/'

remap_planted_no_wb_room_source := remap_pipeline
remap_planted_no_wb_room_sed := -e 's/^  REPLAY: true;/  REPLAY: false;/' \
  -e 's/^  ROOM_CHECK: true;/  ROOM_CHECK: false;/'

# only the run with two sets can see this one
remap_planted_no_set_compare_source := remap_pipeline
remap_planted_no_set_compare_sed := $(remap_pipeline_two_sets_sed) \
  -e 's/^    if w\.pair = p & w\.set = s then/    if w.pair = p then/'

remap_planted_bypass_pair_source := remap_pipeline
remap_planted_bypass_pair_sed := -e 's/^    if w\.cross then/    if false then/'

remap_planted_no_other_bypass_source := remap_pipeline
remap_planted_no_other_bypass_sed := -e 's/^    if near_other & r\.other then/    if false then/'

remap_planted_no_other_compare_source := remap_pipeline
remap_planted_no_other_compare_sed := \
  -e 's/^          apply_write(stage2\.oview, 1 - p, s, wb\[1 - p\]\.slot\[i\]);/          -- compare removed/'

remap_planted_no_other_hold_source := remap_pipeline
remap_planted_no_other_hold_sed := \
  -e 's/^      if stage1\.full & (q = probe_pair(stage1\.key, stage1\.probe) | stage1\.other) then/      if stage1.full \& q = probe_pair(stage1.key, stage1.probe) then/'

.PHONY: model model-planted model-overflow model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

# every planted error must make its run fail
model-planted: $(MODEL_PLANTED:%=$(MODEL_BUILD)/%.caught)

model-overflow:
	python3 model/overflow.py

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

define model_variant
$(MODEL_BUILD)/$(1).m: model/$($(1)_source).m model/model.mk | $(MODEL_BUILD)
	sed -e '' $$($(1)_sed) $$< > $$@
$(if $($(1)_sed),	@if cmp -s $$< $$@; then echo "$(1): sed changed nothing"; rm -f $$@; exit 1; fi)
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_PLANTED),$(eval $(call model_variant,$(run))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s); \
	if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: $$(grep 'states, ' $(MODEL_BUILD)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'), $$(( $$(date +%s) - start )) s"; \
	  touch $@; \
	else \
	  echo "$*: FAILED, see $(MODEL_BUILD)/$*.log"; \
	  grep -A2 'error trace for the error\|violated\|not hit' $(MODEL_BUILD)/$*.log | head -8; \
	  exit 1; \
	fi

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.bin
	@if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: planted error not caught"; \
	  exit 1; \
	fi; \
	message=$$(grep -m1 -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ -z "$$message" ]; then message=$$(grep -m1 'violated' $(MODEL_BUILD)/$*.log); fi; \
	echo "$*: caught: $$message"; \
	touch $@

.DEFAULT_GOAL := $(model_saved_goal)
