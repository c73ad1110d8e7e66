SCAN_RESULTS := build/scan_sim
SCAN_SLICE_NETLIST ?= build/gsu_slice/final.v
SCAN_TOP_NETLIST ?= build/gsu_top/final.v
SCAN_MAX_LENGTH ?= 1600

# The top's run simulates the slice netlist in every slice instance. With SCAN_TOP_SLICE=model each
# slice chain is replaced by a shift register of its traced length and inversion.
SCAN_TOP_SLICE ?= netlist
scan_top_slice := $(if $(filter netlist,$(SCAN_TOP_SLICE)),--flat)

.PHONY: scan-sim scan-sim-slice scan-sim-top

scan-sim: scan-sim-slice scan-sim-top

# shift mode holds scan_en and test_mode high and the resets inactive, as the shift constraints do
scan-sim-slice:
	mkdir -p $(SCAN_RESULTS)
	$(call scan_shift,$(SCAN_SLICE_NETLIST),$(SCAN_RESULTS)/gsu_slice,--set scan_en=1 --set rst_n=1 \
		--chains 8 --default-clock clk --max-length $(SCAN_MAX_LENGTH))

# scan bits 0 to 63 pass through the slices, eight a slice, and bits 64 to 79 carry the top's own
# chains, of which bit 79 is clocked by hclk
scan-sim-top:
	mkdir -p $(SCAN_RESULTS)
	$(call scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_RESULTS)/gsu_top,--block $(SCAN_SLICE_NETLIST) $(scan_top_slice) \
		--set scan_en=1 --set test_mode=1 --set rst_n=1 --set hresetn=1 \
		--chains 80 --default-clock clk --clock 79=hclk --max-length $(SCAN_MAX_LENGTH))
