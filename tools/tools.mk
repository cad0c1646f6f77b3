# ============================================================================
# tools.mk: tool commands and options of the flow
# ============================================================================

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
FLOW_THREADS ?= 4

# ---------------------------------------------------------------- synthesis
# $(call synthesize,OUT_DIR,RESIDUAL_LANES) writes OUT_DIR/$(TOP).v with the
# stages and hints that the equivalence checker reads.
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(TOP), RESIDUAL_LANES=$(2), log in $(1)/synth.log"
	@SYNTH_OUT_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_RESIDUAL_LANES=$(2) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(TECH_LIB_SS)" SYNTH_LEF=$(TECH_LEF_MERGED) \
	SYNTH_DONT_USE="$(TECH_SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="$(TECH_TIE_HIGH)" SYNTH_TIE_LOW="$(TECH_TIE_LOW)" \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(1)/synth.log || true
endef

# ---------------------------------------------------------------- layout
# The layout flow is OpenROAD-flow-scripts with the router as its OpenROAD.
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
