HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_MODES := func shift
HANDOFF_SLICE_COPIES := 8

# Each file of the hand-off is listed as NAME|SOURCE|STEP|LOG for the manifest.
handoff_entries :=
handoff_checks :=

# The views as built, by absolute path: that matches none of the layout rules, so collecting them
# never remakes a layout, and a missing one stops make.
# $(call handoff_copy,NAME,SOURCE,STEP,LOG)
define handoff_copy
$(HANDOFF)/$(1): $(abspath $(2))
	mkdir -p $(HANDOFF)
	cp $$< $$@.part
	mv $$@.part $$@
handoff_entries += $(1)|$(2)|$(3)|$(4)
endef

# slice
$(eval $(call handoff_copy,$(SLICE).gds,$(SLICE_RESULTS)/final.gds,slice-finish,$(SLICE_RESULTS)/gds.log))
$(eval $(call handoff_copy,$(SLICE).lef,$(SLICE_RESULTS)/$(SLICE).lef,slice-views,$(SLICE_RESULTS)/abstract.log))
$(eval $(call handoff_copy,$(SLICE).v,$(SLICE_RESULTS)/final.v,slice-views,$(SLICE_RESULTS)/abstract.log))
$(eval $(call handoff_copy,$(SLICE).spef,$(SLICE_RESULTS)/final.spef,slice-views,$(SLICE_RESULTS)/abstract.log))
$(foreach corner,$(SLICE_CORNERS),\
	$(eval $(call handoff_copy,$(SLICE)_$(corner).lib,$(SLICE_RESULTS)/$(SLICE)_$(corner).lib,slice-views,$(SLICE_RESULTS)/views_$(corner).log)))

# top
$(eval $(call handoff_copy,$(TOP).gds,$(TOP_RESULTS)/final.gds,top-finish,$(TOP_RESULTS)/gds.log))
$(eval $(call handoff_copy,$(TOP).v,$(TOP_RESULTS)/final.v,top-finish,$(TOP_RESULTS)/finish.log))
$(eval $(call handoff_copy,$(TOP).spef,$(TOP_RESULTS)/eco.spef,top-eco,$(TOP_RESULTS)/eco.log))
$(eval $(call handoff_copy,$(TOP).lef,$(TOP_RESULTS)/$(TOP).lef,top-views,$(TOP_RESULTS)/abstract.log))
$(foreach corner,$(TOP_CORNERS),\
	$(eval $(call handoff_copy,$(TOP)_$(corner).lib,$(TOP_RESULTS)/$(TOP)_$(corner).lib,top-views,$(TOP_RESULTS)/timing_view_$(corner).log)))

# pin order of both abstracts
$(HANDOFF)/%.pins: $(HANDOFF)/%.lef scripts/pin_order.py
	python3 scripts/pin_order.py $< --macro $* > $@.part
	mv $@.part $@

handoff_entries += $(foreach design,$(SLICE) $(TOP),$(design).pins|$(HANDOFF)/$(design).lef|scripts/pin_order.py|-)

# The top is timed with the slice's hand-off views, at the sign-off corners.
handoff_env_$(TOP) := SLICE_LEF=$(HANDOFF)/$(SLICE).lef SLICE_LIB=$(HANDOFF)/$(SLICE)_slow.lib \
	SLICE_FAST_LIB=$(HANDOFF)/$(SLICE)_fast.lib
handoff_inputs_$(TOP) := $(addprefix $(HANDOFF)/,$(SLICE).lef $(SLICE)_slow.lib $(SLICE)_fast.lib)

# Each mode's SDC as read against the routed netlist and its parasitics, once as sign-off reads it and
# once without its driving cells, as the timing views are written. Written out, they need neither
# the project's sources nor the sign-off command's SDC procedures.
# $(call handoff_sdc,DESIGN,MODE,NAME,TIMING_MODEL)
define handoff_sdc
$(HANDOFF)/$(3): $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef constraints/$(1).$(2).sdc flow/handoff/sdc.tcl \
		flow/common/libraries.tcl $(handoff_inputs_$(1))
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=$(1) FLOW_DIR=flow NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1).spef SDC_FILE=constraints/$(1).$(2).sdc \
		TIMING_MODEL=$(4) OUT=$$@.part $(handoff_env_$(1)) $$(call pnr,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(3).log)
	mv $$@.part $$@
