POWER_SIM_THREADS ?= 3

# $(call power_sim,FILELIST,RUN,VCD,LOG,DESIGN): one bench run that writes the dump of the file list's
# dump module. DESIGN's registers and memories start from random two-state values, as in a two-state
# simulator, because unknown values from a four-state start would hide transitions from the count.
power_sim = $(SIM) -f $(1) --top gsu_tb --seed $(SIM_SEED) --threads $(POWER_SIM_THREADS) \
	--build-threads $(POWER_SIM_THREADS) --two-state=random:$(SIM_SEED) --two-state-module $(5) \
	+test=$(2) +period_ns=$(BENCH_PERIOD_NS) +power_vcd=$(abspath $(3)) > $(4) 2>&1 \
	&& [ "$$(tail -1 $(4))" = "BENCH PASS" ] || { echo "FAIL $(2): $$(tail -1 $(4)) (log $(4))"; false; }
