# ============================================================================
# Makefile: build of piautos_cce
# ============================================================================

PROJECT_DIR    := $(CURDIR)

# ---------------------------------------------------------------- grade
# GRADE selects the core clock: 1000 for the 1.0 GHz grade, 1250 for the
# 1.25 GHz grade. Each grade has its own constraints, flow settings, build
# folder and sign-off configuration, on the same RTL.
GRADE ?= 1000
ifeq ($(GRADE),1000)
GRADE_SUFFIX :=
BUILD_DIR    := $(CURDIR)/build
else ifeq ($(GRADE),1250)
GRADE_SUFFIX := _1250
BUILD_DIR    := $(CURDIR)/build/grade_1250
else
$(error GRADE is 1000 or 1250, not $(GRADE))
endif

# ---------------------------------------------------------------- level
# LEVEL selects the released block or the compact derivative, which has the
# 1.0 GHz grade's constraints on a narrower outline. Whatever follows the
# outline or the layout is a file of each level: flow settings, floorplan
# settings, layer table, correlation record, spare table and sign-off
# configuration.
LEVEL ?= piautos_cce
ifeq ($(LEVEL),piautos_cce)
LEVEL_SUFFIX :=
LAYOUT_CONFIG := flow/config.mk
else ifeq ($(LEVEL),piautos_cce_compact)
ifneq ($(GRADE),1000)
$(error the compact derivative has the 1.0 GHz grade only)
endif
LEVEL_SUFFIX  := _compact
BUILD_DIR     := $(CURDIR)/build/compact
LAYOUT_CONFIG := flow/compact.mk
else
$(error LEVEL is piautos_cce or piautos_cce_compact, not $(LEVEL))
endif
CONFIG         := piautos_cce$(GRADE_SUFFIX)$(LEVEL_SUFFIX)
LAYER_TABLE    := rcx/layer_rc$(LEVEL_SUFFIX).tcl
SPARE_TABLE    := flow/spare_cells$(LEVEL_SUFFIX).txt
STAMPS         := $(BUILD_DIR)/stamps
TOP            := piautos_cce
RESIDUAL_LANES ?= 8
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC       := constraints/func$(GRADE_SUFFIX).sdc
GRADE_SDC      := $(FLOW_SDC) constraints/shift$(GRADE_SUFFIX).sdc constraints/func_common.sdc \
                  constraints/shift_common.sdc constraints/common.sdc constraints/scan_ports.sdc
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow
KIT_DIR        := $(FLOW_HOME)/platforms/asap7

# Cell area of the first synthesis at RESIDUAL_LANES = 8 (um2), which fixed
# the outline at RTL freeze: die 246.240 x 125.280 um.
FLOORPLAN_CELL_AREA ?= 4486

include tools/tools.mk

.PHONY: all tech synth synth-counts floorplan place cts grt route finish gds rc-correlation early power-sources \
        clean-layout FORCE
all: finish

# ---------------------------------------------------------------- content stamps
# A stamp holds the hash of its inputs' contents and is rewritten only when
# that hash changes, so every stage follows content, not file dates.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# ---------------------------------------------------------------- technology
# The kit's settings live in tech/, and the block's macros and extra
# don't-use cells in its flow settings.
TECH_BLOCK := flow/technology.toml
KIT_FILES  := $(wildcard $(KIT_DIR)/lef/asap7*.lef $(KIT_DIR)/lef/fakeram*.lef \
                         $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*VT_*.lib* $(KIT_DIR)/lib/NLDM/fakeram*.lib \
                         $(KIT_DIR)/gds/asap7sc7p5t_28_*.gds)

$(STAMPS)/tech.sha: FORCE
	$(call content_stamp,$(KIT_DIR),tech/make_tech.py tech/asap7.toml $(TECH_BLOCK) $(KIT_FILES))

$(BUILD_DIR)/tech/tech.mk: $(STAMPS)/tech.sha
	$(PYTHON) tech/make_tech.py --settings tech/asap7.toml --block $(TECH_BLOCK) --out $(BUILD_DIR)/tech \
	    --platform-dir $(KIT_DIR)
	@touch $@

tech: $(BUILD_DIR)/tech/tech.mk

# Two more builds of the set-up, each into a folder of its own, must give
# the manifest of build/tech, hashes of every view and list included.
TECH_REPEAT_DIR := $(BUILD_DIR)/tech_repeat

