# ============================================================================
# equiv.mk: equivalence of the placed netlist and check simulations
# ============================================================================
# Included after the layout section of the Makefile, which sets RESULTS.

EQUIV_DIR      := $(BUILD_DIR)/equiv
PLACED_NETLIST := $(RESULTS)/3_place.v
EQUIV_WALL_S   ?= 1200
comma          := ,
empty          :=
space          := $(empty) $(empty)

# Simulator command of the project's check scripts, which put in the top
# and the file list.
CHECK_SIM = $(SIM_EXE) sim -nospecify --top {top} -f {files}

.PHONY: equiv

# ---------------------------------------------------------------- placed netlist
$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD_DIR)/netlist
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD_DIR)/netlist/write_placed.tcl
	$(PNR_EXE) -exit $(BUILD_DIR)/netlist/write_placed.tcl > $(BUILD_DIR)/netlist/write_placed.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/netlist/write_placed.log; exit 1; }

# ---------------------------------------------------------------- equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Scan is held off (scan_en 0) and the scan outputs, which the RTL ties
# low, are taken off both sides. With two clocks the pulse rule is off, so
# glitches and crossings are left to sign-off's crossing check.
EQUIV_CLOCKS := clk apb_clk

equiv: $(PLACED_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@test -n "$(RTL_FILES)" || { echo "equiv: no RTL in rtl/"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(TOP) -G RESIDUAL_LANES=$(RESIDUAL_LANES) --lib "$(TECH_LIB_SS)" \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case|stop) " $(EQUIV_DIR)/in/ref.findings || true
	$(PYTHON) scripts/remove_ports.py $(PLACED_NETLIST) --top $(TOP) --port scan_out -o $(EQUIV_DIR)/in/net.v
	cp -rL $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp -rL $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TECH_LIB_SS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages', 'in/hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep "Verdict:" equiv.log | tail -1; \
	    if [ $$status -ne 0 ]; then echo "equiv: placed netlist not proved equal to the RTL (exit $$status)"; exit 1; fi
	@echo "equiv: placed netlist proved equal to the RTL"

# ---------------------------------------------------------------- four-state bench
# The testbench's runs in the four-state simulator (tb/run.sh --four-state).
BENCH_SIM4 = $(SIM_EXE) sim -f {files} --top piautos_cce_tb --seed {seed} --threads 4

.PHONY: bench-four-state
bench-four-state:
	BENCH_SIM4='$(BENCH_SIM4)' BENCH_BUILD=$(BUILD_DIR)/tb4 tb/run.sh --four-state
