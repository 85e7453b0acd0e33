# Pictures for the documents, drawn from a finished flow folder: make floorplan-figure unit-picture FLOW_DIR=...
# Both read the stage outputs as they stand and rebuild no stage, so the flow must have run first.

FLOORPLAN_FIGURE = doc/images/floorplan.png
UNIT_PICTURE = doc/images/placed.png
UNIT_PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
UNIT_PICTURE_WIDTH ?= 600

floorplan-figure:
	@test -s $(FLOORPLAN_DIR)/plan.json -a -s $(MACROS_DIR)/$(DESIGN).def || \
		{ echo "floorplan-figure: run the floorplan and macro stages of $(FLOW_DIR) first"; exit 1; }
	$(PYTHON_EXE) scripts/floorplan_figure.py --plan $(FLOORPLAN_DIR)/plan.json --def $(MACROS_DIR)/$(DESIGN).def \
		--lef $(MACRO_LEFS) --estimator-order $(ESTIMATOR_ORDER) --encoder-order $(UCI_ENCODER_ORDER) \
		--out $(FLOORPLAN_FIGURE)

unit-picture:
	@test -s $(UNIT_PICTURE_DEF) || { echo "unit-picture: no $(UNIT_PICTURE_DEF)"; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --lef $(SC_LEFS) $(MACRO_LEFS) \
		--width $(UNIT_PICTURE_WIDTH) --out $(UNIT_PICTURE)

# The clk tree over the floorplan, from the tree report of the final layout: make clock-tree tree-picture
TREE_PICTURE = doc/images/clock_tree.png
tree-picture:
	@test -s $(FLOW_DIR)/tree/final/slow/cells.tsv || { echo "tree-picture: run make clock-tree first"; exit 1; }
	$(PYTHON_EXE) scripts/tree_picture.py --cells $(FLOW_DIR)/tree/final/slow/cells.tsv --def $(FINAL_DIR)/$(DESIGN).def \
		--lef $(MACRO_LEFS) --out $(TREE_PICTURE)

pictures: floorplan-figure unit-picture

.PHONY: floorplan-figure unit-picture tree-picture pictures