.PHONY: tech-repeat
tech-repeat: tech
	rm -rf $(TECH_REPEAT_DIR)
	for copy in first second; do \
	    $(PYTHON) tech/make_tech.py --settings tech/asap7.toml --block $(TECH_BLOCK) \
	        --out $(TECH_REPEAT_DIR)/$$copy --platform-dir $(KIT_DIR) || exit 1; \
	done
	cmp $(TECH_REPEAT_DIR)/first/manifest.json $(TECH_REPEAT_DIR)/second/manifest.json
	cmp $(TECH_REPEAT_DIR)/first/manifest.json $(BUILD_DIR)/tech/manifest.json
	@sha256sum $(BUILD_DIR)/tech/manifest.json $(TECH_REPEAT_DIR)/*/manifest.json
	@echo "tech-repeat: the three manifests are equal"

-include $(BUILD_DIR)/tech/tech.mk

# ---------------------------------------------------------------- synthesis
SYNTH_DIR := $(BUILD_DIR)/synth

# Synthesis maps to every flavour at 1.0 GHz. The 1.25 GHz grade maps flops
# to LVT and logic to LVT or RVT, so that SLVT comes only from repair.
SYNTH_LIB_FILES = $(TECH_LIB_SS)
ifeq ($(GRADE),1250)
SYNTH_LIB_FILES = $(foreach lib,$(TECH_LIB_SS),$(if $(findstring _SLVT_,$(lib))$(findstring _SEQ_RVT_,$(lib)),,$(lib)))
endif

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(call content_stamp,$(TOP) $(RESIDUAL_LANES) $(RTL_FILES) $(notdir $(SYNTH_LIB_FILES)),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(GRADE_SDC) $(STAMPS)/tech.sha)

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha $(BUILD_DIR)/tech/tech.mk
	$(call synthesize,$(SYNTH_DIR),$(RESIDUAL_LANES),0)
	$(PYTHON) flow/count_cells.py $@ --lef $(TECH_LEF_CELLS) --label "RESIDUAL_LANES=$(RESIDUAL_LANES)" \
	    --json $(SYNTH_DIR)/$(TOP).counts.json > $(SYNTH_DIR)/$(TOP).cell_report.txt
	@head -12 $(SYNTH_DIR)/$(TOP).cell_report.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Each legal RESIDUAL_LANES value, counted apart from the main netlist.
synth-counts: $(BUILD_DIR)/tech/tech.mk
	@for lanes in 6 7 8; do \
	    $(MAKE) --no-print-directory synth-lanes LANES=$$lanes || exit 1; \
	done
	@printf "%-16s %10s %10s %12s %8s\n" RESIDUAL_LANES cells flops "area (um2)" "SLVT %"
	@for lanes in 6 7 8; do \
	    $(PYTHON) -c "import json,sys; c=json.load(open(sys.argv[1])); \
	    print(f\"{sys.argv[2]:<16} {c['cells']:>10} {c['flops']:>10} {c['cell_area_um2']:>12.1f} {c['slvt_pct']:>8.1f}\")" \
	    $(SYNTH_DIR)/lanes_$$lanes/$(TOP).counts.json $$lanes; \
	done

# LANES is the value that synth-lanes synthesizes; synth-counts sets it.
LANES ?= $(RESIDUAL_LANES)

synth-lanes:
	$(call synthesize,$(SYNTH_DIR)/lanes_$(LANES),$(LANES),0)
	$(PYTHON) flow/count_cells.py $(SYNTH_DIR)/lanes_$(LANES)/$(TOP).v --lef $(TECH_LEF_CELLS) \
	    --label "RESIDUAL_LANES=$(LANES)" --json $(SYNTH_DIR)/lanes_$(LANES)/$(TOP).counts.json \
	    > $(SYNTH_DIR)/lanes_$(LANES)/$(TOP).cell_report.txt

# ---------------------------------------------------------------- size by unit
# Cells and area of each unit beside the plan's estimate, from a synthesis
# that keeps every module. The flat netlist names only the registers and
# clock gates after their unit, so it cannot be counted by unit.
BY_UNIT_DIR := $(SYNTH_DIR)/by_unit

.PHONY: size-by-unit
size-by-unit: $(SYNTH_DIR)/$(TOP).v
	$(call synthesize,$(BY_UNIT_DIR),$(RESIDUAL_LANES),1)
	$(PYTHON) flow/size_by_unit.py $(BY_UNIT_DIR)/$(TOP).v --top $(TOP) --lef $(TECH_LEF_CELLS) \
	    --flat $(SYNTH_DIR)/$(TOP).v --json $(BY_UNIT_DIR)/size_by_unit.json > $(BY_UNIT_DIR)/size_by_unit.txt; \
	    status=$$?; cat $(BY_UNIT_DIR)/size_by_unit.txt; exit $$status

# ---------------------------------------------------------------- floorplan inputs
LAYOUT_DIR := $(BUILD_DIR)/flow

# The derivative's outline and macro settings replace the released ones.
FLOORPLAN_SETTINGS := $(if $(LEVEL_SUFFIX),flow/floorplan$(LEVEL_SUFFIX).toml)

$(LAYOUT_DIR)/floorplan.mk: $(SYNTH_DIR)/$(TOP).v flow/floorplan.py $(FLOORPLAN_SETTINGS)
	$(PYTHON) flow/floorplan.py --counts $(SYNTH_DIR)/$(TOP).counts.json --lef $(TECH_LEF_CELLS) \
	    --out $(LAYOUT_DIR) $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA)) \
	    $(if $(FLOORPLAN_SETTINGS),--settings $(FLOORPLAN_SETTINGS))
	@touch $@

# ---------------------------------------------------------------- layout
# The flow's own make follows dates, so its results are cleared here when
# the content of a stage's inputs changes, and its synthesis step is held
# off with -o: the netlist comes from the synthesis above. Its rules name
# files that a stage writes beside its database, so it runs one job at a
# time even under make -j.
RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
REPORTS := $(LAYOUT_DIR)/reports/asap7/$(TOP)/base
LAYOUT   = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/$(LAYOUT_CONFIG) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
           WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=base GRADE=$(GRADE) LEVEL=$(LEVEL) FLOW_SDC=$(FLOW_SDC) \
           TECH_LEF=$(TECH_LEF_TECH) DONT_USE_CELLS="$(TECH_DONT_USE)" \
           $(LAYOUT_TOOL_VARS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(GRADE_SDC) flow/config.mk $(wildcard flow/grade$(GRADE_SUFFIX).mk) $(LAYOUT_CONFIG) flow/pdn.tcl flow/scan_swap.tcl flow/floorplan_post.tcl flow/macro_gates.tcl \
                   flow/scan_common.tcl $(LAYOUT_DIR)/floorplan.mk $(LAYOUT_DIR)/macro_place.tcl \
                   $(LAYOUT_DIR)/pin_place.tcl tools/tools.mk $(STAMPS)/tech.sha
PLACE_INPUTS     = flow/scan_stitch.tcl flow/place_report.tcl flow/port_buffers.tcl flow/stage_report.tcl $(LAYER_TABLE) \
                   tools/estimate.tcl
CTS_INPUTS       = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_enable_tree.tcl \
                   flow/clock_report.tcl flow/stage_report.tcl
GRT_INPUTS       = flow/grt.mk flow/grt_pre.tcl flow/grt_post.tcl flow/endpoint_dump.tcl flow/clock_report.tcl
ROUTE_INPUTS     = flow/route.mk
FINISH_INPUTS    = flow/finish.mk flow/final_pre.tcl flow/final_post.tcl

$(STAMPS)/floorplan.sha: $(LAYOUT_DIR)/floorplan.mk FORCE
	$(call content_stamp,floorplan,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sha: FORCE
	$(call content_stamp,place,$(PLACE_INPUTS))

$(STAMPS)/cts.sha: FORCE
	$(call content_stamp,cts,$(CTS_INPUTS))

$(STAMPS)/grt.sha: FORCE
	$(call content_stamp,grt,$(GRT_INPUTS))

$(STAMPS)/route.sha: FORCE
	$(call content_stamp,route,$(ROUTE_INPUTS))

$(STAMPS)/finish.sha: FORCE
	$(call content_stamp,finish,$(FINISH_INPUTS))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) floorplan

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT) place

place: $(RESULTS)/3_place.odb
	@sed -n '/report_worst_slack -max/,/report_tns/p;/^tns/p;/^worst slack/p;/Design area/p' \
	    $(REPORTS)/3_place_timing.rpt | head -8

# ---------------------------------------------------------------- clock tree to GDS
# Each stage starts from the database of the one before and clears every
# later result, so a changed input restarts the chain at its own stage.
LOGS    := $(LAYOUT_DIR)/logs/asap7/$(TOP)/base

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT) do-cts
	@cat $(REPORTS)/4_cts_stage.rpt

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(LAYOUT) do-5_1_grt
	@cat $(REPORTS)/5_1_grt_stage.rpt

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@last=$$(grep -h "Number of violations" $(LOGS)/5_2_route.log | tail -1); echo "$$last"; \
	case "$$last" in *"= 0.") ;; *) rm -f $(RESULTS)/5_route.odb; echo "route: violations left"; exit 1;; esac

route: $(RESULTS)/5_route.odb

# The final report writes the DEF that sign-off reads, since the router's
# own database is not readable by the open tools.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/finish.sha
	rm -f $(RESULTS)/6_*
	$(LAYOUT) do-finish
	$(LAYOUT) do-gds
	@cat $(REPORTS)/6_final_stage.rpt

finish: $(RESULTS)/6_final.gds
gds: finish

# ---------------------------------------------------------------- hold ECO
# Delay cells at the fast-corner hold endpoints of the routed 1.0 block,
# in rounds of its own folder. Each round times the last routed database on
# its extraction, in each mode, and stops once no endpoint is under the
# margin. The last round's database then takes the flow's final report and
# stream-out as the variant eco.
include flow/eco.mk

ECO_DIR     := $(BUILD_DIR)/eco
ECO_RESULTS := $(ECO_DIR)/flow/results/asap7/$(TOP)/eco
ECO_SCRIPTS := flow/eco.mk flow/eco_load.tcl flow/eco_endpoints.tcl flow/eco_hold.tcl flow/grt_pre.tcl \
               rcx/extract.tcl $(GRADE_SDC)
LAYOUT_ECO   = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/$(LAYOUT_CONFIG) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
               WORK_HOME=$(ECO_DIR)/flow FLOW_VARIANT=eco GRADE=$(GRADE) FLOW_SDC=$(FLOW_SDC) \
               TECH_LEF=$(TECH_LEF_TECH) DONT_USE_CELLS="$(TECH_DONT_USE)" $(LAYOUT_TOOL_VARS)

# $(call eco_session,SCRIPT,ODB,SPEF,LOG,SETTINGS): one session of the router
# on a routed database and its extraction
define eco_session
	CORNERS="slow fast" SLOW_LIB_FILES="$(TECH_LIB_SS)" FAST_LIB_FILES="$(TECH_LIB_FF)" \
	ECO_ODB=$(2) ECO_SPEF=$(3) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_TIMER_GAP=$(ECO_TIMER_GAP) \
	ECO_ONE_CORNER=$(ECO_ONE_CORNER) $(5) \
	$(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(call eco_extract,DEF,OUT_DIR)
define eco_extract
	RCX_LEF=$(TECH_LEF_MERGED) RCX_DEF=$(1) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules RCX_KIT_RC=$(KIT_DIR)/setRC.tcl \
	RCX_OUT=$(2) RCX_TOP=$(TOP) $(RCX_EXE) -no_init -exit -threads $(FLOW_THREADS) rcx/extract.tcl \
	    > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
endef

# $(call eco_endpoints,ROUND_DIR): endpoints under the margin in both modes
# With ECO_ONE_CORNER the fast corner's session lists the endpoints and a
# slow corner's session adds their setup slack.
define eco_endpoints
	for mode in func shift; do \
	    if [ "$(ECO_ONE_CORNER)" = 1 ]; then \
	        $(call eco_session,flow/eco_endpoints.tcl,$(1)/eco.odb,$(1)/$(TOP).spef,$(1)/endpoints_$$mode.log,\
	            CORNERS=fast ECO_PASS=hold ECO_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc ECO_MODE=$$mode \
	            ECO_ENDPOINTS=$(1)/endpoints_$$mode.tsv); \
	        $(call eco_session,flow/eco_endpoints.tcl,$(1)/eco.odb,$(1)/$(TOP).spef,$(1)/endpoints_$${mode}_setup.log,\
	            CORNERS=slow ECO_PASS=setup ECO_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc ECO_MODE=$$mode \
	            ECO_ENDPOINTS=$(1)/endpoints_$$mode.tsv); \
	    else \
	        $(call eco_session,flow/eco_endpoints.tcl,$(1)/eco.odb,$(1)/$(TOP).spef,$(1)/endpoints_$$mode.log,\
	            ECO_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc ECO_MODE=$$mode ECO_ENDPOINTS=$(1)/endpoints_$$mode.tsv); \
	    fi; \
	    grep "eco_endpoints:" $(1)/endpoints_$$mode.log; \
	done
endef

$(STAMPS)/eco.sha: FORCE
	$(call content_stamp,eco,$(ECO_SCRIPTS) $(RESULTS)/6_final.def)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sha
	@case "$(ECO_ROUNDS)" in ''|*[!0-9]*|0*) \
	    echo "eco: ECO_ROUNDS is '$(ECO_ROUNDS)', not a whole number of at least 1; no round run"; exit 1;; \
	esac
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/round_0 $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_DIR)/round_0/eco.odb
	cp $(RESULTS)/6_final.def $(ECO_DIR)/round_0/eco.def
	@last=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)) end; do \
	    start=$(ECO_DIR)/round_$$last; \
	    $(call eco_extract,$$start/eco.def,$$start); \
	    $(call eco_endpoints,$$start); \
	    left=$$(cat $$start/endpoints_func.tsv $$start/endpoints_shift.tsv | grep -v "^mode" | cut -f2 | sort -u | wc -l); \
	    if [ $$left -eq 0 ]; then break; fi; \
	    if [ $$round = end ]; then \
	        echo "eco: $$left endpoints left under the margin after $(ECO_ROUNDS) rounds"; exit 1; \
	    fi; \
	    mkdir -p $(ECO_DIR)/round_$$round; \
	    $(call eco_session,flow/eco_hold.tcl,$$start/eco.odb,$$start/$(TOP).spef,$(ECO_DIR)/round_$$round/eco.log,\
	        ECO_SDC=$(FLOW_SDC) ECO_ROUND=$$round ECO_OUT=$(ECO_DIR)/round_$$round \
	        ECO_ENDPOINT_LISTS="$$start/endpoints_func.tsv $$start/endpoints_shift.tsv" \
	        ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	        ECO_CELLS="$(TECH_HOLD)" ECO_FILL="$(TECH_FILL)"); \
	    grep "eco_hold:\|Number of violations" $(ECO_DIR)/round_$$round/eco.log | tail -6; \
	    grep -q "Number of violations = 0\." $(ECO_DIR)/round_$$round/eco.log || { echo "eco: round $$round left routing violations"; exit 1; }; \
	    last=$$round; \
	done; \
	echo "eco: $$last rounds, no endpoint under the margin"; \
	cp $(ECO_DIR)/round_$$last/eco.odb $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(LAYOUT_ECO) do-6_final.sdc do-6_report
	$(LAYOUT_ECO) do-gds
	@cat $(ECO_DIR)/flow/reports/asap7/$(TOP)/eco/6_final_stage.rpt

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# The block handed over, and the one that the pictures, records and final
# checks read, is the hold ECO'd block, whose final report writes the
# netlist.
FINAL_RESULTS  := $(ECO_RESULTS)
FINAL_CONFIG   := $(CONFIG)_eco

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.gds
FINAL_SIGNOFF  := $(BUILD_DIR)/signoff/$(FINAL_CONFIG)

# The run record's tables: every endpoint that the ECO took, timed before
# and after in each mode, the cells by type and unit, and the nets rerouted.
.PHONY: eco-record
eco-record: $(ECO_RESULTS)/6_final.gds
	cat $(ECO_DIR)/round_*/eco_cells.tsv | cut -f3 | grep -v "^endpoint$$" | sort -u > $(ECO_DIR)/eco_endpoints.txt
	last=$$(ls -d $(ECO_DIR)/round_* | sort -t_ -k2 -n | tail -1); \
	for mode in func shift; do \
	    $(call eco_session,flow/eco_report.tcl,$(ECO_DIR)/round_0/eco.odb,$(ECO_DIR)/round_0/$(TOP).spef,\
	        $(ECO_DIR)/report_before_$$mode.log,ECO_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc ECO_MODE=$$mode \
	        ECO_PINS=$(ECO_DIR)/eco_endpoints.txt ECO_REPORT=$(ECO_DIR)/report_before_$$mode.tsv); \
	    $(call eco_session,flow/eco_report.tcl,$$last/eco.odb,$$last/$(TOP).spef,\
	        $(ECO_DIR)/report_after_$$mode.log,ECO_SDC=constraints/$${mode}$(GRADE_SUFFIX).sdc ECO_MODE=$$mode \
	        ECO_PINS=$(ECO_DIR)/eco_endpoints.txt ECO_REPORT=$(ECO_DIR)/report_after_$$mode.tsv); \
	done
	$(PYTHON) scripts/eco_record.py --eco $(ECO_DIR) --start-def $(RESULTS)/6_final.def \
	    --final-def $(ECO_RESULTS)/6_final.def > $(ECO_DIR)/record.txt || { rm -f $(ECO_DIR)/record.txt; exit 1; }
	@cat $(ECO_DIR)/record.txt

