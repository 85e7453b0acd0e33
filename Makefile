# Serpens-CSI build: synthesis and the layout flow

SHELL = bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN = serpens_csi
TOOLS_MK ?= tools/tools.mk
.DEFAULT_GOAL := all

include $(TOOLS_MK)
include flow/config.mk

FLOW_DIR ?= build/flow
NETLIST ?= $(SYNTH_NETLIST)
FUNC_SDC ?= constraints/func.sdc

# Kit views, slow corner
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(LEF_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/$(EST_BANK_MASTER).lef $(PLATFORM_DIR)/lef/$(COV_BANK_MASTER).lef
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))VT_SS_nldm_220123.lib \
	$(foreach vt,$(VT_FLAVORS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/$(EST_BANK_MASTER).lib $(LIB_DIR)/$(COV_BANK_MASTER).lib
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

export DESIGN NETLIST FUNC_SDC PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS RC_TCL SITE DONT_USE
export CORE_UTILIZATION DIE_SIZE DIE_ASPECT CORE_MARGIN TAP_CELL TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_SUPPLY_LAYER SCAN_TWINS SCAN_TIE_CELL SCAN_INVERTER_CELL
export EST_BANK_MASTER EST_BANK_PATTERN COV_BANK_MASTER COV_BANK_PATTERN COEF_BANK_PATTERN
export CHANNEL_TRACK_USE CHANNEL_MIN SOUTH_STRIP_MIN MACRO_HALO NORTH_MACRO_ORDER
export ESTIMATOR_ORDER UCI_ENCODER_ORDER PIN_LAYER_SOUTH PIN_LAYER_WEST SOUTH_PIN_PITCH
export RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH MACRO_M5_STRAP_PITCH MESH_WIDTH MESH_PITCH
export SCAN_CHAINS SCAN_ASYNC_INPUTS SCAN_OUT_BUFFER SCAN_EN_BUFFER SCAN_EN_FANOUT PLACE_DENSITY
export SPARE_PITCH SPARE_MIN_ROW_SHARE SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT

# A stage reruns only when the content of its inputs or the values of its settings change:
# the stamp is rewritten, and so dated anew, only when its hashes differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LIB_SETTINGS = PLATFORM_DIR VT_FLAVORS LEF_FLAVORS SITE DONT_USE

# 0. Synthesis
SYNTH_STAMP = $(dir $(SYNTH_NETLIST))inputs.sha

$(SYNTH_STAMP): FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/tools.mk tools/synth.tcl,LANES SYNTH_OPTIONS)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	$(SYNTH_RUN)

# 1. Floorplan
FLOORPLAN_DIR = $(FLOW_DIR)/1_floorplan
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN).odb
FLOORPLAN_SETTINGS = $(LIB_SETTINGS) CORE_UTILIZATION DIE_SIZE DIE_ASPECT CORE_MARGIN TAP_CELL TAP_DISTANCE \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_TWINS EST_BANK_MASTER EST_BANK_PATTERN COV_BANK_MASTER \
	COV_BANK_PATTERN COEF_BANK_PATTERN CHANNEL_TRACK_USE CHANNEL_MIN SOUTH_STRIP_MIN MACRO_HALO NORTH_MACRO_ORDER

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/load.tcl flow/save.tcl flow/floorplan.tcl flow/floorplan.py,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	STAGE_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(@D)/log.txt

# 2. Macros, taps, blockages and pins
MACROS_DIR = $(FLOW_DIR)/2_macros
MACROS_DB = $(MACROS_DIR)/$(DESIGN).odb
MACROS_SETTINGS = $(LIB_SETTINGS) TAP_CELL TAP_DISTANCE MACRO_HALO PIN_LAYER_SOUTH PIN_LAYER_WEST SOUTH_PIN_PITCH

$(MACROS_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/plan.json flow/load.tcl flow/save.tcl flow/macros.tcl \
		flow/pins.py $(ESTIMATOR_ORDER) $(UCI_ENCODER_ORDER),$(MACROS_SETTINGS))

$(MACROS_DB): $(MACROS_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(FLOORPLAN_DB) PLAN_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) flow/macros.tcl 2>&1 | tee $(@D)/log.txt

# 3. Power grid
PDN_DIR = $(FLOW_DIR)/3_pdn
PDN_DB = $(PDN_DIR)/$(DESIGN).odb
PDN_SETTINGS = $(LIB_SETTINGS) TOP_SUPPLY_LAYER RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH MACRO_M5_STRAP_PITCH \
	MESH_WIDTH MESH_PITCH MACRO_HALO

$(PDN_DIR)/inputs.sha: $(MACROS_DB) FORCE
	$(call stamp,$(MACROS_DB) flow/load.tcl flow/save.tcl flow/pdn.tcl,$(PDN_SETTINGS))

