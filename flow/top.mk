TOP := gsu_top
TOP_RESULTS := build/$(TOP)
# the slice's RTL stays among the sources and is kept a black box
TOP_RTL ?= $(wildcard rtl/*.v)
TOP_BLACKBOX := gsu_slice
TOP_SDC := constraints/$(TOP).func.sdc
TOP_NETLIST ?= $(TOP_RESULTS)/1_synth.v
TOP_EARLY_NETLIST := $(TOP_RESULTS)/early/1_synth.v
TOP_STAGES := floorplan bumps pdn place cts route eco

# The slice's abstract and timing views as its flow delivers them. The absolute paths match none
# of the slice's own rules, so that a top target never remakes the slice.
SLICE_LEF ?= $(abspath build/gsu_slice/gsu_slice.lef)
SLICE_LIB ?= $(abspath build/gsu_slice/gsu_slice_slow.lib)
SLICE_FAST_LIB ?= $(abspath build/gsu_slice/gsu_slice_fast.lib)
SLICE_TYPICAL_LIB ?= $(abspath build/gsu_slice/gsu_slice_typical.lib)
SLICE_GDS ?= $(abspath build/gsu_slice/final.gds)

# At 0.6 one netlist of the repaired RTL left a crossbar hotspot that global routing could not fit
# (154% near the spine's centre), and another kept 101 slew misses on a scan_en branch after the ECO.
PLACE_DENSITY ?= 0.55

# supply bumps and the peak powers that the drop estimate assumes (mW, V)
BUMP_PITCH ?= 50
BUMP_SIZE ?= 25
SLICE_PEAK_MW ?= 40
TOP_PEAK_MW ?= 60
SUPPLY_V ?= 0.7

top_env = DESIGN=$(TOP) RESULTS_DIR=$(TOP_RESULTS) FLOW_DIR=flow SDC_FILE=$(TOP_SDC) \
	SHIFT_SDC_FILE=constraints/$(TOP).shift.sdc NETLIST=$(TOP_NETLIST) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) PLACE_DENSITY=$(PLACE_DENSITY) \
	BUMP_PITCH=$(BUMP_PITCH) BUMP_SIZE=$(BUMP_SIZE) SLICE_MW=$(SLICE_PEAK_MW) TOP_MW=$(TOP_PEAK_MW) SUPPLY_V=$(SUPPLY_V)

.PHONY: top-synth top-synth-early top-early $(addprefix top-,$(TOP_STAGES)) top-finish top-ir top-check top-picture \
	top-bump-sources

top-synth: $(TOP_NETLIST)
top-synth-early: $(TOP_EARLY_NETLIST)
top-floorplan: $(TOP_RESULTS)/floorplan.odb
top-bumps: $(TOP_RESULTS)/bumps.odb
top-pdn: $(TOP_RESULTS)/pdn.odb
top-place: $(TOP_RESULTS)/place.odb
top-cts: $(TOP_RESULTS)/cts.odb
top-route: $(TOP_RESULTS)/route.odb
top-eco: $(TOP_RESULTS)/eco.odb
top-finish: $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/final.v

# the slices stay instances of their hardened view, timed by its slow Liberty
$(TOP_RESULTS)/1_synth.v: export SYNTH_BLACKBOX = $(TOP_BLACKBOX)
$(TOP_RESULTS)/1_synth.v: export SYNTH_BLOCK_LIBS = $(SLICE_LIB)
$(TOP_RESULTS)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LIB)
	$(call synthesize,$(TOP),$(TOP_RESULTS),$(TOP_SDC),$(TOP_RTL))

# without the slice's views, for the constraint checks that need no layout of the slice
$(TOP_EARLY_NETLIST): export SYNTH_BLACKBOX = $(TOP_BLACKBOX)
$(TOP_EARLY_NETLIST): export SYNTH_BLOCK_LIBS =
$(TOP_EARLY_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,$(TOP),$(TOP_RESULTS)/early,$(TOP_SDC),$(TOP_RTL))

top-early: $(TOP_EARLY_NETLIST)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_NETLIST)

$(TOP_RESULTS)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) flow/top/floorplan.tcl flow/top/views.tcl \
		flow/common/libraries.tcl
	mkdir -p $(TOP_RESULTS)
	$(top_env) $(call pnr,flow/top/floorplan.tcl,$(TOP_RESULTS)/floorplan.log)

$(TOP_RESULTS)/bumps.odb: $(TOP_RESULTS)/floorplan.odb flow/top/bumps.tcl
	$(top_env) $(call pnr,flow/top/bumps.tcl,$(TOP_RESULTS)/bumps.log)

$(TOP_RESULTS)/pdn.odb: $(TOP_RESULTS)/bumps.odb flow/top/pdn.tcl
	$(top_env) $(call pnr,flow/top/pdn.tcl,$(TOP_RESULTS)/pdn.log)

$(TOP_RESULTS)/place.odb: $(TOP_RESULTS)/pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl
	$(top_env) $(call pnr,flow/top/place.tcl,$(TOP_RESULTS)/place.log)

$(TOP_RESULTS)/cts.odb: $(TOP_RESULTS)/place.odb flow/top/cts.tcl flow/top/scan_stitch.tcl
	$(top_env) $(call pnr,flow/top/cts.tcl,$(TOP_RESULTS)/cts.log)

$(TOP_RESULTS)/route.odb: $(TOP_RESULTS)/cts.odb flow/top/route.tcl
	$(top_env) $(call pnr,flow/top/route.tcl,$(TOP_RESULTS)/route.log)

# repairs on the extracted wires of both modes, then incremental routing
$(TOP_RESULTS)/eco.odb: $(TOP_RESULTS)/route.odb flow/top/eco.tcl $(TOP_SDC) constraints/$(TOP).shift.sdc
	$(top_env) $(call pnr,flow/top/eco.tcl,$(TOP_RESULTS)/eco.log)

$(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v &: $(TOP_RESULTS)/eco.odb flow/top/finish.tcl
	$(top_env) $(call pnr,flow/top/finish.tcl,$(TOP_RESULTS)/finish.log)

# hand-off views of the block: abstract, then a Liberty view for each corner in a session of its own,
# each with the slice's view of that corner
TOP_CORNERS := slow typical fast
TOP_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_RESULTS)/$(TOP)_$(corner).lib)
slice_view_slow = $(SLICE_LIB)
slice_view_typical = $(SLICE_TYPICAL_LIB)
slice_view_fast = $(SLICE_FAST_LIB)

.PHONY: top-views
top-views: $(TOP_RESULTS)/$(TOP).lef $(TOP_VIEW_LIBS)

$(TOP_RESULTS)/$(TOP).lef: $(TOP_RESULTS)/final.odb flow/top/abstract.tcl
	$(top_env) $(call pnr,flow/top/abstract.tcl,$(TOP_RESULTS)/abstract.log)

$(TOP_RESULTS)/$(TOP)_%.lib: $(TOP_RESULTS)/final.odb flow/top/timing_view.tcl $(TOP_SDC)
	$(top_env) VIEW_CORNER=$* SLICE_VIEW_LIB=$(slice_view_$*) \
		$(call pnr,flow/top/timing_view.tcl,$(TOP_RESULTS)/timing_view_$*.log)

# The kit's layer table with the LEFs at absolute paths, since KLayout looks for them beside the DEF.
# It would also read every LEF in the DEF's folder, the bumps' a second time. The table has no Pad
# layer, and KLayout then streamed the bump vias' Pad squares onto M3, where they shorted the spine's
# wires, so Pad is added as layer 96.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram_256x128.lef) \
	$(SLICE_LEF) $(abspath $(TOP_RESULTS)/bump.lef)
TOP_CELL_GDS := $(addprefix $(TOP_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds)

$(TOP_RESULTS)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)|' \
		-e 's|<lefdef>|&<read-lef-with-def>false</read-lef-with-def>|' \
		-e "s|'V9 : 95/0';|&'Pad : 96/0';'Pad.PIN : 96/251';'Pad.LABEL : 96/2';|" $< > $@

# the slice's stream without its own copies of the kit's cells and vias, which would be drawn twice
$(TOP_RESULTS)/slice.gds: $(SLICE_GDS) scripts/block_gds.py
	python3 scripts/block_gds.py --block gsu_slice $(addprefix --library ,$(TOP_CELL_GDS)) \
		--keep fakeram7_128x64 --keep fakeram_256x128 --out $@ $<

# the memories inside the slices and the bumps have no drawn view and stay empty cells
$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/klayout.lyt $(TOP_RESULTS)/slice.gds
	GDS_ALLOW_EMPTY='fakeram.*|BUMP_.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_RESULTS)/final.def \
		-rd in_files="$(TOP_CELL_GDS) $(TOP_RESULTS)/slice.gds" -rd seal_file= -rd layer_map= -rd out_file=$(@:.gds=.part.gds) \
		-rd tech_file=$(TOP_RESULTS)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP_RESULTS)/gds.log 2>&1 \
		|| { tail -20 $(TOP_RESULTS)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

# supply feed points for sign-off's drop analysis, on the M9 straps under the bumps
SIGNOFF_BUMPS := signoff/$(TOP).bumps.toml
top-bump-sources: $(SIGNOFF_BUMPS)
$(SIGNOFF_BUMPS): $(TOP_RESULTS)/pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --bumps $(TOP_RESULTS)/bumps.tsv --def $(TOP_RESULTS)/pdn.def \
		--bump-size $(BUMP_SIZE) --out $@

# static drop at the planned peak powers, fed at the bumps
IR_STAGE ?= place
top-ir: $(TOP_RESULTS)/$(IR_STAGE).odb $(SIGNOFF_BUMPS) flow/top/ir.tcl
	$(top_env) IR_STAGE=$(IR_STAGE) BUMP_SOURCES=$(SIGNOFF_BUMPS) $(call pnr,flow/top/ir.tcl,$(TOP_RESULTS)/ir_$(IR_STAGE).log)

top-check: $(TOP_RESULTS)/place.odb
	python3 scripts/check_top_floorplan.py --lef $(SLICE_LEF) --lef $(TOP_RESULTS)/bump.lef --pitch $(BUMP_PITCH) \
		$(TOP_RESULTS)/place.def

PICTURE_STAGE ?= place
top-picture: $(TOP_RESULTS)/$(PICTURE_STAGE).odb
	$(top_env) STAGE=$(PICTURE_STAGE) $(call layout_picture,flow/top/image.tcl,$(TOP_RESULTS)/picture.log)

# the picture of the README, from the placed top
doc/layout.png: $(TOP_RESULTS)/place.odb flow/top/doc_image.tcl
	$(top_env) STAGE=place IMAGE=$@ $(call layout_picture,flow/top/doc_image.tcl,$(TOP_RESULTS)/doc_image.log)
