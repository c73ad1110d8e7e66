# flat static drop of the top with each slice's own grid and cells, fed at the bumps alone; the
# layouts, feed points and power tables are taken at absolute paths, so that this target never remakes them
FLAT_IR := build/flat_ir
FLAT_IR_TOP_DEF ?= $(abspath $(TOP_RESULTS)/final.def)
FLAT_IR_SLICE_DEF ?= $(abspath $(SLICE_RESULTS)/final.def)
FLAT_IR_SLICE_LEF ?= $(SLICE_LEF)
FLAT_IR_BUMP_LEF ?= $(abspath $(TOP_RESULTS)/bump.lef)
FLAT_IR_BUMPS ?= $(abspath $(SIGNOFF_BUMPS))
FLAT_IR_SLICES ?= $(addprefix u_slice_,0 1 2 3 4 5 6 7)
FLAT_IR_SCALE ?= 1.25
FLAT_IR_LIMIT_PCT ?= 3.0

# each slice takes its sign-off's cell powers and the memories' added power from its limits
FLAT_IR_SLICE_POWER ?= $(abspath build/signoff/$(SLICE)/power/instances.tsv)
FLAT_IR_SLICE_LIMITS ?= signoff/$(SLICE).limits.toml

# the top's logic takes its sign-off's cell powers once they exist, until then TOP_PEAK_MW by cell area
FLAT_IR_TOP_POWER ?= $(wildcard $(abspath build/signoff/$(TOP)/power/instances.tsv))
flat_ir_top_power = $(if $(FLAT_IR_TOP_POWER),--top-power $(FLAT_IR_TOP_POWER),--top-mw $(TOP_PEAK_MW))
flat_ir_power_note = $(if $(FLAT_IR_TOP_POWER),top from $(FLAT_IR_TOP_POWER),top logic assumed $(TOP_PEAK_MW) mW by cell area); \
	slices from $(FLAT_IR_SLICE_POWER); all times $(FLAT_IR_SCALE)

FLAT_IR_LEFS := $(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram_256x128.lef)

.PHONY: flat-ir

$(FLAT_IR)/flat.def: $(FLAT_IR_TOP_DEF) $(FLAT_IR_SLICE_DEF) $(FLAT_IR_SLICE_LEF) $(FLAT_IR_BUMP_LEF) $(FLAT_IR_BUMPS) \
		$(FLAT_IR_SLICE_POWER) $(FLAT_IR_SLICE_LIMITS) $(FLAT_IR_TOP_POWER) scripts/flat_grid.py
	mkdir -p $(FLAT_IR)
	rm -f $@
	python3 scripts/flat_grid.py --top-def $(FLAT_IR_TOP_DEF) --slice-def $(FLAT_IR_SLICE_DEF) \
		--slice-lef $(FLAT_IR_SLICE_LEF) $(addprefix --lef ,$(FLAT_IR_LEFS) $(FLAT_IR_BUMP_LEF)) \
		--instances $(FLAT_IR_SLICES) --slice-power $(FLAT_IR_SLICE_POWER) \
		$(if $(FLAT_IR_SLICE_LIMITS),--slice-limits $(FLAT_IR_SLICE_LIMITS)) $(flat_ir_top_power) \
		--scale $(FLAT_IR_SCALE) --bumps $(FLAT_IR_BUMPS) --supply $(SUPPLY_V) --out-dir $(FLAT_IR) \
		> $(FLAT_IR)/grid.log 2>&1 || { cat $(FLAT_IR)/grid.log; exit 1; }
	cat $(FLAT_IR)/grid.log

# the VSS net is analyzed last, so its voltages mark a whole run
$(FLAT_IR)/VSS.voltage.csv: $(FLAT_IR)/flat.def flow/top/flat_ir.tcl
	rm -f $(FLAT_IR)/VDD.voltage.csv $(FLAT_IR)/VSS.voltage.csv $(FLAT_IR)/VDD.errors $(FLAT_IR)/VSS.errors
	FLAT_IR_DIR=$(FLAT_IR) FLAT_IR_LEFS="$(FLAT_IR_LEFS)" SUPPLY_V=$(SUPPLY_V) \
		$(call pnr,flow/top/flat_ir.tcl,$(FLAT_IR)/ir.log)

# the check runs on every call, so that a failed verdict is never taken as made
flat-ir: $(FLAT_IR)/VSS.voltage.csv
	python3 scripts/flat_ir_report.py --dir $(FLAT_IR) --supply $(SUPPLY_V) --limit-pct $(FLAT_IR_LIMIT_PCT) \
		--power-note "$(flat_ir_power_note)" --summary $(FLAT_IR)/summary.tsv --picture $(FLAT_IR)/flat_ir.png \
		| tee $(FLAT_IR)/report.txt; exit $${PIPESTATUS[0]}