# The map of the ECO's delay cells, written into doc/images.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --png $(PROJECT_DIR)/doc/images/eco_cells.png \
	    --source "$(ECO_RESULTS:$(PROJECT_DIR)/%=%)/6_final.def of commit $(BUILD_COMMIT)"

# ---------------------------------------------------------------- picture
# The README's layout picture and a large one beside it (layout_large.png),
# written into doc/images from the routed DEF. The large one names its
# generator and the commit of the build in its PNG text.
BUILD_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(call draw_layout,OUT_DIR,LOG)
define draw_layout
	QT_QPA_PLATFORM=offscreen PICTURE_LEF=$(TECH_LEF_MERGED) PICTURE_DEF=$(FINAL_RESULTS)/6_final.def \
	PICTURE_RESOLUTION=0.4 PICTURE_WIDTH=1600 PICTURE_COMMIT=$(BUILD_COMMIT) PICTURE_OUT=$(1) \
	openroad -no_init -exit flow/picture.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

PICTURE_DIR := $(PROJECT_DIR)/doc/images$(if $(GRADE_SUFFIX),/grade$(GRADE_SUFFIX))$(if $(LEVEL_SUFFIX),/compact)

picture: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(PICTURE_DIR)
	$(call draw_layout,$(PICTURE_DIR),$(LAYOUT_DIR)/picture.log)

