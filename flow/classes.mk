CLASSES_DEF ?= $(TOP_RESULTS)/final.def
CLASSES_POWER ?= build/signoff/$(TOP)/power/instances.tsv
CLASSES_OUT ?= $(TOP_RESULTS)/cell_classes.tsv

# the slow corner in both flavors, as the layout reads it
classes_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
classes_liberty = $(foreach flavor,LVT SLVT,$(addprefix $(classes_lib_dir)/asap7sc7p5t_,AO_$(flavor)_SS_nldm_211120.lib.gz \
	INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
	SEQ_$(flavor)_SS_nldm_220123.lib))

.PHONY: cell-classes

# the final DEF is a layout target, so it stays out of the prerequisites and the report never remakes a layout
cell-classes:
	python3 scripts/cell_classes.py --def $(CLASSES_DEF) --power $(CLASSES_POWER) \
		$(addprefix --liberty ,$(classes_liberty)) --out $(CLASSES_OUT)
