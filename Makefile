SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/scan_sim.mk
include flow/slice.mk
include flow/top.mk
include tools/equiv.mk
include flow/scan.mk
include flow/flat.mk
include flow/flat_ir.mk
include flow/clock.mk
include flow/ir_map.mk
-include model/model.mk

BENCH_RUNS := basic two_hop sustained feature_burst peak reset_core reset_pulse reset_fabric backpressure errors review \
	page_cross fabric_pulse status_reset wide_degree stray_beat repairs
# runs of the bench with the crossing probes, which the sign-off bench cannot hold
BENCH_PROBE_RUNS := config_cdc reset_edges write_lag
UNIT_BENCHES := gsu_remap gsu_xbar gsu_slice gsu_roundtrip

.PHONY: help lint bench bench-probe unit ci signoff signoff-slice signoff-top early clean

help:
	@echo "targets: lint bench unit model slice-place slice-finish top-place top-route ci signoff handoff"

lint:
	$(call lint_rtl,gsu_top,$(sort $(wildcard rtl/*.v)))

# every run of the top-level bench in the simulator, one log a run
bench:
	$(call run_bench,tb/gsu_tb.f,gsu_tb,build/bench,$(BENCH_RUNS)); status=$$?; \
	$(call run_bench,tb/gsu_tb_cdc.f,gsu_tb_cdc,build/bench,$(BENCH_PROBE_RUNS)) && [ $$status -eq 0 ]

# the runs that probe inside the design, which the sign-off bench cannot hold
bench-probe:
	$(call run_bench,tb/gsu_tb_cdc.f,gsu_tb_cdc,build/bench,$(BENCH_PROBE_RUNS))

unit:
	$(foreach bench,$(UNIT_BENCHES),$(call run_unit,tb/unit/$(bench).f,$(bench)_tb,build/unit/$(bench)) &&) true

ci:
	scripts/ci.sh

# Sign-off of both levels from their sources. Each part's wall time goes to build/signoff_times.tsv.
# The two sign-off runs go one after the other, since together they would need more memory than the
# machine has, each at a fixed core count.
SIGNOFF_TIMES := build/signoff_times.tsv
SIGNOFF_JOBS_SLICE ?= 12
SIGNOFF_JOBS_TOP ?= 12
SIGNOFF_FLAGS ?= --record
OWN_CHECKS := scan-sim xcheck flat-timing clock-report flat-ir ir-maps slice-vt-check top-vt-check slice-check top-check

# $(call timed,PART,COMMAND): runs COMMAND and appends PART, seconds and exit status to the table
timed = mkdir -p build && start=$$(date +%s) && { $(2); }; rc=$$?; \
	printf '%s\t%s\t%s\n' '$(1)' $$(( $$(date +%s) - start )) $$rc >> $(SIGNOFF_TIMES); exit $$rc

signoff-slice: slice-finish slice-views
	$(call timed,gsu_slice sign-off,signoff run signoff/gsu_slice.toml -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_FLAGS))

signoff-top: top-finish top-views
	$(call timed,gsu_top sign-off,signoff run signoff/gsu_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS))

# the project's own checks, one timed part each; flat IR and the drop maps read the sign-off runs' tables
.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))
own-checks: $(addprefix own-,$(OWN_CHECKS))
$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(call timed,$*,$(MAKE) $*)

# Layouts first, then both sign-off runs, then the own checks, which run whatever the verdicts were;
# the target fails if any part failed.
signoff:
	mkdir -p build && printf 'part\tseconds\texit\n' > $(SIGNOFF_TIMES)
	$(call timed,gsu_slice layout and views,$(MAKE) slice-finish slice-views)
	$(call timed,gsu_top layout and views,$(MAKE) top-finish top-views)
	$(MAKE) -k signoff-slice signoff-top; rc=$$?; \
	$(MAKE) -k own-checks; rc2=$$?; \
	cat $(SIGNOFF_TIMES); exit $$(( rc | rc2 ))

include flow/handoff.mk
include flow/integration.mk
include tools/power.mk
include flow/power.mk
include flow/classes.mk
include flow/wire_rc.mk

early: $(SLICE_RESULTS)/place.def $(TOP_RESULTS)/1_synth.v
	signoff run signoff/gsu_slice.toml --early $(SLICE_RESULTS)/place.def
	signoff run signoff/gsu_top.toml --early $(TOP_RESULTS)/1_synth.v

clean:
	rm -rf build/gsu_slice build/gsu_top build/bench build/unit build/ci build/equiv

# project checks of targets that sign-off does not measure
.PHONY: slice-vt-check top-vt-check xcheck

# Vt share of the final layouts, with the tree's and the repairs' cells
slice-vt-check: $(SLICE_RESULTS)/final.odb
	python3 scripts/vt_share.py $(SLICE_RESULTS)/final.def

top-vt-check: $(TOP_RESULTS)/final.odb
	python3 scripts/vt_share.py $(TOP_RESULTS)/final.def

# cell counts by unit, from a synthesis that keeps every module's borders
.PHONY: cell-breakdown
cell-breakdown: $(SLICE_RESULTS)/units/1_synth.v $(TOP_RESULTS)/units/1_synth.v scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py $(SLICE_RESULTS)/units/1_synth.v --top $(SLICE) \
		--macro fakeram7_128x64 --macro fakeram_256x128 | tee $(SLICE_RESULTS)/units/breakdown.tsv; exit $${PIPESTATUS[0]}
	python3 scripts/cell_breakdown.py $(TOP_RESULTS)/units/1_synth.v --top $(TOP) --macro $(SLICE) \
		| tee $(TOP_RESULTS)/units/breakdown.tsv; exit $${PIPESTATUS[0]}

$(SLICE_RESULTS)/units/1_synth.v: export SYNTH_KEEP_UNITS = 1
$(SLICE_RESULTS)/units/1_synth.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,$(SLICE),$(SLICE_RESULTS)/units,$(SLICE_SDC),$(SLICE_RTL))

$(TOP_RESULTS)/units/1_synth.v: export SYNTH_KEEP_UNITS = 1
$(TOP_RESULTS)/units/1_synth.v: export SYNTH_BLACKBOX = $(TOP_BLACKBOX)
$(TOP_RESULTS)/units/1_synth.v: export SYNTH_BLOCK_LIBS = $(SLICE_LIB)
$(TOP_RESULTS)/units/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LIB)
	$(call synthesize,$(TOP),$(TOP_RESULTS)/units,$(TOP_SDC),$(TOP_RTL))

# four-state runs in which no output may be unknown once reset has acted
xcheck:
	$(call run_bench,tb/gsu_tb.f,gsu_tb,build/xcheck,basic reset_core reset_fabric)
