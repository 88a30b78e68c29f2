-include tools/pnr_route.mk

PNR_DIR      ?= $(BUILD)/pnr
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC     ?= constraints/plu_func.sdc
PYTHON_EXE   ?= python3
export PNR_DIR PLATFORM_DIR FUNC_SDC

# clock tree
export CTS_TRUNK_CELL        ?= BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_STEP        ?= 60
export CTS_MAX_SKEW          ?= 30
export CTS_ARGS              ?=
export CTS_SRAM_ROOT_CELL    ?= BUFx16f_ASAP7_75t_SL
export CTS_SRAM_CELL         ?= BUFx4f_ASAP7_75t_SL
export CTS_SETUP_MARGIN      ?= 10
export CTS_HOLD_MARGIN       ?= 5
CTS_SETTINGS = $(foreach name,TRUNK_CELL TRUNK_STEP MAX_SKEW ARGS SRAM_ROOT_CELL SRAM_CELL SETUP_MARGIN HOLD_MARGIN,$(name)=$(CTS_$(name)))

# routing
# The horizontal layers M4 and M6 keep less in reserve, because the M5
# straps' via stacks already take their tracks. The netlist of the second
# synthesis overflowed M4 by one track at 5 to 10 gcell edges just above the
# middle of the macro field with 0.15 there, and at one with 0.10.
export ROUTE_LAYER_ADJUSTMENTS ?= M2 0.25 M3 0.15 M4 0.05 M5 0.15 M6 0.10 M7 0.15
export ROUTE_SETUP_MARGIN      ?= 5
export ROUTE_HOLD_MARGIN       ?= 5
ROUTE_SETTINGS = $(foreach name,LAYER_ADJUSTMENTS SETUP_MARGIN HOLD_MARGIN,$(name)=$(ROUTE_$(name)))

# repair on the routed database
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN  ?= 3
ECO_SETTINGS = $(foreach name,SETUP_MARGIN HOLD_MARGIN,$(name)=$(ECO_$(name)))

STAGE_SCRIPTS = flow/open_stage.tcl flow/settings.tcl $(SDC_INPUTS) $(PNR_ROUTE_HOOKS)
STAGE_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS      = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: cts route eco final gds picture FORCE
FORCE:
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
picture: $(PNR_DIR)/6_final.png

# A stage's stamp holds the checksums of its inputs and its settings, and is
# rewritten only when they change, so a stage reruns on content alone.
# written to a file of this shell's own and renamed, so that two levels that
# stamp the same inputs side by side never clash
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(PNR_DIR)/4_cts.inputs: $(PNR_DIR)/3_place.odb flow/cts.tcl $(STAGE_SCRIPTS) FORCE
	$(call content_stamp,$(CTS_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.inputs
	$(call pnr_stage,flow/cts.tcl,$(PNR_DIR)/4_cts.log)

$(PNR_DIR)/5_route.inputs: $(PNR_DIR)/4_cts.odb flow/route.tcl $(STAGE_SCRIPTS) FORCE
	$(call content_stamp,$(ROUTE_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.inputs
	$(call pnr_stage,flow/route.tcl,$(PNR_DIR)/5_route.log)

$(PNR_DIR)/5_eco.inputs: $(PNR_DIR)/5_route.odb flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(call content_stamp,$(ECO_SETTINGS) $(PNR_VERSION))
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.inputs
	$(call pnr_stage,flow/eco.tcl,$(PNR_DIR)/5_eco.log)

$(PNR_DIR)/6_final.inputs: $(PNR_DIR)/5_eco.odb flow/final.tcl flow/report.tcl $(STAGE_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION))
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.inputs
	$(call pnr_stage,flow/final.tcl,$(PNR_DIR)/6_final.log)
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# Timing of the final layout at each corner in a session of its own, as sign-off
# times it. OpenROAD's timer runs it, because the router's timer counts an output
# delay from the reference register's early clock arrival with reconvergence
# credit, and read lookup_ready 26 ps worse than sign-off does.
FINAL_TIMING_CORNERS ?= ss tt ff
.PHONY: final-timing
final-timing: $(FINAL_TIMING_CORNERS:%=$(PNR_DIR)/6_final_%.rpt)

$(PNR_DIR)/6_final_timing.inputs: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef flow/final_timing.tcl flow/report.tcl \
                                  flow/open_stage.tcl flow/settings.tcl $(SDC_INPUTS) FORCE
	$(call content_stamp,)
$(PNR_DIR)/6_final_%.rpt: $(PNR_DIR)/6_final_timing.inputs
	STAGE_CORNER=$* timeout 1800 openroad -no_splash -threads $(THREADS) -exit flow/final_timing.tcl \
	  > $(PNR_DIR)/6_final_$*_timing.log 2>&1 || { tail -20 $(PNR_DIR)/6_final_$*_timing.log; exit 1; }
	cat $@ $(PNR_DIR)/reports/6_final_$*.named

# GDS merge
$(PNR_DIR)/6_final_gds.inputs: $(PNR_DIR)/6_final.def flow/gds.py $(STAGE_LEFS) $(CELL_GDS) FORCE
	$(call content_stamp,)
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.inputs
	$(call gds_merge,$(PNR_DIR))

# layout folder
gds_merge = $(PYTHON_EXE) flow/gds.py $(1)/6_final.def $(1)/6_final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(STAGE_LEFS) --cells $(CELL_GDS) --black-box fakeram_256x64 > $(1)/6_final_gds.log 2>&1 \
  || { cat $(1)/6_final_gds.log; rm -f $(1)/6_final.gds; exit 1; }

# picture of the final layout
$(PNR_DIR)/6_final_png.inputs: $(PNR_DIR)/6_final.def flow/picture.tcl FORCE
	$(call content_stamp,)
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final_png.inputs
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -gui -exit flow/picture.tcl > $(PNR_DIR)/6_final_png.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/6_final_png.log; exit 1; }

# the flow's named budget paths beside sign-off's reading of the same layout
.PHONY: compare-signoff compare-signoff-selftest
compare-signoff:
	$(PYTHON_EXE) flow/compare_named.py --flow $(PNR_DIR) --signoff $(SIGNOFF_OUT)

# a flow report that reads lookup_ready 50 ps better than it is must fail the comparison
COMPARE_BROKEN = $(BUILD)/compare-selftest
compare-signoff-selftest:
	rm -rf $(COMPARE_BROKEN)
	mkdir -p $(COMPARE_BROKEN)/reports
	cp $(PNR_DIR)/reports/6_final_ss.named $(PNR_DIR)/reports/6_final_ff.named $(COMPARE_BROKEN)/reports/
	perl -pi -e 's/^(lookup_ready beyond its reserve\s+)(-?\d+\.\d)/$$1 . sprintf("%.1f", $$2 + 50)/e' \
	  $(COMPARE_BROKEN)/reports/6_final_ss.named
	if $(PYTHON_EXE) flow/compare_named.py --flow $(COMPARE_BROKEN) --signoff $(SIGNOFF_OUT) \
	  > $(COMPARE_BROKEN)/compare.log 2>&1; then \
	  echo "the comparison passed a report 50 ps off"; exit 1; fi
	grep 'lookup_ready.*over' $(COMPARE_BROKEN)/compare.log