# ---------------------------------------------------------------- hand-off records
# Path excerpts of the last whole sign-off, the global-route usage by gcell
# and the layout pictures, written into build/records from the current
# build without rebuilding it. The excerpts fail when sign-off read another
# layout than the one drawn. The global-route database is read by the
# router, which wrote it.
RECORDS_DIR := $(BUILD_DIR)/records

.PHONY: records
records:
	rm -rf $(RECORDS_DIR)
	mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/path_excerpts.py --run $(FINAL_SIGNOFF) --def $(FINAL_RESULTS)/6_final.def \
	    --config signoff/$(FINAL_CONFIG).toml > $(RECORDS_DIR)/paths.txt || { rm -f $(RECORDS_DIR)/paths.txt; exit 1; }
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_OUT=$(RECORDS_DIR) \
	$(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/congestion_report.tcl > $(RECORDS_DIR)/congestion_report.log 2>&1 \
	    || { tail -20 $(RECORDS_DIR)/congestion_report.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --gcells $(RECORDS_DIR)/gcells.tsv --placement $(RECORDS_DIR)/placement.tsv \
	    --png $(RECORDS_DIR)/congestion.png --source $(RESULTS:$(PROJECT_DIR)/%=%)/5_1_grt.odb \
	    > $(RECORDS_DIR)/congestion.txt || { rm -f $(RECORDS_DIR)/congestion.txt; exit 1; }
	$(call draw_layout,$(RECORDS_DIR),$(RECORDS_DIR)/picture.log)
	@cat $(RECORDS_DIR)/paths.txt $(RECORDS_DIR)/congestion.txt

# ---------------------------------------------------------------- RC correlation
RCX_DIR := $(BUILD_DIR)/rcx

RCX_PROBES := $(RCX_DIR)/probes

# The estimate and extraction probes give each net's vias and capacitance
# shares, for the net comparison and the fit. RC_FIT passes options to the
# correlation, such as --write, which writes the fit into the level's table;
# by default it passes none.
RC_FIT ?=

rc-correlation: $(RESULTS)/6_final.gds
	$(call extract_routed,$(RESULTS),$(RCX_DIR))
	$(call probe_estimates,$(RESULTS),$(RCX_PROBES))
	$(call probe_extractions,$(RESULTS)/6_final.def,$(RCX_PROBES))
	ln -sf ../$(TOP).spef $(RCX_PROBES)/extract_kit.spef
	$(PYTHON) rcx/net_compare.py --def $(RESULTS)/6_final.def --tech-lef $(TECH_LEF_TECH) \
	    --guides $(RESULTS)/route.guide --probes $(RCX_PROBES) --kit-rc $(KIT_DIR)/setRC.tcl \
	    --table $(LAYER_TABLE) --paths $(RCX_DIR)/worst_paths_slow.tsv $(RCX_DIR)/worst_paths_fast.tsv \
	    --stage-spef cts=$(RESULTS)/4_cts_slow.spef table=$(RCX_PROBES)/estimate_table.spef \
	    --out $(RCX_DIR)/nets --jobs $(FLOW_THREADS) > $(RCX_DIR)/net_compare.log \
	    || { tail -5 $(RCX_DIR)/net_compare.log; exit 1; }
	$(PYTHON) rcx/correlate.py --def $(RESULTS)/6_final.def --spef $(RCX_DIR)/$(TOP).spef \
	    --tech-lef $(TECH_LEF_TECH) --estimates $(REPORTS) --extracted $(RCX_DIR) \
	    --probes $(RCX_PROBES) --table $(LAYER_TABLE) --record rcx/correlation$(GRADE_SUFFIX)$(LEVEL_SUFFIX).rst \
	    --level $(TOP)$(LEVEL_SUFFIX) $(RC_FIT)

# The ECO'd block extracted and timed the same way, against the 1.0 block's
# global-route estimates, which the ECO leaves as they are.
ECO_RCX_DIR := $(ECO_DIR)/rcx

.PHONY: rc-correlation-eco
# The extraction is a file of its own, which the hand-off views and the
# power figures take whatever the correlation's verdict.
$(ECO_RCX_DIR)/$(TOP).spef: $(ECO_RESULTS)/6_final.gds
	$(call extract_routed,$(ECO_RESULTS),$(ECO_RCX_DIR))

rc-correlation-eco: $(ECO_RCX_DIR)/$(TOP).spef
	$(PYTHON) rcx/correlate.py --def $(ECO_RESULTS)/6_final.def --spef $(ECO_RCX_DIR)/$(TOP).spef \
	    --tech-lef $(TECH_LEF_TECH) --estimates $(REPORTS) --extracted $(ECO_RCX_DIR) \
	    --table $(LAYER_TABLE) --record $(ECO_RCX_DIR)/correlation.rst

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of the routed
# block, gathered in build/handoff and checked against the routed layout.
# The kit's extraction rules have one set for every corner, so each corner's
# SPEF is that one extraction under the corner's name. HANDOFF_RESULTS and
# HANDOFF_EXTRACTION name the block that is handed over, the ECO'd one.
HANDOFF_DIR        := $(BUILD_DIR)/handoff
HANDOFF_WORK       := $(BUILD_DIR)/handoff_work
HANDOFF_RESULTS    ?= $(FINAL_RESULTS)
HANDOFF_EXTRACTION ?= $(ECO_RCX_DIR)/$(TOP).spef
HANDOFF_EXTRACTED  := $(ECO_RCX_DIR)/$(TOP).spef

.PHONY: handoff check-views

# $(call handoff_view,CORNER): one corner's timing view, in a session of its
# own, with VDD and VSS as supply pins at the kit's voltage of the corner
define handoff_view
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(TECH_LIB_$(1))" HANDOFF_TOP=$(TOP) \
	HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LEF=$(TECH_LEF_MERGED) \
	HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def HANDOFF_SPEF=$(HANDOFF_EXTRACTION) HANDOFF_SDC=$(FLOW_SDC) \
	openroad -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/view_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/view_$(1).log; exit 1; }
	$(PYTHON) scripts/liberty_supplies.py $(HANDOFF_WORK)/$(TOP)_$(1).lib $(HANDOFF_DIR)/lib/$(TOP)_$(1).lib \
	    --kit-lib $(firstword $(TECH_LIB_$(1)))
endef

# The routed block at every corner, for the constraint sessions
HANDOFF_BLOCK = HANDOFF_CORNERS="SS TT FF" HANDOFF_LIBS_SS="$(TECH_LIB_SS)" HANDOFF_LIBS_TT="$(TECH_LIB_TT)" \
                HANDOFF_LIBS_FF="$(TECH_LIB_FF)" HANDOFF_LEF=$(TECH_LEF_MERGED) \
                HANDOFF_DEF=$(abspath $(HANDOFF_RESULTS))/6_final.def HANDOFF_SPEF=$(abspath $(HANDOFF_EXTRACTION))

# $(call handoff_constraints,MODE): the mode's stand-alone SDC, written by a
# session that reads the committed constraints as sign-off does, then read
# alone by a fresh session in the work folder
define handoff_constraints
	$(HANDOFF_BLOCK) HANDOFF_SDC=constraints/$(1)$(GRADE_SUFFIX).sdc HANDOFF_RECORD=$(HANDOFF_WORK)/session_$(1).sdc \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/session_$(1).tsv HANDOFF_STANDALONE=$(HANDOFF_DIR)/sdc/$(TOP)_$(1).sdc \
	openroad -no_init -threads $(FLOW_THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/session_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/session_$(1).log; exit 1; }
	$(call handoff_readback,$(1))
endef

# $(call handoff_readback,MODE): the mode's stand-alone SDC read alone by a
# fresh session in the work folder
define handoff_readback
	cd $(HANDOFF_WORK) && $(HANDOFF_BLOCK) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/sdc/$(TOP)_$(1).sdc \
	HANDOFF_RECORD=readback_$(1).sdc HANDOFF_FIGURES=readback_$(1).tsv \
	openroad -no_init -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/flow/handoff_sdc.tcl > readback_$(1).log 2>&1 \
	    || { tail -20 readback_$(1).log; exit 1; }
endef

.PHONY: handoff-readback
HANDOFF_MODE ?= shift

# One mode's file read back again, for a planted copy of the views
handoff-readback:
	$(call handoff_readback,$(HANDOFF_MODE))

handoff: $(HANDOFF_EXTRACTED)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
	    $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/$(TOP).gds
	for corner in SS TT FF; do cp $(HANDOFF_EXTRACTION) $(HANDOFF_DIR)/spef/$(TOP)_$$corner.spef || exit 1; done
	$(call handoff_constraints,func)
	$(call handoff_constraints,shift)
	$(call handoff_view,SS)
	$(call handoff_view,TT)
	$(call handoff_view,FF)
	$(MAKE) --no-print-directory check-views

# Fails on any view that disagrees with the routed block or with the
# constraints that sign-off reads, or leaves a port short of its budget at SS.
VIEWS_CONFIG ?= signoff/$(FINAL_CONFIG).toml

check-views:
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF_DIR) --session $(HANDOFF_WORK) \
	    --def $(HANDOFF_RESULTS)/6_final.def --netlist $(HANDOFF_RESULTS)/6_final.v --extraction $(HANDOFF_EXTRACTION) \
	    --config $(VIEWS_CONFIG) --kit-lib SS=$(firstword $(TECH_LIB_SS)) \
	    --kit-lib TT=$(firstword $(TECH_LIB_TT)) --kit-lib FF=$(firstword $(TECH_LIB_FF)) \
	    > $(HANDOFF_WORK)/check_views.txt; status=$$?; cat $(HANDOFF_WORK)/check_views.txt; exit $$status

# ---------------------------------------------------------------- power figures
# Tile-window and idle power of the block handed over, Liberty only, from
# simulations of its final netlist (power.mk)
include power.mk

# ---------------------------------------------------------------- clock report faults
# The clock report's macro gate checks on a damaged copy of the tree's
# database, once with a port in a gate's enable and once with a macro
# clocked around its gate. Each session must stop with the report's error.
CLOCK_FAULT_DIR := $(BUILD_DIR)/clock_report_faults

.PHONY: clock-report-faults
clock-report-faults: $(RESULTS)/4_cts.odb
	@mkdir -p $(CLOCK_FAULT_DIR)
	@for fault in port_enable ungated_macro; do \
	    REPORTS_DIR=$(CLOCK_FAULT_DIR) CLOCK_FAULT=$$fault CLOCK_FAULT_ODB=$(RESULTS)/4_cts.odb \
	    CLOCK_FAULT_SDC=$(RESULTS)/4_cts.sdc CLOCK_FAULT_LIBS="$(TECH_LIB_SS)" CLOCK_FAULT_FLOW=$(PROJECT_DIR)/flow \
	    $(PNR_EXE) -threads $(FLOW_THREADS) -exit tests/faults/macro_gate_clock_report.tcl \
	        > $(CLOCK_FAULT_DIR)/$$fault.log 2>&1 && { echo "clock-report-faults: $$fault was not caught"; exit 1; }; \
	    grep -q "planted $$fault" $(CLOCK_FAULT_DIR)/$$fault.log || { tail -5 $(CLOCK_FAULT_DIR)/$$fault.log; exit 1; }; \
	    grep -h "Error: .* clock_report: " $(CLOCK_FAULT_DIR)/$$fault.log | head -1 | grep . \
	        || { echo "clock-report-faults: $$fault stopped elsewhere"; tail -5 $(CLOCK_FAULT_DIR)/$$fault.log; exit 1; }; \
	done

# ---------------------------------------------------------------- settings
# No recipe of the level, and no reading of its flow settings by the layout
# flow or the ECO's variant, may take a variable that nothing assigns: make
# would expand it to nothing and carry on. Every recipe is expanded with
# none run, and make's undefined-variable warnings fail the check.
.PHONY: check-settings
check-settings: $(BUILD_DIR)/tech/tech.mk $(LAYOUT_DIR)/floorplan.mk
	@$(PYTHON) scripts/check_settings.py --project $(PROJECT_DIR) \
	    --level "GRADE=$(GRADE) LEVEL=$(LEVEL)" \
	    --layout '$(LAYOUT)' --layout-targets "do-floorplan do-place do-cts do-route do-finish" \
	    --layout '$(LAYOUT_ECO)' --layout-targets "do-6_final.sdc do-6_report do-gds"

# ---------------------------------------------------------------- SLVT of the block handed over
# Cells by flavour of the final netlist of the block handed over: SLVT above
# 32% of its standard cells fails (flow/count_cells.py). Repair after
# synthesis adds SLVT cells, so the synthesized netlist's count does not
# bound it.
CELL_COUNT_DIR     := $(BUILD_DIR)/cell_count_final
CELL_COUNT_NETLIST ?= $(FINAL_RESULTS)/6_final.v

.PHONY: cell-count-final
cell-count-final: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v
	@mkdir -p $(CELL_COUNT_DIR)
	$(PYTHON) flow/count_cells.py $(CELL_COUNT_NETLIST) --lef $(TECH_LEF_CELLS) \
	    --label "$(FINAL_CONFIG), block handed over" --json $(CELL_COUNT_DIR)/$(TOP).counts.json \
	    > $(CELL_COUNT_DIR)/$(TOP).cell_report.txt; status=$$?; \
	    sed -n '1,/SLVT share/p' $(CELL_COUNT_DIR)/$(TOP).cell_report.txt; exit $$status

# ---------------------------------------------------------------- sign-off inputs
# The parent grid's feed points on the M9 straps, written into the sign-off
# configuration from the placed grid.
power-sources: $(RESULTS)/3_place.odb
	$(PYTHON) flow/power_sources.py --def $(RESULTS)/3_place.def --toml signoff/$(TOP)$(LEVEL_SUFFIX).common.toml

# ---------------------------------------------------------------- early sign-off
early: $(RESULTS)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/early

# ---------------------------------------------------------------- project checks
include tools/equiv.mk

.PHONY: test-model check-floorplan check-floorplan-final scan-shift scan-shift-final reset-xcheck signoff-function signoff ci ci-steps \
        ci-model ci-function ci-place ci-equiv ci-early ci-floorplan ci-reset

test-model:
	$(PYTHON) -m pytest -q tests/

# A level with an outline of its own takes the check's targets from the
# [check] table of its floorplan settings.
FLOORPLAN_TARGETS ?= $(FLOORPLAN_SETTINGS)
FLOORPLAN_CHECK    = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(wildcard flow/grade$(GRADE_SUFFIX).mk) $(if $(LEVEL_SUFFIX),$(LAYOUT_CONFIG)) \
                     --floorplan $(LAYOUT_DIR)/floorplan.mk --chains $(REPORTS)/scan_chains.txt \
                     $(if $(FLOORPLAN_TARGETS),--targets $(FLOORPLAN_TARGETS))

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_place.def

check-floorplan-final: $(FINAL_RESULTS)/6_final.gds
	$(FLOORPLAN_CHECK) --def $(FINAL_RESULTS)/6_final.def

scan-shift: $(PLACED_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(PLACED_NETLIST) --chains $(REPORTS)/scan_chains.txt \
	    --work $(BUILD_DIR)/scan_shift --simulate '$(CHECK_SIM)'

scan-shift-final: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.txt \
	    --work $(BUILD_DIR)/scan_shift_final --simulate '$(CHECK_SIM)'

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --rtl $(RTL_FILES) --work $(BUILD_DIR)/reset_xcheck --simulate '$(CHECK_SIM)'

# ---------------------------------------------------------------- spare cells
# Spare cell clusters are placed with the scan stitch after the first global
# placement. The floorplan check holds them to their table, and the picture
# of their places is written into doc/images.
PLACE_INPUTS    += flow/place_skip_io_post.tcl flow/spare_cells.tcl flow/macro_gate_place.tcl $(SPARE_TABLE)
FLOORPLAN_CHECK += --spares $(SPARE_TABLE)

# PICTURE_RUN names the run that draws the picture in its caption; by
# default the caption names no run.
PICTURE_RUN ?=
.PHONY: spare-picture
spare-picture: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/spare_picture.py --def $(FINAL_RESULTS)/6_final.def --spares $(SPARE_TABLE) \
	    --png $(PICTURE_DIR)/spares.png \
	    --source "$(if $(PICTURE_RUN),run $(PICTURE_RUN) )$(FINAL_RESULTS:$(PROJECT_DIR)/%=%)/6_final.def of commit $(BUILD_COMMIT)"
# ---------------------------------------------------------------- end of spare cells

# ---------------------------------------------------------------- bench, project runs
# Runs outside the sign-off bench, each built in a folder of its own: the
# descriptor timing checks bound into tile control with their proof, random
# synchronizer latency, the design and the rate rule at six and seven lanes,
# the design beside sign-off mutant 9, and the proofs and miter of sign-off
# mutants 14 and 32. None counts in the sign-off figures.
BENCH_WORK ?= $(BUILD_DIR)/bench_project

.PHONY: bench-project bench-descriptor bench-sync-latency bench-lanes bench-mutant-miter bench-survivors ci-bench

bench-project: bench-descriptor bench-sync-latency bench-lanes bench-mutant-miter bench-survivors

bench-descriptor:
	@mkdir -p $(BENCH_WORK)
	status=0; \
	BENCH_BUILD=$(BENCH_WORK)/descriptor BENCH_EXTRA=tb/cce_tile_ctrl_checks.sv tb/run.sh || status=1; \
	sby -f -d $(BENCH_WORK)/descriptor_proof tb/descriptor.sby > $(BENCH_WORK)/descriptor_proof.log 2>&1 || status=1; \
	grep "DONE" $(BENCH_WORK)/descriptor_proof.log; exit $$status

bench-sync-latency:
	BENCH_BUILD=$(BENCH_WORK)/sync_latency BENCH_SWAP=rtl/cce_sync.sv=tb/cce_sync_latency.sv BENCH_MISSES=tb/misses_sync_latency.txt \
	    BENCH_RUNS=tb/runs_sync_latency.txt tb/run.sh

bench-lanes:
	for lanes in 6 7; do \
	    echo "RESIDUAL_LANES=$$lanes"; \
	    BENCH_BUILD=$(BENCH_WORK)/lanes_$$lanes BENCH_OPTIONS=-DCCE_BENCH_LANES=$$lanes \
	        BENCH_EXTRA=tb/cce_tile_ctrl_checks.sv BENCH_RUNS=tb/runs_lanes.txt tb/run.sh || exit 1; \
	done

# The sign-off mutant 9 sources come from a script, and the miter takes the
# top's place, so that a run fails at any output of the two that differs.
MITER_WORK := $(BENCH_WORK)/mutant_miter

bench-mutant-miter:
	$(PYTHON) tb/mutant_miter.py --out $(MITER_WORK)
	BENCH_BUILD=$(MITER_WORK)/bench BENCH_SWAP=rtl/$(TOP).sv=$(MITER_WORK)/$(TOP)_original.sv \
	    BENCH_EXTRA="$$(ls $(MITER_WORK)/mutant/*.sv) tb/cce_mutant_miter.sv" \
	    BENCH_RUNS=tb/runs_mutant_miter.txt BENCH_MISSES=tb/misses_mutant_miter.txt tb/run.sh

# Sign-off mutants 14 and 32: a proof on the design for each, then both
# mutant copies beside the design under the bench. A proof without an
# answer fails the target.
SURVIVOR_WORK := $(BENCH_WORK)/survivor_miter

bench-survivors:
	@mkdir -p $(BENCH_WORK)
	status=0; \
	for proof in check_gate gather; do \
	    sby -f -d $(BENCH_WORK)/$${proof}_proof tb/$$proof.sby > $(BENCH_WORK)/$${proof}_proof.log 2>&1 || status=1; \
	    grep "DONE" $(BENCH_WORK)/$${proof}_proof.log || { echo "FAIL  tb/$$proof.sby gave no answer"; status=1; }; \
	done; \
	$(PYTHON) tb/survivor_miter.py --out $(SURVIVOR_WORK) || exit 1; \
	BENCH_BUILD=$(SURVIVOR_WORK)/bench BENCH_SWAP=rtl/$(TOP).sv=$(SURVIVOR_WORK)/$(TOP)_original.sv \
	    BENCH_EXTRA="$$(ls $(SURVIVOR_WORK)/check_gate/*.sv $(SURVIVOR_WORK)/gather/*.sv) tb/cce_survivor_miter.sv" \
	    BENCH_RUNS=tb/runs_survivor_miter.txt tb/run.sh || status=1; \
	grep -h "^CHECKS" $(SURVIVOR_WORK)/bench/*.log; exit $$status
# ---------------------------------------------------------------- end of bench, project runs

# ---------------------------------------------------------------- sign-off
signoff-function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Both grades and the derivative, one after the other, each from its own
# build folder.
.PHONY: signoff signoff-grade signoff-record signoff-record-grade
# Every level runs to its end whatever fails on the way, and the run fails
# at the end if anything did.
signoff:
	@status=0; \
	for level in GRADE=1000 GRADE=1250 LEVEL=piautos_cce_compact; do \
	    $(MAKE) --no-print-directory signoff-grade $$level || status=1; \
	done; \
	exit $$status

# The whole sign-off of the level's routed block and of the block after its
# hold ECO, which is handed over, one after the other at the release bars,
# which allow nothing open. Then the project's own checks on the block
# handed over (its settings, its cells by flavour, scan, reset, floorplan
# and spares), its RC correlation, its power figures, its hand-off views
# and the records.
signoff-grade: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v
	@status=0; \
	signoff run signoff/$(CONFIG).toml --release --out $(BUILD_DIR)/signoff/$(CONFIG) || status=1; \
	signoff run signoff/$(FINAL_CONFIG).toml --release --out $(FINAL_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory -k check-settings cell-count-final scan-shift-final reset-xcheck \
	    check-floorplan-final rc-correlation rc-correlation-eco handoff power-figures clock-report-faults \
	    records || status=1; \
	exit $$status

# A sign-off run of every configuration that renews runs/signoff.csv, after
# a change that moves the main figures. A release run compares with the
# record and cannot write it.
signoff-record:
	$(MAKE) --no-print-directory signoff-record-grade GRADE=1000
	$(MAKE) --no-print-directory signoff-record-grade GRADE=1250
	$(MAKE) --no-print-directory signoff-record-grade LEVEL=piautos_cce_compact

signoff-record-grade: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v
	signoff run signoff/$(CONFIG).toml --record --out $(BUILD_DIR)/signoff/$(CONFIG)
	signoff run signoff/$(FINAL_CONFIG).toml --record --out $(FINAL_SIGNOFF)

# ---------------------------------------------------------------- continuous integration
# Every step runs, and the first failure fails the whole. Steps without an
# order between them, the three levels' layouts among them, run side by
# side, CI_JOBS at a time with CI_THREADS threads each, and each step's
# output is printed whole when it ends.
CI_JOBS    ?= 4
CI_THREADS ?= 4
ci:
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=target FLOW_THREADS=$(CI_THREADS) ci-steps

ci-steps: ci-model ci-function ci-bench ci-place ci-equiv ci-early ci-floorplan ci-reset ci-grade ci-compact

ci-model:
	$(MAKE) --no-print-directory test-model

# The function sign-off starts once synthesis has written its netlist, so
# that it never reads one half written.
ci-function: ci-place
	$(MAKE) --no-print-directory signoff-function

ci-bench:
	$(MAKE) --no-print-directory bench-project

ci-place:
	$(MAKE) --no-print-directory place

ci-equiv: ci-place
	$(MAKE) --no-print-directory equiv

ci-early: ci-place
	$(MAKE) --no-print-directory early

ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan scan-shift check-settings

ci-reset:
	$(MAKE) --no-print-directory reset-xcheck

# The 1.25 GHz grade: its bench through the locked design description, and
# its flow through placement with the early sign-off and the floorplan check.
ci-grade:
	signoff run signoff/piautos_cce_1250.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/function_1250
	$(MAKE) --no-print-directory GRADE=1250 place
	$(MAKE) --no-print-directory GRADE=1250 early check-floorplan check-settings

# The compact derivative: its flow through placement with the early
# sign-off and the floorplan check. Its RTL and bench are the 1.0 GHz
# grade's, which ci-function runs.
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory LEVEL=piautos_cce_compact place
	$(MAKE) --no-print-directory LEVEL=piautos_cce_compact early check-floorplan check-settings

clean-layout:
	rm -rf $(LAYOUT_DIR) $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha \
	    $(STAMPS)/grt.sha $(STAMPS)/route.sha $(STAMPS)/finish.sha
