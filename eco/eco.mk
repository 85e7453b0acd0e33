# Release 1.1: a metal-only change on the routed release 1.0 layout

ECO_NAME = eco1
ECO_SRC = build/$(ECO_NAME)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(subst rtl/,$(ECO_SRC)/rtl/,$(RTL_FILES))
ECO_BENCH = $(ECO_SRC)/tb/serpens_csi_tb.sv

# Patched sources: copies of rtl/ and tb/ with the patches applied
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tb/serpens_csi_tb.sv $(ECO_PATCHES) eco/design.json,)

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp tb/serpens_csi_tb.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# The patched RTL synthesized as release 1.0 was, the reference of the equivalence checks
ECO_SYNTH_OUT = build/$(ECO_NAME)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_OUT)/$(SYNTH_TOP).v

$(ECO_SYNTH_OUT)/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SDC) tools/tools.mk tools/synth.tcl,LANES SYNTH_OPTIONS)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_OUT)/inputs.sha
	$(call synth_command,$(SYNTH_TOP),$(ECO_SYNTH_OUT),$(SYNTH_SDC),$(ECO_RTL_FILES))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/done
eco-synth: $(ECO_SYNTH_NETLIST)

# The change on the routed 1.0 database: spare gates rewired, changed nets routed below the frozen
# layers
ECO_TOP_LAYER = M4
ECO_DIR = $(FLOW_DIR)/$(ECO_NAME)
ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_ROUTED = $(ECO_ROUTE_DIR)/routed.def
ECO_HOLD_MARGIN = 10
ECO_SETTINGS = $(TREE_SETTINGS) ECO_NAME ECO_TOP_LAYER ECO_HOLD_MARGIN PNR_THREADS

$(ECO_ROUTE_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(CORNER_SCRIPTS) eco/eco.tcl flow/load.tcl,$(ECO_SETTINGS))

$(ECO_ROUTED): $(ECO_ROUTE_DIR)/inputs.sha
	STAGE_DIR=$(@D) PREV_DB=$(FINAL_DB) ECO_NAME=$(ECO_NAME) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		taskset -c $(ROUTER_CPUS) $(PNR_RUN) eco/eco.tcl 2>&1 | tee $(@D)/log.txt

# The new wiring spliced into the edited DEF, checked and saved, then parasitics and timing as for 1.0
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/$(DESIGN).gds

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_ROUTED) FORCE
	$(call stamp,$(ECO_ROUTED) $(ECO_ROUTE_DIR)/edited.def $(ECO_ROUTE_DIR)/touched_nets.txt eco/splice.py \
		eco/finish.tcl flow/save.tcl flow/extract.tcl $(CORNER_SCRIPTS),$(TREE_SETTINGS) OPENROAD)

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha | $(filter $(STA_LIB_DIR)/%,$(SLOW_STA_LIBS) $(FAST_STA_LIBS))
	python3 eco/splice.py --edited $(ECO_ROUTE_DIR)/edited.def --routed $(ECO_ROUTED) \
		--nets $(ECO_ROUTE_DIR)/touched_nets.txt --out $(@D)/spliced.def
	STAGE_DIR=$(@D) SPLICED_DEF=$(@D)/spliced.def $(PNR_RUN) eco/finish.tcl 2>&1 | tee $(@D)/log.txt
	$(call final_reports)

$(ECO_FINAL_DIR)/gds.sha: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN).def flow/gds.py $(TECH_LYT) $(SC_GDS),PYTHON_EXE)

$(ECO_FINAL_GDS): $(ECO_FINAL_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --tech $(TECH_LYT) \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) --empty 'fakeram.*' --out $@ 2>&1 | tee $(@D)/gds_log.txt

# Views of release 1.1
ECO_VIEWS_DIR = $(ECO_DIR)/views

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_FINAL_DB) $(ECO_FINAL_GDS) FORCE
	$(call stamp,$(ECO_FINAL_DB) $(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).spef $(ECO_FINAL_GDS) \
		$(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SDC) flow/views.tcl flow/views.mk $(ESTIMATOR_ORDER) $(UCI_ENCODER_ORDER),$(LIB_SETTINGS) MAX_ROUTING_LAYER)

$(ECO_VIEWS_DIR)/manifest.txt: $(ECO_VIEWS_DIR)/inputs.sha
	$(call build_views,$(ECO_FINAL_DIR))

eco-views-update: $(ECO_VIEWS_DIR)/manifest.txt
	mkdir -p views/$(ECO_NAME)
	cp $(ECO_VIEWS_DIR)/$(DESIGN).lef $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_LIBERTY)) views/$(ECO_NAME)/

views: $(ECO_VIEWS_DIR)/manifest.txt
views-update: eco-views-update

.PHONY: eco-route eco-final eco-gds eco-views eco-views-update
eco-route: $(ECO_ROUTED)
eco-final: $(ECO_FINAL_DB)
eco-gds: $(ECO_FINAL_GDS)
eco-views: $(ECO_VIEWS_DIR)/manifest.txt

# Own checks of the 1.1 layout, as for 1.0: the router's count and slack, clocks, views, scan shift,
# and equivalence with the patched RTL
ECO_CHECK_DIR = $(ECO_DIR)/check

eco-check-route: $(ECO_FINAL_DB)
	python3 scripts/route_check.py --route-log $(ECO_ROUTE_DIR)/log.txt --reports $(ECO_FINAL_DIR)

eco-check-clocks: $(ECO_FINAL_DB)
	$(call clock_checks,$(ECO_FINAL_DIR),$(ECO_DIR)/clocks)

eco-check-views: $(ECO_VIEWS_DIR)/manifest.txt
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_FINAL_DIR)/$(DESIGN).def --design $(DESIGN) \
		--settings flow/config.mk 2>&1 | tee $(ECO_CHECK_DIR)/check_views.txt

eco-check-scan-shift: $(ECO_FINAL_DB) $(ECO_SRC)/done
	SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CHAIN_TABLE=$(STITCH_DIR)/chains.txt SCAN_DESIGN=eco/design.json \
		SCAN_OUT=build/own/$(ECO_NAME)/scan_shift bash tools/own_scan_shift.sh

eco-check-equiv: $(ECO_FINAL_DB) $(ECO_SRC)/done
	EQUIV_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v EQUIV_DESIGN=eco/design.json EQUIV_OUT=build/own/$(ECO_NAME)/equiv \
		bash tools/own_equiv.sh

.PHONY: eco-check-route eco-check-clocks eco-check-views eco-check-scan-shift eco-check-equiv

# A whole sign-off judges release 1.1 too
signoff: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/manifest.txt

# Layers of the GDS that differ from release 1.0, for the run record
eco-masks: $(ECO_FINAL_GDS) $(FINAL_GDS)
	$(PYTHON_EXE) eco/mask_diff.py --before $(FINAL_GDS) --after $(ECO_FINAL_GDS) --top $(DESIGN) --tech $(TECH_LYT) \
		--out $(ECO_FINAL_DIR)/masks.tsv

.PHONY: eco-masks

# How far the views of release 1.1 lie from the committed ones of 1.0, for the integration notes
eco-views-diff: $(ECO_VIEWS_DIR)/manifest.txt
	python3 eco/compare_views.py --before views --after $(ECO_VIEWS_DIR) --design $(DESIGN) --out $(ECO_VIEWS_DIR)/compared.txt

.PHONY: eco-views-diff
