# ============================================================================
# tools.mk: tool commands and options of the flow
# ============================================================================

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
FLOW_THREADS ?= 8

# ---------------------------------------------------------------- synthesis
# $(call synthesize,OUT_DIR,RESIDUAL_LANES[,1]) writes OUT_DIR/$(TOP).v with the
# stages and hints that the equivalence checker reads. With 1, the netlist
# keeps every module, for the size report by unit.
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(TOP), RESIDUAL_LANES=$(2), log in $(1)/synth.log"
	@SYNTH_OUT_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_BY_UNIT=$(3) \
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

# ---------------------------------------------------------------- extraction
# $(call extract_routed,RESULTS_DIR,OUT_DIR) extracts the routed DEF with the
# kit's rules in OpenROAD, whose extraction sign-off uses, and times the
# routed database on it with the router's timer, which made the estimates.
RCX_EXE ?= openroad

define extract_routed
	@mkdir -p $(2)
	RCX_LEF=$(TECH_LEF_MERGED) RCX_DEF=$(1)/6_final.def RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	RCX_KIT_RC=$(KIT_DIR)/setRC.tcl \
	RCX_OUT=$(2) RCX_TOP=$(TOP) \
	$(RCX_EXE) -no_init -exit -threads $(FLOW_THREADS) rcx/extract.tcl > $(2)/extract.log 2>&1 \
	    || { tail -20 $(2)/extract.log; exit 1; }
	CORNERS="slow fast" SLOW_LIB_FILES="$(TECH_LIB_SS)" FAST_LIB_FILES="$(TECH_LIB_FF)" \
	RCX_RESULTS=$(1) RCX_OUT=$(2) RCX_TOP=$(TOP) RCX_FLOW_DIR=$(PROJECT_DIR)/flow \
	$(PNR_EXE) -threads $(FLOW_THREADS) -exit rcx/time_extracted.tcl > $(2)/time.log 2>&1 \
	    || { tail -20 $(2)/time.log; exit 1; }
endef
