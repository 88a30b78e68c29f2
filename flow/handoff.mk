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

# the 1,200 MHz grade
HANDOFF_GRADE_DIR     ?= $(BUILD)/plu_1200/pnr
HANDOFF_GRADE_SPARES  ?= $(BUILD)/plu_1200/scan/spares.csv
HANDOFF_GRADE_RESERVE  = 0

# functional constraints, the file read first and then those it sources
HANDOFF_A0_SDC    = constraints/plu_func.sdc
HANDOFF_GRADE_SDC = constraints/plu_1200_func.sdc constraints/plu_func.sdc
# clk period and budgets outside the block (ps): lookup inputs, table inputs, core outputs
HANDOFF_A0_CORE    = 943 380 470 330
HANDOFF_GRADE_CORE = 833 336 415 292

-include tools/pnr_handoff.mk

HANDOFF_FILES  = plu.odb plu.def plu.gds plu.lef plu.v plu.spef plu_func.sdc plu_shift.sdc plu_spares.csv \
                 plu_layers.txt $(HANDOFF_CORNERS:%=plu_%.lib)
HANDOFF_STAGE  = flow/open_stage.tcl flow/settings.tcl $(PNR_HANDOFF_HOOKS)
HANDOFF_CHECK  = $(PYTHON_EXE) flow/check_handoff.py --platform $(PLATFORM_DIR) --threads $(THREADS)
HANDOFF_ARCS   = $(PYTHON_EXE) flow/handoff_arcs.py --platform $(PLATFORM_DIR) --threads $(THREADS)

.PHONY: handoff handoff-selftest

handoff: handoff-a0 handoff-a1 handoff-plu_1200

# $(1) revision, $(2) mode, $(3) constraints of the mode, $(4) lookup_ready reserve (ps)
define handoff_constraints
$(HANDOFF_SCRATCH)/$(1)/sdc_$(2).inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef flow/handoff_sdc.tcl \
                                         $(HANDOFF_STAGE) $(3) constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_SCRATCH)/$(1)/resolved_$(2).txt: $(HANDOFF_SCRATCH)/$(1)/sdc_$(2).inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$(firstword $(3)) HANDOFF_RESOLVED=$$@ \
	  $$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/sdc_$(2).log)
$(HANDOFF_DIR)/$(1)/plu_$(2).sdc: $(HANDOFF_SCRATCH)/$(1)/resolved_$(2).txt $(3) constraints/plu_common.sdc \
                                  flow/handoff_sdc.py
	$(PYTHON_EXE) flow/handoff_sdc.py $(firstword $(3)) --resolved $$< --reserve $(4) --revision $(1) \
	  --command "make handoff-$(1)" -o $$@
endef

# $(1) revision, $(2) layout folder, $(3) spare list, $(4) lookup_ready reserve (ps), $(5) kind of layer list,
# $(6) functional constraints, $(7) clk period and budgets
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
                                       $(6) constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_DIR)/$(1)/plu.lef: $(HANDOFF_SCRATCH)/$(1)/layout.inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_SCRATCH)/$(1) HANDOFF_SPARES=$(HANDOFF_SCRATCH)/$(1)/spares.csv \
	  FUNC_SDC=$(firstword $(6)) $$(call handoff_session,flow/handoff.tcl,$(HANDOFF_SCRATCH)/$(1)/layout.log)
$(HANDOFF_DIR)/$(1)/plu_spares.csv $(HANDOFF_DIR)/$(1)/plu_clocks.rpt: $(HANDOFF_DIR)/$(1)/plu.lef

# constraints by mode, with the sign-off helper's references resolved on this layout
$$(eval $$(call handoff_constraints,$(1),func,$(6),$(4)))
$$(eval $$(call handoff_constraints,$(1),shift,constraints/plu_shift.sdc,$(4)))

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
	$(HANDOFF_CHECK) --layout $(2) --spares $(3) --revision $(1) --reserve $(4) --layer-list $(5) --core $(7) \
	  --work $(HANDOFF_SCRATCH)/$(1)/check $(HANDOFF_DIR)/$(1) > $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# model arcs against the block's own timing
$(HANDOFF_DIR)/$(1)/arcs.csv: $(HANDOFF_DIR)/$(1)/check.log flow/handoff_arcs.py flow/handoff_liberty.py
	$(HANDOFF_ARCS) --work $(HANDOFF_SCRATCH)/$(1)/arcs --csv $$@.new $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/arcs.txt.new 2>&1; \
	  status=$$$$?; cat $(HANDOFF_DIR)/$(1)/arcs.txt.new; [ $$$$status -eq 0 ] \
	  && mv $(HANDOFF_DIR)/$(1)/arcs.txt.new $(HANDOFF_DIR)/$(1)/arcs.txt && mv $$@.new $$@
endef

$(eval $(call handoff_revision,a0,$(HANDOFF_A0_DIR),$(HANDOFF_A0_SPARES),$(HANDOFF_A0_RESERVE),gds,$(HANDOFF_A0_SDC),$(HANDOFF_A0_CORE)))
$(eval $(call handoff_revision,a1,$(HANDOFF_A1_DIR),$(HANDOFF_A1_SPARES),$(HANDOFF_A1_RESERVE),comparison,$(HANDOFF_A0_SDC),$(HANDOFF_A0_CORE)))
$(eval $(call handoff_revision,plu_1200,$(HANDOFF_GRADE_DIR),$(HANDOFF_GRADE_SPARES),$(HANDOFF_GRADE_RESERVE),gds,$(HANDOFF_GRADE_SDC),$(HANDOFF_GRADE_CORE)))

# layers: those of the GDS in A0 and the grade, and the base-layer comparison against A0 in A1
$(HANDOFF_DIR)/a0/plu_layers.txt $(HANDOFF_DIR)/plu_1200/plu_layers.txt: $(HANDOFF_DIR)/%/plu_layers.txt: \
                                                                         $(HANDOFF_DIR)/%/plu.gds flow/handoff_layers.py
	$(PYTHON_EXE) flow/handoff_layers.py $< --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --command "make handoff-$*" -o $@
$(HANDOFF_DIR)/a1/plu_layers.txt: $(HANDOFF_DIR)/a1/plu.gds FORCE
	@[ -n "$(HANDOFF_A1_LAYERS)" ] || { echo "hand-off of a1: no layer list, since A1_LAYER_LIST is not set"; exit 1; }
	@[ -s "$(HANDOFF_A1_LAYERS)" ] || { echo "hand-off of a1: the layer list $(HANDOFF_A1_LAYERS) is missing (make a1-layers)"; exit 1; }
	@[ "$(HANDOFF_A1_LAYERS)" -nt $(HANDOFF_A1_DIR)/6_final.gds ] \
	  || { echo "hand-off of a1: the layer list $(HANDOFF_A1_LAYERS) is older than the A1 GDS (make a1-layers)"; exit 1; }
	@cmp -s $(HANDOFF_A1_LAYERS) $@ || cp $(HANDOFF_A1_LAYERS) $@

handoff-selftest: $(HANDOFF_DIR)/a0/check.log
	HANDOFF_VIEWS=$(HANDOFF_DIR)/a0 HANDOFF_WORK=$(HANDOFF_SCRATCH)/selftest HANDOFF_LAYOUT=$(HANDOFF_A0_DIR) \
	  HANDOFF_SPARES=$(HANDOFF_A0_SPARES) HANDOFF_CORE="$(HANDOFF_A0_CORE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) tests/handoff/run.sh
