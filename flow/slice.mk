SLICE := gsu_slice
SLICE_RESULTS := build/$(SLICE)
# the slice's own modules, so that edits of the top level leave it alone
SLICE_MODULES := gsu_slice gsu_clock_gate gsu_csr_walker gsu_hash gsu_landing_buf gsu_remap gsu_remap_node_fifo \
	gsu_remap_wbuf gsu_sampler gsu_sampler_context gsu_sram_128x64 gsu_sram_256x128
SLICE_RTL ?= $(patsubst %,rtl/%.v,$(SLICE_MODULES))
SLICE_SDC := constraints/$(SLICE).func.sdc
SLICE_STAGES := floorplan pdn place cts route finish

# outline at 53% of the routed cell and macro area: 4241 sites of 0.054 um by 471 rows of 0.27 um
SLICE_WIDTH ?= 229.014
SLICE_HEIGHT ?= 127.17

slice_env = DESIGN=$(SLICE) RESULTS_DIR=$(SLICE_RESULTS) FLOW_DIR=flow SDC_FILE=$(SLICE_SDC) \
	SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT)

.PHONY: slice-synth $(addprefix slice-,$(SLICE_STAGES)) slice-views slice-check slice-picture

slice-synth: $(SLICE_RESULTS)/1_synth.v
slice-floorplan: $(SLICE_RESULTS)/floorplan.odb
slice-pdn: $(SLICE_RESULTS)/pdn.odb
slice-place: $(SLICE_RESULTS)/place.odb
slice-cts: $(SLICE_RESULTS)/cts.odb
slice-route: $(SLICE_RESULTS)/route.odb
slice-finish: $(SLICE_RESULTS)/final.gds

$(SLICE_RESULTS)/1_synth.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,$(SLICE),$(SLICE_RESULTS),$(SLICE_SDC),$(SLICE_RTL))

# each stage reads the database of the one before and writes STAGE.odb and STAGE.def
$(SLICE_RESULTS)/floorplan.odb: $(SLICE_RESULTS)/1_synth.v flow/common/scan_swap.tcl
$(SLICE_RESULTS)/pdn.odb: $(SLICE_RESULTS)/floorplan.odb
$(SLICE_RESULTS)/place.odb: $(SLICE_RESULTS)/pdn.odb flow/common/scan_stitch.tcl $(SLICE_SDC)
$(SLICE_RESULTS)/cts.odb: $(SLICE_RESULTS)/place.odb flow/common/scan_stitch.tcl $(SLICE_SDC)
$(SLICE_RESULTS)/route.odb: $(SLICE_RESULTS)/cts.odb $(SLICE_SDC)
$(SLICE_RESULTS)/final.odb: $(SLICE_RESULTS)/route.odb

$(SLICE_RESULTS)/%.odb: flow/slice/%.tcl flow/common/libraries.tcl
	$(slice_env) $(call pnr,$<,$(SLICE_RESULTS)/$*.log)

$(SLICE_RESULTS)/final.odb: flow/slice/finish.tcl flow/common/libraries.tcl
	$(slice_env) $(call pnr,$<,$(SLICE_RESULTS)/finish.log)

# the kit's layer table with the LEFs at absolute paths, since KLayout looks for them beside the DEF
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(addprefix $(SLICE_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram_256x128.lef)
SLICE_CELL_GDS := $(addprefix $(SLICE_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds)

$(SLICE_RESULTS)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(SLICE_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# the memories have no drawn view in the kit and stay empty cells
$(SLICE_RESULTS)/final.gds: $(SLICE_RESULTS)/final.odb $(SLICE_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(SLICE) -rd in_def=$(SLICE_RESULTS)/final.def -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(@:.gds=.part.gds) \
		-rd tech_file=$(SLICE_RESULTS)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_RESULTS)/gds.log 2>&1 \
		|| { tail -20 $(SLICE_RESULTS)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@

# hand-off views for the top level: abstract, routed netlist and parasitics, then a
# Liberty view for each corner in a session of its own
SLICE_CORNERS := slow typical fast
SLICE_LIBS := $(foreach corner,$(SLICE_CORNERS),$(SLICE_RESULTS)/$(SLICE)_$(corner).lib)

slice-views: $(SLICE_RESULTS)/$(SLICE).lef $(SLICE_LIBS)

$(SLICE_RESULTS)/$(SLICE).lef $(SLICE_RESULTS)/final.v $(SLICE_RESULTS)/final.spef &: $(SLICE_RESULTS)/final.odb \
		flow/slice/abstract.tcl flow/common/libraries.tcl
	$(slice_env) $(call pnr,flow/slice/abstract.tcl,$(SLICE_RESULTS)/abstract.log)

$(SLICE_RESULTS)/$(SLICE)_%.lib: $(SLICE_RESULTS)/final.spef flow/slice/views.tcl $(SLICE_SDC)
	$(slice_env) VIEW_CORNER=$* $(call pnr,flow/slice/views.tcl,$(SLICE_RESULTS)/views_$*.log)

slice-check: $(SLICE_RESULTS)/place.odb
	python3 scripts/check_floorplan.py $(SLICE_RESULTS)/place.def

slice-picture: $(SLICE_RESULTS)/place.png

$(SLICE_RESULTS)/%.png: $(SLICE_RESULTS)/%.odb flow/common/picture.tcl
	$(slice_env) STAGE=$* $(call layout_picture,flow/common/picture.tcl,$(SLICE_RESULTS)/picture.log)

# the slice's picture in the documents, from the routed slice
doc/slice_layout.png: $(SLICE_RESULTS)/route.odb flow/slice/doc_image.tcl
	$(slice_env) STAGE=route IMAGE=$@ $(call layout_picture,flow/slice/doc_image.tcl,$(SLICE_RESULTS)/doc_image.log)
