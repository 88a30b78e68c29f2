HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_SCRATCH    ?= $(BUILD)/handoff-scratch
HANDOFF_A0_DIR     ?= $(PNR_DIR)
HANDOFF_A1_DIR     ?= $(BUILD)/a1/pnr
HANDOFF_A0_SPARES  ?= $(BUILD)/scan/spares.csv
HANDOFF_A1_SPARES  ?= $(HANDOFF_A1_DIR)/a1_spares.csv
HANDOFF_A1_LAYERS  ?= $(A1_LAYER_LIST)
HANDOFF_A0_RESERVE  = 60
HANDOFF_A1_RESERVE  = 0
HANDOFF_CORNERS     = SS TT FF

-include tools/pnr_handoff.mk

HANDOFF_FILES  = plu.odb plu.def plu.gds plu.lef plu.v plu.spef plu_func.sdc plu_shift.sdc plu_spares.csv \
                 plu_layers.txt $(HANDOFF_CORNERS:%=plu_%.lib)
HANDOFF_STAGE  = flow/open_stage.tcl flow/settings.tcl $(PNR_HANDOFF_HOOKS)
HANDOFF_CHECK  = $(PYTHON_EXE) flow/check_handoff.py --platform $(PLATFORM_DIR) --threads $(THREADS)
HANDOFF_ARCS   = $(PYTHON_EXE) flow/handoff_arcs.py --platform $(PLATFORM_DIR) --threads $(THREADS)

.PHONY: handoff handoff-selftest

handoff: handoff-a0 handoff-a1

# $(1) revision, $(2) layout folder, $(3) spare list, $(4) lookup_ready reserve (ps), $(5) kind of layer list
define handoff_revision
.PHONY: handoff-$(1) handoff-compare-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/check.log $(HANDOFF_DIR)/$(1)/arcs.csv
handoff-compare-$(1): $(HANDOFF_DIR)/$(1)/arcs.csv

# The layout is taken as it stands and never rebuilt from here, so the copies
# name no rule of the flow. A copy changes only when the layout's content does.
$(addprefix $(HANDOFF_DIR)/$(1)/plu.,odb def v spef gds) $(HANDOFF_SCRATCH)/$(1)/spares.csv: FORCE
	@mkdir -p $$(@D)
	@source=$$(if $$(filter %spares.csv,$$@),$(3),$(2)/6_final$$(suffix $$@)); \
	  [ -s $$$$source ] || { echo "hand-off of $(1): $$$$source is missing"; exit 1; }; \
	  cmp -s $$$$source $$@ || { echo "cp $$$$source $$@"; cp $$$$source $$@; }

# abstract, spare map and clock arrivals
$(HANDOFF_SCRATCH)/$(1)/layout.inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef \
                                       $(HANDOFF_SCRATCH)/$(1)/spares.csv flow/handoff.tcl $(HANDOFF_STAGE) \
                                       $(FUNC_SDC) constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_DIR)/$(1)/plu.lef: $(HANDOFF_SCRATCH)/$(1)/layout.inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_SCRATCH)/$(1) HANDOFF_SPARES=$(HANDOFF_SCRATCH)/$(1)/spares.csv \
	  $$(call handoff_session,flow/handoff.tcl,$(HANDOFF_SCRATCH)/$(1)/layout.log)
$(HANDOFF_DIR)/$(1)/plu_spares.csv $(HANDOFF_DIR)/$(1)/plu_clocks.rpt: $(HANDOFF_DIR)/$(1)/plu.lef

# constraints by mode, with the sign-off helper's references resolved on this layout
$(HANDOFF_SCRATCH)/$(1)/sdc_%.inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef flow/handoff_sdc.tcl \
                                      $(HANDOFF_STAGE) constraints/plu_%.sdc constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
.PRECIOUS: $(HANDOFF_SCRATCH)/$(1)/sdc_%.inputs $(HANDOFF_SCRATCH)/$(1)/resolved_%.txt
$(HANDOFF_SCRATCH)/$(1)/resolved_%.txt: $(HANDOFF_SCRATCH)/$(1)/sdc_%.inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$$* HANDOFF_RESOLVED=$$@ \
	  $$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/sdc_$$*.log)
