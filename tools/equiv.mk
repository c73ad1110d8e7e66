EQUIV_RESULTS := build/equiv
EQUIV_BUDGET ?= 900
EQUIV_THREADS ?= 4
SLICE_EQUIV := $(EQUIV_RESULTS)/$(SLICE)
TOP_EQUIV := $(EQUIV_RESULTS)/$(TOP)

.PHONY: slice-equiv top-equiv top-equiv-early

# the placed slice as the layout holds it: scan flops stitched, buffers and resized cells of repair
$(SLICE_EQUIV)/place.v: $(SLICE_RESULTS)/place.odb flow/common/netlist.tcl
	mkdir -p $(SLICE_EQUIV)
	RESULTS_DIR=$(SLICE_RESULTS) STAGE=place NETLIST=$@ $(call pnr,flow/common/netlist.tcl,$(SLICE_EQUIV)/netlist.log)

# scan_out carries the chains in the layout but is tied low in the RTL
slice-equiv: $(SLICE_EQUIV)/place.v $(SLICE_RESULTS)/1_synth.v tools/equiv.sh
	tools/equiv.sh --top $(SLICE) --out $(SLICE_EQUIV) --netlist $(SLICE_EQUIV)/place.v \
		--hint $(SLICE_RESULTS)/synth_stages --clock clk --remove-port scan_out --constant scan_en=0 \
		--budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(SLICE_RTL)

# the routed slice, clock tree, hold buffers and all, as it goes to the top and into the hand-off
SLICE_EQUIV_FINAL := $(EQUIV_RESULTS)/$(SLICE)-final
$(SLICE_EQUIV_FINAL)/final.v: $(SLICE_RESULTS)/final.odb flow/common/netlist.tcl
	mkdir -p $(SLICE_EQUIV_FINAL)
	RESULTS_DIR=$(SLICE_RESULTS) STAGE=final NETLIST=$@ $(call pnr,flow/common/netlist.tcl,$(SLICE_EQUIV_FINAL)/netlist.log)

.PHONY: slice-equiv-final
slice-equiv-final: $(SLICE_EQUIV_FINAL)/final.v $(SLICE_RESULTS)/1_synth.v tools/equiv.sh
	tools/equiv.sh --top $(SLICE) --out $(SLICE_EQUIV_FINAL) --netlist $(SLICE_EQUIV_FINAL)/final.v \
		--hint $(SLICE_RESULTS)/synth_stages --clock clk --remove-port scan_out --constant scan_en=0 \
		--budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(SLICE_RTL)

# the slices are compared at their pins; their Liberty view, which synthesis read too, defines
# them for the inner stages as well, without which the stages are left out as hints
top-equiv: $(TOP_RESULTS)/1_synth.v tools/equiv.sh
	tools/equiv.sh --top $(TOP) --out $(TOP_EQUIV) --netlist $(TOP_RESULTS)/1_synth.v \
		--hint $(TOP_RESULTS)/synth_stages --lib $(SLICE_LIB) --blackbox $(TOP_BLACKBOX) \
		--clock clk --clock hclk --option 'control_rule: off' --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
		$(TOP_RTL)

# the early top netlist of CI, whose slices are black boxes without a view
top-equiv-early: $(TOP_EARLY_NETLIST) tools/equiv.sh
	tools/equiv.sh --top $(TOP) --out $(TOP_EQUIV)-early --netlist $(TOP_EARLY_NETLIST) \
		--hint $(TOP_RESULTS)/early/synth_stages --blackbox $(TOP_BLACKBOX) \
		--clock clk --clock hclk --option 'control_rule: off' --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
		$(TOP_RTL)
