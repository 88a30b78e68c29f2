SPARE_MAP         ?= $(BUILD)/scan/spares.csv
FLOORPLAN_PICTURE  = $(PNR_DIR)/6_final_floorplan.png
README_PICTURE     = doc/pictures/plu_floorplan.png

.PHONY: floorplan-picture readme-picture
floorplan-picture: $(FLOORPLAN_PICTURE)

# floorplan of the final layout, with banks, registers, slave, spares, clock trunk and pins marked
$(PNR_DIR)/6_final_floorplan.inputs: $(PNR_DIR)/6_final.def $(SPARE_MAP) flow/floorplan_picture.py $(STAGE_LEFS) FORCE
	$(call content_stamp,)
$(FLOORPLAN_PICTURE): $(PNR_DIR)/6_final_floorplan.inputs
	timeout 600 $(PYTHON_EXE) flow/floorplan_picture.py $(PNR_DIR)/6_final.def $@ --lef $(STAGE_LEFS) \
	  --spares $(SPARE_MAP) > $(PNR_DIR)/6_final_floorplan.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/6_final_floorplan.log; rm -f $@; exit 1; }

# doc/pictures/plu_floorplan.png is committed, and only make readme-picture writes it
readme-picture: $(FLOORPLAN_PICTURE)
	@mkdir -p $(dir $(README_PICTURE))
	cp $< $(README_PICTURE)
