TOP := gsu_top
TOP_RESULTS := build/$(TOP)
TOP_RTL ?= $(filter-out rtl/gsu_slice.v,$(wildcard rtl/*.v))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_NETLIST ?= $(TOP_RESULTS)/1_synth.v
TOP_STAGES := floorplan bumps pdn place cts route

# the slice's abstract and timing views, as its flow writes them
SLICE_LEF ?= build/gsu_slice/gsu_slice.lef
SLICE_LIB ?= build/gsu_slice/gsu_slice_slow.lib
SLICE_FAST_LIB ?= build/gsu_slice/gsu_slice_fast.lib

PLACE_DENSITY ?= 0.6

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

.PHONY: top-synth $(addprefix top-,$(TOP_STAGES)) top-ir top-check top-picture

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/floorplan.odb
top-bumps: $(TOP_RESULTS)/bumps.odb
top-pdn: $(TOP_RESULTS)/pdn.odb
top-place: $(TOP_RESULTS)/place.odb
top-cts: $(TOP_RESULTS)/cts.odb
top-route: $(TOP_RESULTS)/route.odb

# the slices stay instances of their hardened view
$(TOP_RESULTS)/1_synth.v: export SYNTH_BLOCK_LIBS = $(SLICE_LIB)
$(TOP_RESULTS)/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LIB)
	$(call synthesize,$(TOP),$(TOP_RESULTS),$(TOP_SDC),$(TOP_RTL))

$(TOP_RESULTS)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB) flow/top/floorplan.tcl flow/top/views.tcl \
		flow/common/libraries.tcl
	mkdir -p $(TOP_RESULTS)
	$(top_env) $(call pnr,flow/top/floorplan.tcl,$(TOP_RESULTS)/floorplan.log)

$(TOP_RESULTS)/bumps.odb: $(TOP_RESULTS)/floorplan.odb flow/top/bumps.tcl
	$(top_env) $(call pnr,flow/top/bumps.tcl,$(TOP_RESULTS)/bumps.log)

$(TOP_RESULTS)/pdn.odb: $(TOP_RESULTS)/bumps.odb flow/top/pdn.tcl
	$(top_env) $(call pnr,flow/top/pdn.tcl,$(TOP_RESULTS)/pdn.log)

$(TOP_RESULTS)/place.odb: $(TOP_RESULTS)/pdn.odb flow/top/place.tcl
	$(top_env) $(call pnr,flow/top/place.tcl,$(TOP_RESULTS)/place.log)

$(TOP_RESULTS)/cts.odb: $(TOP_RESULTS)/place.odb flow/top/cts.tcl
	$(top_env) $(call pnr,flow/top/cts.tcl,$(TOP_RESULTS)/cts.log)

$(TOP_RESULTS)/route.odb: $(TOP_RESULTS)/cts.odb flow/top/route.tcl
	$(top_env) $(call pnr,flow/top/route.tcl,$(TOP_RESULTS)/route.log)

# static drop of the placed design at the planned peak powers, fed at the bumps
top-ir: $(TOP_RESULTS)/place.odb flow/top/ir.tcl
	$(top_env) IR_STAGE=place $(call pnr,flow/top/ir.tcl,$(TOP_RESULTS)/ir.log)

top-check: $(TOP_RESULTS)/place.odb
	python3 scripts/check_top_floorplan.py --lef $(SLICE_LEF) --lef $(TOP_RESULTS)/bump.lef --pitch $(BUMP_PITCH) \
		$(TOP_RESULTS)/place.def

top-picture: $(TOP_RESULTS)/place.odb
	$(top_env) STAGE=place $(call layout_picture,flow/top/image.tcl,$(TOP_RESULTS)/picture.log)
