FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr
LAYOUT_VIEWER := openroad
SIM := poppy sim
EQUIV := eqcheck

# $(call synthesize,TOP,RESULTS,SDC,SOURCES)
synthesize = mkdir -p $(2) && SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call pnr,SCRIPT,LOG)
pnr = PNR_OPTIONS=tools/pnr_options.tcl $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { tail -20 $(2); exit 1; }

# $(call layout_picture,SCRIPT,LOG)
layout_picture = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
