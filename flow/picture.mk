# floorplan picture of the routed block; it reads the final DEF as it stands, so it never starts a layout stage
FLOORPLAN_PICTURE_DEF ?= $(LAYOUT_DIR)/6_final.def
FLOORPLAN_PICTURE ?= $(LAYOUT_DIR)/floorplan.png
FLOORPLAN_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: floorplan-picture

floorplan-picture:
	@test -s $(FLOORPLAN_PICTURE_DEF) || { echo "floorplan picture: no $(FLOORPLAN_PICTURE_DEF)"; exit 1; }
	rm -f $(FLOORPLAN_PICTURE)
	$(FLOORPLAN_PICTURE_PYTHON) flow/floorplan_picture.py --def $(FLOORPLAN_PICTURE_DEF) \
	  --lef $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --clock core_clk --clock cfg_clk --out $(FLOORPLAN_PICTURE)
	@test -s $(FLOORPLAN_PICTURE) || { echo "floorplan picture: $(FLOORPLAN_PICTURE) was not written"; exit 1; }
