# The routed top level, by absolute path, which matches none of the layout rules, so that a
# calibration never remakes a layout.
WIRE_RC_DIR ?= $(abspath $(TOP_RESULTS))
WIRE_RC_OUT ?= $(TOP_RESULTS)/wire_rc.tcl

.PHONY: wire-calibration

# per-layer wire values fitted to the extraction, to compare with the platform's estimate
wire-calibration: scripts/wire_calibration.py
	python3 scripts/wire_calibration.py --def $(WIRE_RC_DIR)/eco.def --spef $(WIRE_RC_DIR)/eco.spef \
		--platform-rc $(TOP_PLATFORM)/setRC.tcl --out $(WIRE_RC_OUT)
