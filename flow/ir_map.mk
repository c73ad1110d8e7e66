# drop maps of each level from its last full sign-off run, drawn against the level's limit
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
IR_MAP_MACRO_LEFS := $(addprefix $(TOP_PLATFORM)/lef/,fakeram7_128x64.lef fakeram_256x128.lef)

.PHONY: ir-maps

ir-maps: doc/slice_ir.png doc/top_ir.png

doc/slice_ir.png: build/signoff/$(SLICE)/ir/VDD.voltage.csv scripts/ir_map.py scripts/flat_ir_report.py
	python3 scripts/ir_map.py --ir-dir $(<D) --def $(SLICE_RESULTS)/final.def \
		$(addprefix --lef ,$(IR_MAP_MACRO_LEFS)) --limit-pct $(call ir_limit,$(SLICE)) --resolution 0.25 --picture $@

doc/top_ir.png: build/signoff/$(TOP)/ir/VDD.voltage.csv scripts/ir_map.py scripts/flat_ir_report.py
	python3 scripts/ir_map.py --ir-dir $(<D) --def $(TOP_RESULTS)/final.def \
		$(addprefix --lef ,$(IR_MAP_MACRO_LEFS) $(SLICE_LEF)) --limit-pct $(call ir_limit,$(TOP)) --resolution 1 --picture $@
