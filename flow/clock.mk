CLOCK_REPORT := build/clock_report
CLOCK_CORNERS := SS FF

# The routed netlists and parasitics of both levels. Absolute paths match none of the layout
# rules, so that a clock report never remakes a layout.
CLOCK_TOP_DIR ?= $(abspath $(TOP_RESULTS))
CLOCK_SLICE_DIR ?= $(abspath $(SLICE_RESULTS))
CLOCK_TOP_NETLIST ?= $(CLOCK_TOP_DIR)/final.v
CLOCK_TOP_SPEF ?= $(CLOCK_TOP_DIR)/eco.spef
CLOCK_SLICE_NETLIST ?= $(CLOCK_SLICE_DIR)/final.v
CLOCK_SLICE_SPEF ?= $(CLOCK_SLICE_DIR)/final.spef

clock_report_inputs = flow/common/clock_report.tcl flow/common/libraries.tcl

# $(call clock_report,LEVEL,CORNER,DESIGN,NETLIST,SPEF,SDC[,SLICE])
clock_report = mkdir -p $(CLOCK_REPORT) && rm -f $(addprefix $(CLOCK_REPORT)/$(1)_$(2),.tsv .pins.tsv .summary.tsv) && \
	LEVEL=$(1) CORNER=$(2) DESIGN=$(3) NETLIST=$(4) SPEF=$(5) SDC_FILE=$(6) SLICE=$(7) \
	SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) SLICE_SPEF=$(CLOCK_SLICE_SPEF) FLOW_DIR=flow RESULTS_DIR=$(CLOCK_REPORT) \
	$(call pnr,flow/common/clock_report.tcl,$(CLOCK_REPORT)/$(1)_$(2).log)

.PHONY: clock-report clock-report-slice clock-report-top

# the slice alone and the top flat with every slice, at both corners, one session each
clock-report: $(CLOCK_REPORT)/summary.tsv

clock-report-slice: $(CLOCK_CORNERS:%=$(CLOCK_REPORT)/slice_%.summary.tsv)

clock-report-top: $(CLOCK_CORNERS:%=$(CLOCK_REPORT)/top_%.summary.tsv)

$(CLOCK_REPORT)/summary.tsv: $(CLOCK_CORNERS:%=$(CLOCK_REPORT)/slice_%.summary.tsv) $(CLOCK_CORNERS:%=$(CLOCK_REPORT)/top_%.summary.tsv)
	head -1 $< > $@.part
	tail -q -n +2 $^ >> $@.part
	mv $@.part $@

$(CLOCK_REPORT)/slice_%.summary.tsv: $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) constraints/$(SLICE).func.sdc $(clock_report_inputs)
	$(call clock_report,slice,$*,$(SLICE),$(CLOCK_SLICE_NETLIST),$(CLOCK_SLICE_SPEF),constraints/$(SLICE).func.sdc)

$(CLOCK_REPORT)/top_%.summary.tsv: $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) \
		constraints/$(TOP).func.sdc $(clock_report_inputs)
	$(call clock_report,top,$*,$(TOP),$(CLOCK_TOP_NETLIST),$(CLOCK_TOP_SPEF),constraints/$(TOP).func.sdc,$(SLICE))
