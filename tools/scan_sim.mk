SCAN_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT ?= 1800

# $(call scan_shift,NETLIST,FOLDER,OPTIONS): trace the chains, then shift them in the simulator
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --out $(2) --timeout $(SCAN_SIM_TIMEOUT) $(3) \
	--sim '$(SIM) --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) --seed $(SIM_SEED) -f {files} --top {top}' \
	2>&1 | tee $(2).log; exit $${PIPESTATUS[0]}
