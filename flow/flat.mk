FLAT_TIMING := build/flat_timing
FLAT_TIMING_MODES := func shift
FLAT_TIMING_CORNERS := SS FF
FLAT_TIMING_RUNS := $(foreach mode,$(FLAT_TIMING_MODES),$(addprefix $(mode)_,$(FLAT_TIMING_CORNERS)))

# The routed netlists and parasitics of both levels, by default the live ones. Absolute paths match
# none of the layout rules, so that flat timing never remakes a layout.
FLAT_TOP_DIR ?= $(abspath $(TOP_RESULTS))
FLAT_SLICE_DIR ?= $(abspath $(SLICE_RESULTS))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/final.v

# The flow's own extraction serves both corners. FLAT_PARASITICS=signoff takes sign-off's
# extraction of each corner instead, and FLAT_TOP_SPEF_SS and the like name any other file.
FLAT_PARASITICS ?= flow
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_TOP_SPEF_SS ?= $(abspath build/signoff/$(TOP)/parasitics/SS.spef)
FLAT_TOP_SPEF_FF ?= $(abspath build/signoff/$(TOP)/parasitics/FF.spef)
FLAT_SLICE_SPEF_SS ?= $(abspath build/signoff/$(SLICE)/parasitics/SS.spef)
FLAT_SLICE_SPEF_FF ?= $(abspath build/signoff/$(SLICE)/parasitics/FF.spef)
else
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_DIR)/eco.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_DIR)/eco.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_DIR)/final.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_DIR)/final.spef
endif

# slice instances that get the slice's parasitics; empty for all of them
FLAT_SLICE_INSTANCES ?=

flat_timing_inputs = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) flow/top/flat_timing.tcl flow/common/libraries.tcl

# $(call flat_timing,MODE,CORNER)
flat_timing = mkdir -p $(FLAT_TIMING)/$(1)_$(2) && rm -f $(FLAT_TIMING)/$(1)_$(2)/summary.tsv && \
	DESIGN=$(TOP) SLICE=$(SLICE) FLOW_DIR=flow MODE=$(1) CORNER=$(2) RESULTS_DIR=$(FLAT_TIMING)/$(1)_$(2) \
	SDC_FILE=constraints/$(TOP).$(1).sdc TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) SLICE_INSTANCES='$(FLAT_SLICE_INSTANCES)' \
	$(call pnr,flow/top/flat_timing.tcl,$(FLAT_TIMING)/$(1)_$(2)/flat.log)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

# every mode at every corner, one session each, and one table of them
flat-timing: $(FLAT_TIMING)/summary.tsv

$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)): flat-timing-%: $(FLAT_TIMING)/%/summary.tsv

$(FLAT_TIMING)/summary.tsv: $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_TIMING)/$(run)/summary.tsv)
	head -1 $< > $@.part
	tail -q -n +2 $^ >> $@.part
	mv $@.part $@

$(FLAT_TIMING_MODES:%=$(FLAT_TIMING)/%_SS/summary.tsv): $(FLAT_TIMING)/%_SS/summary.tsv: constraints/$(TOP).%.sdc $(flat_timing_inputs) \
		$(FLAT_TOP_SPEF_SS) $(FLAT_SLICE_SPEF_SS)
	$(call flat_timing,$*,SS)

$(FLAT_TIMING_MODES:%=$(FLAT_TIMING)/%_FF/summary.tsv): $(FLAT_TIMING)/%_FF/summary.tsv: constraints/$(TOP).%.sdc $(flat_timing_inputs) \
		$(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_FF)
	$(call flat_timing,$*,FF)