$(PDN_DB): $(PDN_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(MACROS_DB) $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(@D)/log.txt

# 4. Scan swap
SWAP_DIR = $(FLOW_DIR)/4_scan_swap
SWAP_DB = $(SWAP_DIR)/$(DESIGN).odb
SWAP_SETTINGS = $(LIB_SETTINGS) SCAN_TWINS SCAN_TIE_CELL SCAN_INVERTER_CELL

$(SWAP_DIR)/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/load.tcl flow/save.tcl flow/scan_swap.tcl,$(SWAP_SETTINGS))

$(SWAP_DB): $(SWAP_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(PDN_DB) $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(@D)/log.txt

# 5. Global placement
GLOBAL_DIR = $(FLOW_DIR)/5_global_place
GLOBAL_DB = $(GLOBAL_DIR)/$(DESIGN).odb
GLOBAL_SETTINGS = $(LIB_SETTINGS) PLACE_DENSITY

$(GLOBAL_DIR)/inputs.sha: $(SWAP_DB) FORCE
	$(call stamp,$(SWAP_DB) $(FUNC_SDC) flow/load.tcl flow/save.tcl flow/timing.tcl flow/global_place.tcl,$(GLOBAL_SETTINGS))

$(GLOBAL_DB): $(GLOBAL_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(SWAP_DB) $(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(@D)/log.txt

# 6. Scan stitch
STITCH_DIR = $(FLOW_DIR)/6_scan_stitch
STITCH_DB = $(STITCH_DIR)/$(DESIGN).odb
STITCH_SETTINGS = $(LIB_SETTINGS) SCAN_TWINS SCAN_CHAINS SCAN_ASYNC_INPUTS SCAN_OUT_BUFFER SCAN_EN_BUFFER SCAN_EN_FANOUT

$(STITCH_DIR)/inputs.sha: $(GLOBAL_DB) FORCE
	$(call stamp,$(GLOBAL_DB) $(FUNC_SDC) flow/load.tcl flow/save.tcl flow/timing.tcl flow/scan_stitch.tcl,$(STITCH_SETTINGS))

$(STITCH_DB): $(STITCH_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(GLOBAL_DB) $(PNR_RUN) flow/scan_stitch.tcl 2>&1 | tee $(@D)/log.txt

# 7. Detailed placement
DETAIL_DIR = $(FLOW_DIR)/7_detail_place
DETAIL_DB = $(DETAIL_DIR)/$(DESIGN).odb
PLACED_DEF = $(DETAIL_DIR)/$(DESIGN).def
DETAIL_SETTINGS = $(LIB_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO \
	SPARE_PITCH SPARE_MIN_ROW_SHARE SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT

$(DETAIL_DIR)/inputs.sha: $(STITCH_DB) FORCE
	$(call stamp,$(STITCH_DB) $(FUNC_SDC) flow/load.tcl flow/save.tcl flow/timing.tcl flow/detail_place.tcl \
		flow/spares.tcl,$(DETAIL_SETTINGS))

$(DETAIL_DB): $(DETAIL_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(STITCH_DB) $(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(@D)/log.txt

# Picture of the placed layout, drawn by OpenROAD since the router draws none
PICTURE_DIR = $(FLOW_DIR)/pictures
PICTURE = $(PICTURE_DIR)/placed.png
OPENROAD ?= openroad

$(PICTURE_DIR)/inputs.sha: $(DETAIL_DB) FORCE
	$(call stamp,$(PLACED_DEF) flow/picture.tcl,OPENROAD)

$(PICTURE): $(PICTURE_DIR)/inputs.sha
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PICTURE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/log.txt
	test -s $@

# Floorplan check of the placed design
CHECK_DIR = $(FLOW_DIR)/check
check-floorplan: $(DETAIL_DB)
	mkdir -p $(CHECK_DIR)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --swapped-def $(SWAP_DIR)/$(DESIGN).def \
		--plan $(FLOORPLAN_DIR)/plan.json --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
		--settings flow/config.mk --limits signoff/$(DESIGN).limits.toml 2>&1 | tee $(CHECK_DIR)/check_floorplan.txt

# Early sign-off on the placed DEF
early: $(DETAIL_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(FLOW_DIR)/early

# Pin order files of the neighbours
pin-orders:
	python3 flow/pins/make_order.py doc/interface.rst flow/pins

.PHONY: all synth floorplan macros pdn scan-swap global-place scan-stitch place picture check-floorplan early \
	flow-ci pin-orders FORCE
all: place picture check-floorplan
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
macros: $(MACROS_DB)
pdn: $(PDN_DB)
scan-swap: $(SWAP_DB)
global-place: $(GLOBAL_DB)
scan-stitch: $(STITCH_DB)
place: $(DETAIL_DB)
picture: $(PICTURE)

# CI runs the flow at full size as far as it goes
flow-ci: place picture check-floorplan early

FORCE:

# Project checks and sign-off runs
SIGNOFF_DIR = build/signoff-runs

# Function checks in three runs, which CI starts side by side (make -j 3 signoff-function does the same).
# They read only the sources, so the layout folder is pointed at one that holds no layout: a run never
# reads a layout that the flow is writing at the time.
FUNCTION_LAYOUT = -D flow=$(SIGNOFF_DIR)/function-no-layout
BENCH_CORES ?= 2
MUTANT_CORES ?= 4
COVERAGE_CORES ?= 2

signoff-function: signoff-function-bench signoff-function-mutants signoff-function-coverage

signoff-function-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j $(BENCH_CORES) $(FUNCTION_LAYOUT) \
		--out $(SIGNOFF_DIR)/function-bench

signoff-function-mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j $(MUTANT_CORES) $(FUNCTION_LAYOUT) \
		--out $(SIGNOFF_DIR)/function-mutants

signoff-function-coverage:
	signoff run signoff/$(DESIGN).toml --only coverage -j $(COVERAGE_CORES) $(FUNCTION_LAYOUT) \
		--out $(SIGNOFF_DIR)/function-coverage

signoff-early: early

check-iteration-latency:
	bash tools/own_iteration_latency.sh

check-cfg-copy:
	bash tools/own_cfg_copy.sh

check-gate-idle:
	bash tools/own_gate_idle.sh

# The same run on a copy of csi_ctrl whose phase windows never close, because the linger count is
# loaded with 0 in place of LINGER (bit 3 stuck at 0). It passes only when the probe fails that copy.
GATE_IDLE_MUTANT = build/gate_idle/self_test
check-gate-idle-self-test:
	mkdir -p $(GATE_IDLE_MUTANT)/rtl
	sed "s/linger\[p\] <= LINGER;/linger[p] <= 4'd0;/" rtl/csi_ctrl.sv > $(GATE_IDLE_MUTANT)/rtl/csi_ctrl.sv
	@changed=$$(diff rtl/csi_ctrl.sv $(GATE_IDLE_MUTANT)/rtl/csi_ctrl.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "GATE IDLE SELF-TEST FAIL the mutation changed $$changed lines"; exit 1; fi
	@status=0; GATE_IDLE_RTL_PATCH=$(GATE_IDLE_MUTANT)/rtl GATE_IDLE_OUT=$(GATE_IDLE_MUTANT)/run \
		bash tools/own_gate_idle.sh > $(GATE_IDLE_MUTANT)/run.log 2>&1 || status=$$?; cat $(GATE_IDLE_MUTANT)/run.log; \
	if [ "$$status" -ne 0 ] && grep -q '^GATE IDLE FAIL' $(GATE_IDLE_MUTANT)/run.log \
		&& grep -q 'still open' $(GATE_IDLE_MUTANT)/run.log; then \
		echo "GATE IDLE SELF-TEST PASS the stuck linger count fails the check"; \
	else echo "GATE IDLE SELF-TEST FAIL the stuck linger count passes the check or fails for another reason"; exit 1; fi
	$(MAKE) --no-print-directory check-gate-idle-macro-self-test

# A copy of the estimate bank whose macro gate is always enabled: the macro probe must see edges
# outside the access cycles, and the gate probe edges while the core is idle.
GATE_IDLE_MACRO_MUTANT = build/gate_idle/self_test_macro
check-gate-idle-macro-self-test:
	mkdir -p $(GATE_IDLE_MACRO_MUTANT)/rtl
	sed "s/\.enable      (ce & clock_enable),/.enable      (1'b1),/" rtl/sram_256x128.sv > $(GATE_IDLE_MACRO_MUTANT)/rtl/sram_256x128.sv
	@changed=$$(diff rtl/sram_256x128.sv $(GATE_IDLE_MACRO_MUTANT)/rtl/sram_256x128.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "GATE IDLE SELF-TEST FAIL the macro mutation changed $$changed lines"; exit 1; fi
	@status=0; GATE_IDLE_RTL_PATCH=$(GATE_IDLE_MACRO_MUTANT)/rtl GATE_IDLE_OUT=$(GATE_IDLE_MACRO_MUTANT)/run \
		bash tools/own_gate_idle.sh > $(GATE_IDLE_MACRO_MUTANT)/run.log 2>&1 || status=$$?; cat $(GATE_IDLE_MACRO_MUTANT)/run.log; \
	if [ "$$status" -ne 0 ] && grep -q '^GATE IDLE FAIL' $(GATE_IDLE_MACRO_MUTANT)/run.log \
		&& grep -q 'macros clocked outside their access cycles' $(GATE_IDLE_MACRO_MUTANT)/run.log \
		&& grep -q 'open while idle' $(GATE_IDLE_MACRO_MUTANT)/run.log; then \
		echo "GATE IDLE SELF-TEST PASS the always-enabled macro gate fails the check"; \
	else echo "GATE IDLE SELF-TEST FAIL the always-enabled macro gate passes the check or fails for another reason"; exit 1; fi

check-reset-xcheck:
	bash tools/own_reset_xcheck.sh

# Formal equivalence of the mutants that the bench leaves alive, outside CI: the covariance
# proof alone can take an hour. The self-test needs a counterexample for two caught mutants.
prove-survivors:
	bash scripts/prove_survivors.sh

prove-survivors-self-test:
	bash scripts/prove_survivors.sh --self-test

check-accumulator-loops: $(NETLIST)
	bash tools/own_accumulator_loops.sh

# SLVT share: the specification's cap on the placed design, and the release's own cap on the final layout
check-vt: $(DETAIL_DB)
	python3 scripts/vt_share.py $(PLACED_DEF)
	python3 scripts/vt_share.py $(FLOW_DIR)/final/$(DESIGN).def --limit $(FINAL_SLVT_LIMIT)

# Clock group power of the last whole sign-off run, against the limit that run clock-01 set
check-clock-power:
	python3 scripts/clock_power.py --report $(SIGNOFF_DIR)/whole-$(DESIGN)/report.json \
		--clock-limit $(CLOCK_POWER_LIMIT) --leakage-before $(LEAKAGE_BEFORE) --pending signoff/pending

# Hold cells of the final netlist as it stands, so make final first. It builds nothing, and can read
# another run's netlist (FLOW_DIR=build/flow5 for release 1.0).
check-hold-buffers:
	python3 scripts/hold_buffers.py $(FLOW_DIR)/final/$(DESIGN).v --limit $(HOLD_BUFFER_LIMIT)

# the landing checks, side by side in the lanes of scripts/checks.py
ci:
	python3 scripts/checks.py

.PHONY: signoff-function signoff-function-bench signoff-function-mutants signoff-function-coverage \
	signoff-early check-iteration-latency check-cfg-copy check-gate-idle check-gate-idle-self-test check-gate-idle-macro-self-test \
	check-reset-xcheck check-accumulator-loops check-vt check-clock-power check-hold-buffers check-route ci signoff \
	prove-survivors prove-survivors-self-test

# Whole sign-off: every stage to GDS and the views, the command on the design, then the project's own
# checks. The verdicts are printed; the target passes only on SIGNOFF PASS and no failed own check.
SIGNOFF_CORES ?= 3
SIGNOFF_DESIGNS = $(DESIGN)
signoff: final gds routed-picture
	@mkdir -p $(SIGNOFF_DIR)
	for design in $(SIGNOFF_DESIGNS); do \
		signoff run signoff/$$design.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/whole-$$design $(SIGNOFF_ARGS) \
			2>&1 | tee $(SIGNOFF_DIR)/whole-$$design.log || true; \
	done
	python3 scripts/checks.py --own 2>&1 | tee $(SIGNOFF_DIR)/own.log || true
	@for design in $(SIGNOFF_DESIGNS); do echo "sign-off $$design: $$(tail -n 1 $(SIGNOFF_DIR)/whole-$$design.log)"; done
	@echo "own checks: $$(tail -n 1 $(SIGNOFF_DIR)/own.log)"
	@for design in $(SIGNOFF_DESIGNS); do tail -n 1 $(SIGNOFF_DIR)/whole-$$design.log | grep -q '^SIGNOFF PASS'; done
	@tail -n 1 $(SIGNOFF_DIR)/own.log | grep -q ' 0 failed$$'

# Release: the same run under the release bars, which leave nothing open and compare the figures
# with runs/signoff.csv, so a run of its own must have recorded them first (make signoff
# SIGNOFF_ARGS=--record). The views are built before the sign-off run, which compares them with views/.
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

.PHONY: release

# Both corners from the tree on: slow for setup, fast for hold. The SRAMs have one view, read in both.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
SHIFT_SDC ?= constraints/shift.sdc
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
TECH_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS = $(foreach vt,$(LEF_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

CLOCK_TREE_SETTINGS = CLOCK_REGION_SPAN CLOCK_REGION_GROUPS CLOCK_SUBTREES CLOCK_BUILDER_BUFFERS CLOCK_BUILDER_SKEW CLOCK_BUILDER_DISTANCE CLOCK_BUILDER_OPTIONS CLOCK_TRUNK_BUFFER CLOCK_ROOT_BUFFER CLOCK_TRUNK_PITCH CLOCK_SPINE CLOCK_FEED_PITCH CLOCK_TRUNK_LAYERS CLOCK_TRUNK_WIDTH \
	CLOCK_TRUNK_SPACING CLOCK_TOP_SIZE CLOCK_TOP_SPAN CLOCK_ROOT_FANOUT CLOCK_GATE_BUFFER CLOCK_GATE_LEAVES CLOCK_GATE_CELL CLOCK_BRANCH_BUFFER \
	CLOCK_BRANCH_SIZE CLOCK_BRANCH_SPAN CLOCK_LEAF_BUFFER CLOCK_LEAF_SIZE CLOCK_LEAF_SPAN CLOCK_LEAF_SIZES CLOCK_TRIM_TOLERANCE CLOCK_SLEW_TARGET CLOCK_PADS CLOCK_PAD_BUFFER \
	CLOCK_PAD_STEP CLOCK_PAD_LIMIT SRAM_CLOCK_LEAD
BUILDER_TREE_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_BUFFER_DISTANCE SRAM_CLOCK_LEAD PNR_CTS_OPTIONS \
	APB_TREE APB_ROOT_BUFFER APB_LEAF_BUFFER APB_LEAF_SIZE CTS_GATE_REGION_SPAN CTS_STUDY_ONE_GATE_LEVEL
export FAST_LIBS RCX_RULES CLOCK_WIRE_LAYER CLOCK_MIN_LAYER $(CLOCK_TREE_SETTINGS) $(BUILDER_TREE_SETTINGS)
export SHIFT_SDC SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS ROUTED_HOLD_MARGIN FILL_CELLS RECOVER_SETUP_FLOOR RECOVER_BATCH RECOVER_MIN_SPARE

TREE_SETTINGS = $(LIB_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER CLOCK_MIN_LAYER
REPAIR_SETTINGS = $(TREE_SETTINGS) SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS
CORNER_SCRIPTS = $(FUNC_SDC) $(SHIFT_SDC) flow/corners.tcl flow/save.tcl flow/report.tcl

# Clock, slack and SRAM hold of a stage in each mode at each corner, one session each: $(call corner_reports,PARASITICS)
define mode_report
	@echo "timing report, $(5) mode, $(3) corner"
	@STAGE_DB=$(@D)/$(DESIGN).odb MODE_SDC=$(2) CORNER=$(3) CORNER_LIBS='$(4)' PARASITICS=$(1) REPORT=$(@D)/timing_$(5)_$(3).txt \
		PATHS=$(@D)/paths_$(5)_$(3).txt $(PNR_RUN) flow/report.tcl > $(@D)/report_$(5)_$(3).log 2>&1
endef
define corner_reports
	$(call mode_report,$(1),$(FUNC_SDC),slow,$(SLOW_LIBS),func)
	$(call mode_report,$(1),$(FUNC_SDC),fast,$(FAST_LIBS),func)
	$(call mode_report,$(1),$(SHIFT_SDC),slow,$(SLOW_LIBS),shift)
	$(call mode_report,$(1),$(SHIFT_SDC),fast,$(FAST_LIBS),shift)
	@cat $(@D)/timing_func_slow.txt $(@D)/timing_func_fast.txt
	@grep -h '^hold' $(@D)/timing_shift_slow.txt $(@D)/timing_shift_fast.txt
endef

# 8. Clock tree, built at the slow corner
CTS_DIR = $(FLOW_DIR)/8_cts
CTS_DB = $(CTS_DIR)/$(DESIGN).odb
CTS_SCRIPT = $(if $(filter planned,$(CLOCK_TREE)),flow/cts_planned.tcl,flow/cts.tcl)
CTS_SCRIPTS = $(CTS_SCRIPT) $(if $(filter planned,$(CLOCK_TREE)),,flow/apb_tree.tcl)
CTS_SETTINGS = $(TREE_SETTINGS) $(if $(filter planned,$(CLOCK_TREE)),$(CLOCK_TREE_SETTINGS),$(BUILDER_TREE_SETTINGS))

$(CTS_DIR)/inputs.sha: $(DETAIL_DB) FORCE
	$(call stamp,$(DETAIL_DB) $(CORNER_SCRIPTS) flow/load.tcl flow/timing.tcl $(CTS_SCRIPTS),$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(DETAIL_DB) $(PNR_RUN) $(CTS_SCRIPT) 2>&1 | tee $(@D)/log.txt
	$(call corner_reports,placement)

# 8.1 Scan chains stitched anew along the tree, by clock leaf and arrival at FF
REORDER_DIR = $(FLOW_DIR)/8_1_scan_reorder
REORDER_DB = $(REORDER_DIR)/$(DESIGN).odb
CHAIN_TABLE = $(REORDER_DIR)/chains.txt
REORDER_SETTINGS = $(TREE_SETTINGS) SCAN_TWINS SCAN_CHAINS SCAN_ASYNC_INPUTS

$(REORDER_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) flow/save.tcl flow/scan_reorder.tcl,$(REORDER_SETTINGS))

$(REORDER_DB): $(REORDER_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(CTS_DB) $(PNR_RUN) flow/scan_reorder.tcl 2>&1 | tee $(@D)/log.txt

# 9. Repairs behind the tree
POST_CTS_DIR = $(FLOW_DIR)/9_post_cts
POST_CTS_DB = $(POST_CTS_DIR)/$(DESIGN).odb

$(POST_CTS_DIR)/inputs.sha: $(REORDER_DB) FORCE
	$(call stamp,$(REORDER_DB) $(CORNER_SCRIPTS) flow/post_cts.tcl flow/shift_hold.tcl,$(REPAIR_SETTINGS))

$(POST_CTS_DB): $(POST_CTS_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(REORDER_DB) $(PNR_RUN) flow/post_cts.tcl 2>&1 | tee $(@D)/log.txt
	$(call corner_reports,placement)

# 10. Global route and repairs on its wires
GROUTE_DIR = $(FLOW_DIR)/10_global_route
GROUTE_DB = $(GROUTE_DIR)/$(DESIGN).odb

$(GROUTE_DIR)/inputs.sha: $(POST_CTS_DB) FORCE
	$(call stamp,$(POST_CTS_DB) $(CORNER_SCRIPTS) flow/global_route.tcl flow/shift_hold.tcl,$(REPAIR_SETTINGS))

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(POST_CTS_DB) $(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(@D)/log.txt
	$(call corner_reports,global_route)

# 11. Detailed route, on cores of its own
ROUTE_DIR = $(FLOW_DIR)/11_detail_route
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN).odb

$(ROUTE_DIR)/inputs.sha: $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) $(CORNER_SCRIPTS) flow/detail_route.tcl,$(TREE_SETTINGS) PNR_THREADS)

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(GROUTE_DB) taskset -c $(ROUTER_CPUS) $(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(@D)/log.txt
	$(call corner_reports,$(@D)/$(DESIGN).spef)

# 11.1 Hold on the routed wires, timed on OpenROAD's extraction of them, on the router's cores
HOLD_ECO_DIR = $(FLOW_DIR)/11_1_hold_eco
HOLD_ECO_DB = $(HOLD_ECO_DIR)/$(DESIGN).odb

$(HOLD_ECO_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(CORNER_SCRIPTS) flow/extract.tcl flow/hold_eco.tcl,$(TREE_SETTINGS) HOLD_DELAY_CELLS \
		ROUTED_HOLD_MARGIN PNR_THREADS OPENROAD)

$(HOLD_ECO_DB): $(HOLD_ECO_DIR)/inputs.sha
	FINAL_DEF=$(ROUTE_DIR)/$(DESIGN).def FINAL_SPEF=$(@D)/routed.spef \
		$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -n 20 $(@D)/extract.log; exit 1; }
	STAGE_DIR=$(@D) PREV_DB=$(ROUTE_DB) ROUTED_SPEF=$(@D)/routed.spef taskset -c $(ROUTER_CPUS) $(PNR_RUN) flow/hold_eco.tcl \
		2>&1 | tee $(@D)/log.txt
	$(call corner_reports,$(@D)/$(DESIGN).spef)

# 11.2 Leakage recovery: SLVT cells with setup slack to spare take their LVT twin, no cell or wire moves
RECOVER_DIR = $(FLOW_DIR)/11_2_vt_recover
RECOVER_DB = $(RECOVER_DIR)/$(DESIGN).odb

$(RECOVER_DIR)/inputs.sha: $(HOLD_ECO_DB) FORCE
	$(call stamp,$(HOLD_ECO_DB) $(HOLD_ECO_DIR)/$(DESIGN).spef $(CORNER_SCRIPTS) flow/vt_recover.tcl,$(TREE_SETTINGS) \
		ROUTED_HOLD_MARGIN RECOVER_SETUP_FLOOR RECOVER_BATCH RECOVER_MIN_SPARE PNR_THREADS)

$(RECOVER_DB): $(RECOVER_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(HOLD_ECO_DB) ROUTED_SPEF=$(HOLD_ECO_DIR)/$(DESIGN).spef $(PNR_RUN) flow/vt_recover.tcl \
		2>&1 | tee $(@D)/log.txt
	cp $(HOLD_ECO_DIR)/$(DESIGN).spef $(@D)/$(DESIGN).spef
	$(call corner_reports,$(@D)/$(DESIGN).spef)

# 12. Fill
FILL_DIR = $(FLOW_DIR)/12_fill
FILL_DB = $(FILL_DIR)/$(DESIGN).odb

$(FILL_DIR)/inputs.sha: $(RECOVER_DB) FORCE
	$(call stamp,$(RECOVER_DB) flow/load.tcl flow/save.tcl flow/fill.tcl,$(LIB_SETTINGS) FILL_CELLS)

$(FILL_DB): $(FILL_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(RECOVER_DB) $(PNR_RUN) flow/fill.tcl 2>&1 | tee $(@D)/log.txt

# 13. Final database, DEF, netlist and parasitics, and the GDS
FINAL_DIR = $(FLOW_DIR)/final
FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/inputs.sha: $(FILL_DB) FORCE
	$(call stamp,$(FILL_DB) $(CORNER_SCRIPTS) flow/final.tcl flow/extract.tcl,$(TREE_SETTINGS) OPENROAD)

# OpenSTA passes no clock through the ICG's conditional falling arc where ENA or SE is constant, and
# would leave the registers behind such a gate untimed. Its own reports read a copy of the flop
# libraries without that condition.
STA_LIB_DIR = $(FLOW_DIR)/liberty
sta_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(STA_LIB_DIR)/$(notdir $(lib)),$(lib)))
SLOW_STA_LIBS = $(call sta_libs,$(SLOW_LIBS))
FAST_STA_LIBS = $(call sta_libs,$(FAST_LIBS))

$(STA_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing \(\) \{/ { fall = 0 } /timing_type : combinational_fall;/ { fall = 1 } \
		fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } { print }' $< > $@

# The router's own extraction and timer read hold about 4 ps better than sign-off, so the final
# parasitics and reports come from OpenROAD, which sign-off runs, on the final DEF. The four
# reports run side by side on two threads each.
FINAL_REPORT_RUNS = func:slow func:fast shift:slow shift:fast

# Parasitics and the four timing reports of a final DEF in the target's folder: $(call final_reports)
define final_reports
	FINAL_DEF=$(@D)/$(DESIGN).def FINAL_SPEF=$(@D)/$(DESIGN).spef \
		$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -n 20 $(@D)/extract.log; exit 1; }
	@pids=""; for run in $(FINAL_REPORT_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; \
		if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
		if [ $$corner = slow ]; then libs='$(SLOW_STA_LIBS)'; else libs='$(FAST_STA_LIBS)'; fi; \
		STAGE_DEF=$(@D)/$(DESIGN).def MODE_SDC=$$sdc CORNER=$$corner CORNER_LIBS="$$libs" \
			PARASITICS=$(@D)/$(DESIGN).spef REPORT=$(@D)/timing_$${mode}_$$corner.txt PATHS=$(@D)/paths_$${mode}_$$corner.txt \
			$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/report.tcl > $(@D)/report_$${mode}_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(@D)/report_*.log; exit 1; fi
	@cat $(@D)/timing_func_slow.txt $(@D)/timing_func_fast.txt
	@grep -h '^hold' $(@D)/timing_shift_slow.txt $(@D)/timing_shift_fast.txt
endef

$(FINAL_DB): $(FINAL_DIR)/inputs.sha | $(filter $(STA_LIB_DIR)/%,$(SLOW_STA_LIBS) $(FAST_STA_LIBS))
	STAGE_DIR=$(@D) PREV_DB=$(FILL_DB) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(@D)/log.txt
	$(call final_reports)

$(FINAL_DIR)/gds.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def flow/gds.py $(TECH_LYT) $(SC_GDS),PYTHON_EXE)

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --tech $(TECH_LYT) \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --empty 'fakeram.*' --out $@ 2>&1 | tee $(@D)/gds_log.txt

# Picture of the routed layout
ROUTED_PICTURE = $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/routed.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def flow/picture.tcl,OPENROAD)

$(ROUTED_PICTURE): $(PICTURE_DIR)/routed.sha
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/routed_log.txt
	test -s $@

.PHONY: cts scan-reorder post-cts route-global route hold-eco fill final gds routed-picture
routed-picture: $(ROUTED_PICTURE)
cts: $(CTS_DB)
scan-reorder: $(REORDER_DB)
post-cts: $(POST_CTS_DB)
route-global: $(GROUTE_DB)
route: $(ROUTE_DB)
hold-eco: $(HOLD_ECO_DB)
fill: $(FILL_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Clock tree in both modes at three corners, one session each, from the final parasitics. The sessions
# keep the flow's thread count: a target-specific one would reach the stage stamps and redo the routing.
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
CLOCKS_DIR = $(FLOW_DIR)/clocks

define clock_report
	@echo "clock report, $(1) mode, $(2) corner"
	@STAGE_DB=$(5)/$(DESIGN).odb MODE_SDC=$(3) CORNER=$(2) CORNER_LIBS='$(4)' PARASITICS=$(7) \
		REPORT=$(6)/clocks_$(1)_$(2).txt $(PNR_RUN) flow/clock_report.tcl > $(6)/clocks_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(6)/clocks_$(1)_$(2).log; exit 1; }
endef

# The clock check of the stage folder $(1), with its reports in $(2), on the stage's SPEF unless $(3) names
# an estimate (placement or global_route): $(call clock_checks,STAGE,REPORTS[,ESTIMATE])
define clock_checks
	mkdir -p $(2)
	rm -f $(2)/clocks_*.txt
	$(call clock_report,func,slow,$(FUNC_SDC),$(SLOW_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	$(call clock_report,func,typical,$(FUNC_SDC),$(TYPICAL_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	$(call clock_report,func,fast,$(FUNC_SDC),$(FAST_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	$(call clock_report,shift,slow,$(SHIFT_SDC),$(SLOW_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	$(call clock_report,shift,typical,$(SHIFT_SDC),$(TYPICAL_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	$(call clock_report,shift,fast,$(SHIFT_SDC),$(FAST_LIBS),$(1),$(2),$(or $(3),$(1)/$(DESIGN).spef))
	python3 scripts/clock_summary.py --reports $(2) --skew-limit $(CLOCK_SKEW_LIMIT) \
		--slew-limit $(CLOCK_SLEW_LIMIT) --port-offset-pct $(PORT_OFFSET_PCT) \
		--port-offset-limit $(PORT_OFFSET_LIMIT) --register-offset-limit $(PORT_OFFSET_LIMIT) \
		--mean-limit clk $(CLOCK_MEAN_LIMIT) --mean-limit apb_clk $(APB_CLOCK_MEAN_LIMIT) \
		--pending signoff/pending | tee $(2)/summary.txt
endef

check-clocks: $(FINAL_DB)
	$(call clock_checks,$(FINAL_DIR),$(CLOCKS_DIR))

# The same check on the global routes, to judge a change of the tree before detailed routing
check-clocks-route-global: $(GROUTE_DB)
	$(call clock_checks,$(GROUTE_DIR),$(GROUTE_DIR)/clocks,global_route)

.PHONY: check-clocks check-clocks-route-global

# Structure of the trees of a stage (final, or a stage folder such as 8_cts or 10_global_route) at the
# slow and the fast corner: cells by level, gates against their loads' centroids, and the stage-by-stage
# path to the earliest and latest register. Estimates before routing: make clock-tree TREE_STAGE=8_cts
TREE_STAGE ?= final
TREE_PARASITICS = $(if $(filter final 11_%,$(TREE_STAGE)),$(FLOW_DIR)/$(TREE_STAGE)/$(DESIGN).spef,$(if $(filter 10_%,$(TREE_STAGE)),global_route,placement))
define clock_tree
	@echo "clock tree, $(1) corner, $(TREE_STAGE)"
	@STAGE_DB=$(FLOW_DIR)/$(TREE_STAGE)/$(DESIGN).odb MODE_SDC=$(FUNC_SDC) CORNER=$(1) CORNER_LIBS='$(2)' \
		PARASITICS=$(TREE_PARASITICS) REPORT_DIR=$(FLOW_DIR)/tree/$(TREE_STAGE)/$(1) $(PNR_RUN) flow/clock_tree.tcl \
		> $(FLOW_DIR)/tree/$(TREE_STAGE)/$(1).log 2>&1 || { tail -n 20 $(FLOW_DIR)/tree/$(TREE_STAGE)/$(1).log; exit 1; }
endef
clock-tree:
	mkdir -p $(FLOW_DIR)/tree/$(TREE_STAGE)
	$(call clock_tree,slow,$(SLOW_LIBS))
	$(call clock_tree,fast,$(FAST_LIBS))

.PHONY: clock-tree

# Checks of the routed layout, after the stage variables above
check-route: $(FINAL_DB)
	python3 scripts/route_check.py --route-log $(ROUTE_DIR)/log.txt $(HOLD_ECO_DIR)/log.txt --reports $(FINAL_DIR)

check-scan-shift: $(FINAL_DB)
	SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v CHAIN_TABLE=$(CHAIN_TABLE) bash tools/own_scan_shift.sh

# The final netlist against the RTL with scan held off, and the same proof on a copy with one gate
# changed, which must fail
check-equiv: $(FINAL_DB)
	EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN).v bash tools/own_equiv.sh

check-equiv-self-test: $(FINAL_DB)
	EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN).v bash tools/own_equiv.sh --self-test

.PHONY: check-scan-shift check-equiv check-equiv-self-test

# Views for chip integration
include flow/views.mk
include flow/pictures.mk

# Setup slack of every endpoint under SLACK_MAX ps at the slow corner, sorted into path classes, with the
# worst path of each class written out: make endpoint-slack [SLACK_STAGE=final|10_global_route|9_post_cts]
SLACK_STAGE ?= final
SLACK_MAX ?= 70
SLACK_DIR = $(FLOW_DIR)/slack/$(SLACK_STAGE)
slack_inputs = $(if $(filter final,$(SLACK_STAGE)),STAGE_DEF=$(FINAL_DIR)/$(DESIGN).def PARASITICS=$(abspath $(FINAL_DIR)/$(DESIGN).spef),\
	STAGE_DB=$(FLOW_DIR)/$(SLACK_STAGE)/$(DESIGN).odb PARASITICS=$(if $(filter 10_global_route,$(SLACK_STAGE)),global_route,placement)) \
	MODE_SDC=$(FUNC_SDC) CORNER_LIBS='$(SLOW_STA_LIBS)' OUT=$(SLACK_DIR)

endpoint-slack: $(SLOW_STA_LIBS)
	rm -rf $(SLACK_DIR) && mkdir -p $(SLACK_DIR)
	$(slack_inputs) SLACK_MAX=$(SLACK_MAX) $(PNR_RUN) scripts/endpoint_slack.tcl > $(SLACK_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(SLACK_DIR)/log.txt; exit 1; }
	python3 scripts/slack_classes.py --endpoints $(SLACK_DIR)/endpoints.txt --out $(SLACK_DIR) | tee $(SLACK_DIR)/classes.txt
	$(slack_inputs) WORST=$(SLACK_DIR)/worst_paths.txt $(PNR_RUN) scripts/endpoint_slack.tcl > $(SLACK_DIR)/paths_log.txt 2>&1 \
		|| { tail -n 20 $(SLACK_DIR)/paths_log.txt; exit 1; }

.PHONY: endpoint-slack
