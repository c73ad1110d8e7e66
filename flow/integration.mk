# tables of doc/integration.rst from the built layouts, the constraints and the sign-off reports
INTEGRATION_RUN ?= the release run of 03f3fd0

.PHONY: integration-tables

# The inputs are not prerequisites, so that this target never remakes a layout or a report. The
# script fails on any input it cannot find or read.
integration-tables:
	python3 scripts/integration_tables.py --run "$(INTEGRATION_RUN)" --build build --constraints constraints \
		--doc doc --out doc/integration
