POWER := build/power
POWER_RUNS := peak sustained
POWER_SLICES := $(addprefix u_slice_,0 1 2 3 4 5 6 7)
POWER_THREADS ?= 3
POWER_SIGNOFF ?= build/signoff

# The routed netlists of both levels. Absolute paths match none of the layout rules, so that a power
# estimate never remakes a layout.
POWER_SLICE_DIR ?= $(abspath $(SLICE_RESULTS))
POWER_TOP_DIR ?= $(abspath $(TOP_RESULTS))
POWER_SLICE_NETLIST ?= $(POWER_SLICE_DIR)/final.v
POWER_TOP_NETLIST ?= $(POWER_TOP_DIR)/final.v
POWER_SLICE_VIEW ?= $(POWER_SLICE_DIR)/$(SLICE)_typical.lib

# The flow's own extraction reads 4 to 5% more switching power than sign-off's, which sets the
# margin of the peak run against sign-off. POWER_PARASITICS=signoff takes sign-off's extraction
# instead, with which the same activity gives sign-off's figures.
POWER_PARASITICS ?= flow
ifeq ($(POWER_PARASITICS),signoff)
POWER_SLICE_SPEF ?= $(abspath $(POWER_SIGNOFF)/$(SLICE)/parasitics/TT.spef)
POWER_TOP_SPEF ?= $(abspath $(POWER_SIGNOFF)/$(TOP)/parasitics/TT.spef)
POWER_MARGIN_PCT ?= 0.5
POWER_SUMMARY ?= $(POWER)/summary_signoff_parasitics.tsv
POWER_DETAILS ?= $(POWER)/slices_signoff_parasitics.tsv
else
POWER_SLICE_SPEF ?= $(POWER_SLICE_DIR)/final.spef
POWER_TOP_SPEF ?= $(POWER_TOP_DIR)/eco.spef
POWER_MARGIN_PCT ?= 4
POWER_SUMMARY ?= $(POWER)/summary.tsv
POWER_DETAILS ?= $(POWER)/slices.tsv
endif

# Each level runs its routed netlist under the RTL of the other, as sign-off gathers activity: the
# slice netlist in all eight slices under the top's RTL, and the top netlist around the slices' RTL.
power_dump_slice := $(addprefix --dump gsu_tb.dut.,$(POWER_SLICES))
power_scopes_slice := $(foreach slice,$(POWER_SLICES),--scope gsu_tb.dut.$(slice)=$(slice))
power_dump_top := --dump gsu_tb.dut
power_scopes_top := --scope gsu_tb.dut=logic
power_labels_slice := $(POWER_SLICES)
power_labels_top := logic
power_design_slice = $(SLICE)
power_design_top = $(TOP)
power_netlist_slice = $(POWER_SLICE_NETLIST)
power_netlist_top = $(POWER_TOP_NETLIST)
power_spef_slice = $(POWER_SLICE_SPEF)
power_spef_top = $(POWER_TOP_SPEF)
power_liberty_top = $(POWER_SLICE_VIEW)
power_sessions := $(POWER)/slice/power_$(POWER_PARASITICS) $(POWER)/top/power_$(POWER_PARASITICS)

.PHONY: sustained-power

# Both runs at both levels, then the table. The sustained run is also counted over its hop-1 edge
# window alone.
sustained-power: $(addsuffix /labels.tsv,$(power_sessions))
	python3 scripts/power_summary.py --slice-power $(word 1,$(power_sessions)) --top-power $(word 2,$(power_sessions)) \
		--slices $(words $(POWER_SLICES)) --limits signoff/$(SLICE).limits.toml --signoff $(POWER_SIGNOFF) \
		--margin-pct $(POWER_MARGIN_PCT) --out $(POWER_SUMMARY) --details $(POWER_DETAILS)

power_bench = tb/gsu_tb.f $(wildcard rtl/*.v tb/*.sv tb/models/*.v) scripts/power_sim.py scripts/scan_shift.py

$(POWER)/slice/files.f: $(POWER_SLICE_NETLIST) $(power_bench)
	python3 scripts/power_sim.py --file-list tb/gsu_tb.f --netlist $(POWER_SLICE_NETLIST) $(power_dump_slice) \
		--out $(POWER)/slice

$(POWER)/top/files.f: $(POWER_TOP_NETLIST) $(power_bench)
	python3 scripts/power_sim.py --file-list tb/gsu_tb.f --netlist $(POWER_TOP_NETLIST) $(power_dump_top) \
		--out $(POWER)/top

# $(call power_run,LEVEL,RUN): a dump is counted and then removed, since a run of all eight slices
# takes about a gigabyte
power_run = $(call power_sim,$(POWER)/$(1)/files.f,$(2),$(POWER)/$(1)/$(2).vcd,$(POWER)/$(1)/$(2).log,$(power_design_$(1))) \
	&& python3 scripts/power_activity.py --vcd $(POWER)/$(1)/$(2).vcd $(power_scopes_$(1)) --out $(POWER)/$(1)/$(2) \
		$(if $(filter sustained,$(2)),--window-log $(POWER)/$(1)/$(2).log --window-out $(POWER)/$(1)/$(2)_window) \
		--period-ns $(BENCH_PERIOD_NS) \
	&& rm -f $(POWER)/$(1)/$(2).vcd

$(POWER_RUNS:%=$(POWER)/slice/%/activity.tsv): $(POWER)/slice/%/activity.tsv: $(POWER)/slice/files.f scripts/power_activity.py
	$(call power_run,slice,$*)

$(POWER_RUNS:%=$(POWER)/top/%/activity.tsv): $(POWER)/top/%/activity.tsv: $(POWER)/top/files.f scripts/power_activity.py
	$(call power_run,top,$*)

# $(call power_session,LEVEL): one session a level for every run and instance
power_tables = $(foreach run,$(POWER_RUNS) sustained_window,$(foreach label,$(power_labels_$(1)),\
	$(run).$(label)=$(POWER)/$(1)/$(run)/$(label).tsv))
power_session = rm -rf $(POWER)/$(1)/power_$(POWER_PARASITICS) && mkdir -p $(POWER)/$(1)/power_$(POWER_PARASITICS) && \
	DESIGN=$(power_design_$(1)) NETLIST=$(power_netlist_$(1)) SPEF=$(power_spef_$(1)) \
	EXTRA_LIBERTY='$(power_liberty_$(1))' ACTIVITY='$(call power_tables,$(1))' FLOW_DIR=flow \
	RESULTS_DIR=$(POWER)/$(1)/power_$(POWER_PARASITICS) \
	$(call pnr,flow/common/power.tcl,$(POWER)/$(1)/power_$(POWER_PARASITICS)/power.log)

power_session_inputs = flow/common/power.tcl flow/common/libraries.tcl

# the sessions run beside other work and gain little from more threads
$(addsuffix /labels.tsv,$(power_sessions)): PNR_THREADS = $(POWER_THREADS)

$(POWER)/slice/power_$(POWER_PARASITICS)/labels.tsv: $(POWER_RUNS:%=$(POWER)/slice/%/activity.tsv) \
		$(POWER_SLICE_NETLIST) $(POWER_SLICE_SPEF) $(power_session_inputs)
	$(call power_session,slice)

$(POWER)/top/power_$(POWER_PARASITICS)/labels.tsv: $(POWER_RUNS:%=$(POWER)/top/%/activity.tsv) \
		$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_SLICE_VIEW) $(power_session_inputs)
	$(call power_session,top)
