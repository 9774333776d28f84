# ============================================================================
# pictures.mk : layout pictures of both final levels
# ============================================================================

PICTURE_OUT  ?= $(BUILD)/pictures
PICTURE_LANE ?= runs/frd_lane_final.png
PICTURE_TOP  ?= runs/tamarin_frd_final.png

# Clock gates and spare groups are drawn with a halo, so that they show
picture_run = PICTURE_ODB=$(1) PICTURE_DUMP=$(PICTURE_OUT)/$(2).txt PICTURE_MARK='$(3)' \
                  openroad -no_init -exit flow/common/picture_boxes.tcl > $(PICTURE_OUT)/$(2).log 2>&1 && \
              PICTURE_DUMP=$(PICTURE_OUT)/$(2).txt PICTURE_PNG=$(4) $(PYTHON_EXE) flow/common/picture_draw.py

.PHONY: pictures

pictures:
	mkdir -p $(PICTURE_OUT)
	$(call picture_run,$(LANE_RESULTS)/6_final.odb,lane,u_gate|spare_g,$(PICTURE_LANE))
	$(call picture_run,$(TOP_RESULTS)/6_final.odb,top,spare_g,$(PICTURE_TOP))