handoff_entries += $(3)|constraints/$(1).$(2).sdc|flow/handoff/sdc.tcl|$(HANDOFF_LOGS)/$(3).log
endef

$(foreach design,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_sdc,$(design),$(mode),$(design).$(mode).sdc,0))\
	$(eval $(call handoff_sdc,$(design),$(mode),$(design).$(mode).no_drivers.sdc,1))))

handoff_names := $(foreach entry,$(handoff_entries),$(firstword $(subst |, ,$(entry))))

# read-back: netlist, parasitics and constraints of each level and mode in the timing tool
# $(call handoff_timing,DESIGN,MODE)
define handoff_timing
$(HANDOFF_LOGS)/$(1).$(2).timing.tsv: $(addprefix $(HANDOFF)/,$(1).v $(1).spef $(1).$(2).sdc $(1).$(2).no_drivers.sdc) \
		flow/handoff/timing.tcl flow/handoff/reads.tcl flow/common/libraries.tcl $(handoff_inputs_$(1))
	mkdir -p $(HANDOFF_LOGS)
	DESIGN=$(1) MODE=$(2) FLOW_DIR=flow NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1).spef \
		SDC_FILE=$(HANDOFF)/$(1).$(2).sdc MODEL_SDC_FILE=$(HANDOFF)/$(1).$(2).no_drivers.sdc REPORT=$$@ \
		$(handoff_env_$(1)) $$(call pnr,flow/handoff/timing.tcl,$(HANDOFF_LOGS)/$(1).$(2).timing.log)
	grep '^handoff timing' $(HANDOFF_LOGS)/$(1).$(2).timing.log
handoff_checks += $(HANDOFF_LOGS)/$(1).$(2).timing.tsv
endef

$(foreach design,$(SLICE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(design),$(mode)))))

# read-back: both abstracts, pin orders and the timing views of every corner; the slice's views are
# judged by the top's sign-off run, so only the top's pins are compared across them
$(HANDOFF_LOGS)/views.tsv: $(foreach design,$(SLICE) $(TOP),$(addprefix $(HANDOFF)/$(design),.lef .pins $(TOP_CORNERS:%=_%.lib))) \
		flow/handoff/views.tcl flow/handoff/reads.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF) DESIGNS='$(SLICE) $(TOP)' PIN_CHECKED='$(TOP)' CORNERS='$(TOP_CORNERS)' FLOW_DIR=flow REPORT=$@ \
		$(call pnr,flow/handoff/views.tcl,$(HANDOFF_LOGS)/views.log)
	grep '^handoff views' $(HANDOFF_LOGS)/views.log

# read-back: both streams in KLayout, the slice's merged into the top's
$(HANDOFF_LOGS)/gds.tsv: $(addprefix $(HANDOFF)/,$(SLICE).gds $(SLICE).lef $(TOP).gds $(TOP).lef) scripts/check_handoff_gds.py
	mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_handoff_gds.py --block $(SLICE) --block-gds $(HANDOFF)/$(SLICE).gds \
		--block-lef $(HANDOFF)/$(SLICE).lef --top $(TOP) --top-gds $(HANDOFF)/$(TOP).gds --top-lef $(HANDOFF)/$(TOP).lef \
		--copies $(HANDOFF_SLICE_COPIES) --report $@ > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	cat $(HANDOFF_LOGS)/gds.log

handoff_checks += $(HANDOFF_LOGS)/views.tsv $(HANDOFF_LOGS)/gds.tsv

.PHONY: handoff handoff-views

# views for chip integration, from the layouts that sign-off judged
handoff: slice-views top-finish top-views
	$(MAKE) handoff-views

# the same from the layouts as they stand, remaking none
handoff-views: $(addprefix $(HANDOFF)/,$(handoff_names)) $(handoff_checks)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/MANIFEST.tsv \
		$(foreach entry,$(handoff_entries),--file $(subst |, ,$(entry))) \
		--note $(SLICE).spef 'the kit has one set of extraction rules, so this SPEF serves every corner' \
		--note $(TOP).spef 'the kit has one set of extraction rules, so this SPEF serves every corner' \
		$(foreach name,$(filter %.no_drivers.sdc,$(handoff_names)),--note $(name) 'without set_driving_cell, as the timing views are written')