$(HANDOFF_DIR)/$(1)/plu_%.sdc: $(HANDOFF_SCRATCH)/$(1)/resolved_%.txt constraints/plu_%.sdc constraints/plu_common.sdc \
                               flow/handoff_sdc.py
	$(PYTHON_EXE) flow/handoff_sdc.py constraints/plu_$$*.sdc --common constraints/plu_common.sdc --resolved $$< \
	  --reserve $(4) --revision $(1) --command "make handoff-$(1)" -o $$@

# timing models, one corner a session
$(HANDOFF_SCRATCH)/$(1)/plu_model.sdc: $(HANDOFF_DIR)/$(1)/plu_func.sdc
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_timing_derate/d' $$< > $$@
	! grep -q 'set_driving_cell\|set_timing_derate' $$@
$(HANDOFF_SCRATCH)/$(1)/model.inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef \
                                      $(HANDOFF_SCRATCH)/$(1)/plu_model.sdc flow/handoff_model.tcl \
                                      flow/settings.tcl $(PNR_HANDOFF_HOOKS) FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_DIR)/$(1)/plu_%.lib: $(HANDOFF_SCRATCH)/$(1)/model.inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* HANDOFF_MODEL_SDC=$(HANDOFF_SCRATCH)/$(1)/plu_model.sdc \
	  $$(call handoff_session,flow/handoff_model.tcl,$(HANDOFF_SCRATCH)/$(1)/model_$$*.log)

# sanity check of the views
$(HANDOFF_DIR)/$(1)/check.log: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES)) flow/check_handoff.py flow/handoff_sta.py
	$(HANDOFF_CHECK) --layout $(2) --spares $(3) --revision $(1) --reserve $(4) --layer-list $(5) \
	  --work $(HANDOFF_SCRATCH)/$(1)/check $(HANDOFF_DIR)/$(1) > $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# model arcs against the block's own timing
$(HANDOFF_DIR)/$(1)/arcs.csv: $(HANDOFF_DIR)/$(1)/check.log flow/handoff_arcs.py flow/handoff_liberty.py
	$(HANDOFF_ARCS) --work $(HANDOFF_SCRATCH)/$(1)/arcs --csv $$@.new $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/arcs.txt.new 2>&1; \
	  status=$$$$?; cat $(HANDOFF_DIR)/$(1)/arcs.txt.new; [ $$$$status -eq 0 ] \
	  && mv $(HANDOFF_DIR)/$(1)/arcs.txt.new $(HANDOFF_DIR)/$(1)/arcs.txt && mv $$@.new $$@
endef

$(eval $(call handoff_revision,a0,$(HANDOFF_A0_DIR),$(HANDOFF_A0_SPARES),$(HANDOFF_A0_RESERVE),gds))
$(eval $(call handoff_revision,a1,$(HANDOFF_A1_DIR),$(HANDOFF_A1_SPARES),$(HANDOFF_A1_RESERVE),comparison))

# layers: those of the GDS in A0, and the base-layer comparison against A0 in A1
$(HANDOFF_DIR)/a0/plu_layers.txt: $(HANDOFF_DIR)/a0/plu.gds flow/handoff_layers.py
	$(PYTHON_EXE) flow/handoff_layers.py $< --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --command "make handoff-a0" -o $@
$(HANDOFF_DIR)/a1/plu_layers.txt: $(HANDOFF_DIR)/a1/plu.gds FORCE
	@[ -n "$(HANDOFF_A1_LAYERS)" ] || { echo "hand-off of a1: no layer list, since A1_LAYER_LIST is not set"; exit 1; }
	@[ -s "$(HANDOFF_A1_LAYERS)" ] || { echo "hand-off of a1: the layer list $(HANDOFF_A1_LAYERS) is missing (make a1-layers)"; exit 1; }
	@[ "$(HANDOFF_A1_LAYERS)" -nt $(HANDOFF_A1_DIR)/6_final.gds ] \
	  || { echo "hand-off of a1: the layer list $(HANDOFF_A1_LAYERS) is older than the A1 GDS (make a1-layers)"; exit 1; }
	@cmp -s $(HANDOFF_A1_LAYERS) $@ || cp $(HANDOFF_A1_LAYERS) $@

handoff-selftest: $(HANDOFF_DIR)/a0/check.log
	HANDOFF_VIEWS=$(HANDOFF_DIR)/a0 HANDOFF_WORK=$(HANDOFF_SCRATCH)/selftest HANDOFF_LAYOUT=$(HANDOFF_A0_DIR) \
	  HANDOFF_SPARES=$(HANDOFF_A0_SPARES) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) \
	  tests/handoff/run.sh
