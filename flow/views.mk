# Views for chip integration, from the final layout, in one folder with a manifest

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_SDC = constraints/views.sdc
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN).spef
VIEW_CORNERS = ss tt ff
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(VIEW_LIBERTY) $(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(notdir $(ESTIMATOR_ORDER) $(UCI_ENCODER_ORDER))

$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) $(FINAL_GDS) FORCE
	$(call stamp,$(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SDC) \
		flow/views.tcl flow/views.mk $(ESTIMATOR_ORDER) $(UCI_ENCODER_ORDER),$(LIB_SETTINGS) MAX_ROUTING_LAYER)

# One session a view. Each timing model is written with only its own corner's libraries loaded,
# because with several corners in one session a fast model has been seen to take the slow clock-to-output.
define view_session
	@echo "view $(3)"
	@VIEW=$(2) VIEW_FILE=$(@D)/$(3) STAGE_DB=$(1)/$(DESIGN).odb $(4) $(PNR_RUN) flow/views.tcl > $(@D)/logs/$(3).log 2>&1 \
		|| { tail -n 20 $(@D)/logs/$(3).log; exit 1; }
endef

# The kit's extraction rules hold one corner, so every corner gets the same RC: a copy of the final SPEF.
# The views of the final folder $(1), in the target's folder: $(call build_views,FINAL_FOLDER)
define build_views
	rm -rf $(addprefix $(@D)/,$(VIEW_FILES) logs) $@
	mkdir -p $(@D)/logs
	cp $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(ESTIMATOR_ORDER) $(UCI_ENCODER_ORDER) $(@D)/
	for corner in $(VIEW_CORNERS); do cp $(1)/$(DESIGN).spef $(@D)/$(DESIGN)_$$corner.spef; done
	$(call view_session,$(1),lef,$(DESIGN).lef)
	$(call view_session,$(1),liberty,$(DESIGN)_ss.lib,CORNER=SS CORNER_LIBS='$(SLOW_LIBS)' VIEW_LIBRARY=$(DESIGN)_ss \
		PARASITICS=$(@D)/$(DESIGN)_ss.spef MODE_SDC=$(VIEWS_SDC))
	$(call view_session,$(1),liberty,$(DESIGN)_tt.lib,CORNER=TT CORNER_LIBS='$(TYPICAL_LIBS)' VIEW_LIBRARY=$(DESIGN)_tt \
		PARASITICS=$(@D)/$(DESIGN)_tt.spef MODE_SDC=$(VIEWS_SDC))
	$(call view_session,$(1),liberty,$(DESIGN)_ff.lib,CORNER=FF CORNER_LIBS='$(FAST_LIBS)' VIEW_LIBRARY=$(DESIGN)_ff \
		PARASITICS=$(@D)/$(DESIGN)_ff.spef MODE_SDC=$(VIEWS_SDC))
	$(call view_session,$(1),sdc,$(DESIGN)_func.sdc,TYPICAL_LIBS='$(TYPICAL_LIBS)' PARASITICS=$(1)/$(DESIGN).spef MODE_SDC=$(FUNC_SDC))
	$(call view_session,$(1),sdc,$(DESIGN)_shift.sdc,TYPICAL_LIBS='$(TYPICAL_LIBS)' PARASITICS=$(1)/$(DESIGN).spef MODE_SDC=$(SHIFT_SDC))
	@cd $(@D) && { \
		commit=$$(git -C $(CURDIR) rev-parse HEAD); \
		if [ -n "$$(git -C $(CURDIR) status --porcelain)" ]; then commit="$$commit modified"; fi; \
		echo "# $(DESIGN) views, built by make views from commit $$commit"; \
		printf 'file\tbytes\tsha256\n'; \
		for file in $(VIEW_FILES); do \
			printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; } > $(@F).part
	@mv $@.part $@
	@cat $@
endef

$(VIEWS_DIR)/manifest.txt: $(VIEWS_DIR)/inputs.sha
	$(call build_views,$(FINAL_DIR))

# A whole sign-off compares the committed LEF and timing models with the ones built here
signoff: $(VIEWS_DIR)/manifest.txt

# The LEF and the timing models as committed under views/, headers included
views-update: $(VIEWS_DIR)/manifest.txt
	mkdir -p views
	cp $(VIEWS_DIR)/$(DESIGN).lef $(addprefix $(VIEWS_DIR)/,$(VIEW_LIBERTY)) views/

# Ports, pin places, arcs and corners of the views, and the same check on copies with one fault each
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/$(DESIGN).def --design $(DESIGN) \
	--settings flow/config.mk

check-views: $(VIEWS_DIR)/manifest.txt
	mkdir -p $(CHECK_DIR)
	$(CHECK_VIEWS) 2>&1 | tee $(CHECK_DIR)/check_views.txt

check-views-self-test: $(VIEWS_DIR)/manifest.txt
	mkdir -p $(CHECK_DIR)
	$(CHECK_VIEWS) --self-test $(CHECK_DIR)/views_self_test 2>&1 | tee $(CHECK_DIR)/check_views_self_test.txt

.PHONY: views views-update check-views check-views-self-test
views: $(VIEWS_DIR)/manifest.txt
