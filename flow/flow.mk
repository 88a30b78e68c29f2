PNR_DIR      ?= $(BUILD)/pnr
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC     ?= constraints/plu_func.sdc
LEVEL_SETTINGS ?=
SCAN_REPORT_DIR = $(SCAN_DIR)
export PNR_DIR PLATFORM_DIR FUNC_SDC SYNTH_NETLIST LEVEL_SETTINGS SCAN_REPORT_DIR

# a derived level's constraints source A0's, and its settings file adds to A0's
SDC_INPUTS = $(sort $(FUNC_SDC) constraints/plu_func.sdc constraints/plu_common.sdc) $(LEVEL_SETTINGS)

# A core utilization or placement density given on the command line replaces
# the one in the settings.
FLOORPLAN_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION)
GLOBAL_SETTINGS    = PLACE_DENSITY=$(PLACE_DENSITY)
ifdef CORE_UTILIZATION
export CORE_UTILIZATION
endif
ifdef PLACE_DENSITY
export PLACE_DENSITY
endif

PLACE_SCRIPTS    = flow/settings.tcl flow/libraries.tcl flow/timing.tcl flow/report.tcl \
                   $(SDC_INPUTS) $(PNR_PLACE_HOOKS)
SCAN_SCRIPTS     = $(wildcard flow/scan_procs.tcl flow/scan_settings.tcl)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                   $(wildcard flow/scan_swap.tcl) $(SCAN_SCRIPTS) $(PLACE_SCRIPTS)
GLOBAL_INPUTS    = $(PNR_DIR)/1_floorplan.odb flow/place_global.tcl \
                   $(wildcard flow/scan_stitch.tcl flow/spares.tcl) $(SCAN_SCRIPTS) $(PLACE_SCRIPTS)
PLACE_INPUTS     = $(PNR_DIR)/2_place_global.odb flow/place.tcl $(PLACE_SCRIPTS)

.PHONY: floorplan place place-picture
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/3_place.odb
place-picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/1_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_SETTINGS) $(PNR_PLACE_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call pnr_stage,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/2_place_global.inputs: $(GLOBAL_INPUTS) FORCE
	$(call content_stamp,$(GLOBAL_SETTINGS) $(PNR_PLACE_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/2_place_global.odb: $(PNR_DIR)/2_place_global.inputs
	$(call pnr_stage,flow/place_global.tcl,$(PNR_DIR)/2_place_global.log)

$(PNR_DIR)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PNR_PLACE_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.inputs
	$(call pnr_stage,flow/place.tcl,$(PNR_DIR)/3_place.log)
	cat $(PNR_DIR)/reports/3_place.summary
$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/3_place_png.inputs: $(PNR_DIR)/3_place.def flow/picture.tcl FORCE
	$(call content_stamp,)
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place_png.inputs
	PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -gui -exit flow/picture.tcl > $(PNR_DIR)/3_place_png.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/3_place_png.log; exit 1; }

# the floorplan must refuse an outline too narrow for the macro field
.PHONY: test-floorplan
test-floorplan:
	tests/floorplan_narrow/run.sh

include flow/route.mk
include flow/handoff.mk
