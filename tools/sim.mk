SIM_SEED ?= 1
BENCH_PERIOD_NS ?= 1.25

# $(call lint_rtl,TOP,SOURCES)
lint_rtl = verilator --lint-only -Wall -Wno-fatal --top-module $(1) -y tb/models $(2)

# $(call run_bench,FILELIST,TOP,LOGDIR,RUNS): one simulation a run, every run must pass
run_bench = mkdir -p $(3) && failed=0 && for run in $(4); do \
	  poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(3)/$$run.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(3)/$$run.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass $$run"; else echo "FAIL $$run: $$last"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# $(call run_unit,FILELIST,TOP,LOGDIR)
run_unit = mkdir -p $(3) && poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) > $(3)/sim.log 2>&1 \
	&& echo "pass $(2)" || { tail -5 $(3)/sim.log; echo "FAIL $(2)"; exit 1; }
