HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_SCRATCH    ?= $(BUILD)/handoff-scratch
HANDOFF_CORNERS     = SS TT FF
HANDOFF_LEVELS      = a0 a1 plu_1200 plu_compact plu_compact_a1

# A0
HANDOFF_LAYOUT_a0       ?= $(PNR_DIR)
HANDOFF_SPARES_a0       ?= $(BUILD)/scan/spares.csv
HANDOFF_SDC_a0           = constraints/plu_func.sdc
# clk period and budgets outside the block (ps): lookup inputs, table inputs, core outputs
HANDOFF_CORE_a0          = 943 380 470 330
HANDOFF_DIE_a0           = 202.986 169.83
HANDOFF_LAYERS_a0        = gds
# Pins are held to the abstract of the level named as base, as the same LEF, or as
# edges, where each edge keeps the base's pin order and the north and south pins
# keep its x positions. A layer comparison must be made against the base's GDS.
HANDOFF_PINS_a0          =
HANDOFF_BASE_a0          =
# lookup_ready reserve (ps), and its reason as the hand-off SDC writes it above the value
HANDOFF_RESERVE_a0       = 60
HANDOFF_RESERVE_NOTE_a0  = A1 adds a gate to lookup_ready and may not resize a cell, so 60 ps of the path are kept in reserve for that gate.

# A1, the metal revision of A0
HANDOFF_LAYOUT_a1       ?= $(BUILD)/a1/pnr
HANDOFF_SPARES_a1       ?= $(HANDOFF_LAYOUT_a1)/a1_spares.csv
HANDOFF_LAYER_LIST_a1   ?= $(A1_LAYER_LIST)
HANDOFF_LAYER_RULE_a1    = a1-layers
HANDOFF_SDC_a1           = $(HANDOFF_SDC_a0)
HANDOFF_CORE_a1          = $(HANDOFF_CORE_a0)
HANDOFF_DIE_a1           = $(HANDOFF_DIE_a0)
HANDOFF_LAYERS_a1        = comparison
HANDOFF_PINS_a1          = same
HANDOFF_BASE_a1          = a0
HANDOFF_RESERVE_a1       = 0
HANDOFF_RESERVE_NOTE_a1  = The A1 gate is built, so lookup_ready keeps no reserve.

# the 1,200 MHz grade
HANDOFF_LAYOUT_plu_1200      ?= $(BUILD)/plu_1200/pnr
HANDOFF_SPARES_plu_1200      ?= $(BUILD)/plu_1200/scan/spares.csv
# the file read first, then those it sources
HANDOFF_SDC_plu_1200          = constraints/plu_1200_func.sdc constraints/plu_func.sdc
HANDOFF_CORE_plu_1200         = 833 336 415 292
HANDOFF_DIE_plu_1200          = $(HANDOFF_DIE_a0)
HANDOFF_LAYERS_plu_1200       = gds
HANDOFF_PINS_plu_1200         = same
HANDOFF_BASE_plu_1200         = a0
HANDOFF_RESERVE_plu_1200      = 0
HANDOFF_RESERVE_NOTE_plu_1200 = The grade has no planned metal revision, so lookup_ready keeps no reserve.

# the compact derivative, on A0's constraints
HANDOFF_LAYOUT_plu_compact      ?= $(BUILD)/plu_compact/pnr
HANDOFF_SPARES_plu_compact      ?= $(BUILD)/plu_compact/scan/spares.csv
HANDOFF_SDC_plu_compact          = $(HANDOFF_SDC_a0)
HANDOFF_CORE_plu_compact         = $(HANDOFF_CORE_a0)
HANDOFF_DIE_plu_compact          = 202.986 142.83
HANDOFF_LAYERS_plu_compact       = gds
HANDOFF_PINS_plu_compact         = edges
HANDOFF_BASE_plu_compact         = a0
HANDOFF_RESERVE_plu_compact      = 60
HANDOFF_RESERVE_NOTE_plu_compact = A1's change is to be cut on this layout later as a metal revision, so lookup_ready keeps 60 ps in reserve for its gate.

# A1's metal revision on the compact derivative
HANDOFF_LAYOUT_plu_compact_a1      ?= $(BUILD)/plu_compact/a1/pnr
HANDOFF_SPARES_plu_compact_a1      ?= $(HANDOFF_LAYOUT_plu_compact_a1)/a1_spares.csv
HANDOFF_LAYER_LIST_plu_compact_a1  ?= $(BUILD)/plu_compact/a1-layers/layers.txt
HANDOFF_LAYER_RULE_plu_compact_a1   = compact-a1-layers
HANDOFF_SDC_plu_compact_a1          = $(HANDOFF_SDC_a0)
HANDOFF_CORE_plu_compact_a1         = $(HANDOFF_CORE_a0)
HANDOFF_DIE_plu_compact_a1          = $(HANDOFF_DIE_plu_compact)
HANDOFF_LAYERS_plu_compact_a1       = comparison
HANDOFF_PINS_plu_compact_a1         = same
HANDOFF_BASE_plu_compact_a1         = plu_compact
HANDOFF_RESERVE_plu_compact_a1      = 0
HANDOFF_RESERVE_NOTE_plu_compact_a1 = The A1 gate is built on the derivative, so lookup_ready keeps no reserve.

-include tools/pnr_handoff.mk

HANDOFF_FILES  = plu.odb plu.def plu.gds plu.lef plu.v plu.spef plu_func.sdc plu_shift.sdc plu_spares.csv \
                 plu_layers.txt $(HANDOFF_CORNERS:%=plu_%.lib)
HANDOFF_STAGE  = flow/open_stage.tcl flow/settings.tcl $(PNR_HANDOFF_HOOKS)
HANDOFF_CHECK  = $(PYTHON_EXE) flow/check_handoff.py --platform $(PLATFORM_DIR) --threads $(THREADS)
HANDOFF_ARCS   = $(PYTHON_EXE) flow/handoff_arcs.py --platform $(PLATFORM_DIR) --threads $(THREADS)

.PHONY: handoff handoff-selftest

handoff: $(HANDOFF_LEVELS:%=handoff-%)

# $(1) level, $(2) mode, $(3) constraints of the mode
define handoff_constraints
$(HANDOFF_SCRATCH)/$(1)/sdc_$(2).inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef flow/handoff_sdc.tcl \
                                         $(HANDOFF_STAGE) $(3) constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_SCRATCH)/$(1)/resolved_$(2).txt: $(HANDOFF_SCRATCH)/$(1)/sdc_$(2).inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$(firstword $(3)) HANDOFF_RESOLVED=$$@ \
	  $$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/sdc_$(2).log)
$(HANDOFF_DIR)/$(1)/plu_$(2).sdc: $(HANDOFF_SCRATCH)/$(1)/resolved_$(2).txt $(HANDOFF_SCRATCH)/$(1)/reserve.txt $(3) \
                                  constraints/plu_common.sdc flow/handoff_sdc.py
	$(PYTHON_EXE) flow/handoff_sdc.py $(firstword $(3)) --resolved $$< --reserve $(HANDOFF_RESERVE_$(1)) \
	  --reserve-note "$(HANDOFF_RESERVE_NOTE_$(1))" --level $(1) --command "make handoff-$(1)" -o $$@
endef

# $(1) level
define handoff_level
.PHONY: handoff-$(1) handoff-compare-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/check.log $(HANDOFF_DIR)/$(1)/arcs.csv
handoff-compare-$(1): $(HANDOFF_DIR)/$(1)/arcs.csv

# The layout is taken as it stands and never rebuilt from here, so the copies
# name no rule of the flow. A copy changes only when the layout's content does.
$(addprefix $(HANDOFF_DIR)/$(1)/plu.,odb def v spef gds) $(HANDOFF_SCRATCH)/$(1)/spares.csv: FORCE
	@mkdir -p $$(@D)
	@source=$$(if $$(filter %spares.csv,$$@),$(HANDOFF_SPARES_$(1)),$(HANDOFF_LAYOUT_$(1))/6_final$$(suffix $$@)); \
	  [ -s $$$$source ] || { echo "hand-off of $(1): $$$$source is missing"; exit 1; }; \
	  cmp -s $$$$source $$@ || { echo "cp $$$$source $$@"; cp $$$$source $$@; }

# reserve and its reason, changed only when the text does
$(HANDOFF_SCRATCH)/$(1)/reserve.txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' "$(HANDOFF_RESERVE_$(1))" "$(HANDOFF_RESERVE_NOTE_$(1))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# abstract, spare map and clock arrivals
$(HANDOFF_SCRATCH)/$(1)/layout.inputs: $(HANDOFF_DIR)/$(1)/plu.odb $(HANDOFF_DIR)/$(1)/plu.spef \
                                       $(HANDOFF_SCRATCH)/$(1)/spares.csv flow/handoff.tcl $(HANDOFF_STAGE) \
                                       $(HANDOFF_SDC_$(1)) constraints/plu_common.sdc FORCE
	$$(call content_stamp,$$(PNR_VERSION))
$(HANDOFF_DIR)/$(1)/plu.lef: $(HANDOFF_SCRATCH)/$(1)/layout.inputs
	rm -f $$@
	HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_SCRATCH)/$(1) HANDOFF_SPARES=$(HANDOFF_SCRATCH)/$(1)/spares.csv \
	  FUNC_SDC=$(firstword $(HANDOFF_SDC_$(1))) $$(call handoff_session,flow/handoff.tcl,$(HANDOFF_SCRATCH)/$(1)/layout.log)
$(HANDOFF_DIR)/$(1)/plu_spares.csv $(HANDOFF_DIR)/$(1)/plu_clocks.rpt: $(HANDOFF_DIR)/$(1)/plu.lef

# constraints by mode, with the sign-off helper's references resolved on this layout
$$(eval $$(call handoff_constraints,$(1),func,$(HANDOFF_SDC_$(1))))
$$(eval $$(call handoff_constraints,$(1),shift,constraints/plu_shift.sdc))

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

# sanity check of the views, with the pins held to the base's abstract where the level names a rule
$(HANDOFF_DIR)/$(1)/check.log: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES)) flow/check_handoff.py flow/handoff_sta.py \
                               $(if $(HANDOFF_PINS_$(1)),$(HANDOFF_DIR)/$(HANDOFF_BASE_$(1))/plu.lef)
	$(HANDOFF_CHECK) --layout $(HANDOFF_LAYOUT_$(1)) --spares $(HANDOFF_SPARES_$(1)) --level $(1) \
	  --reserve $(HANDOFF_RESERVE_$(1)) --core $(HANDOFF_CORE_$(1)) --die $(HANDOFF_DIE_$(1)) \
	  --layer-list $(HANDOFF_LAYERS_$(1)) $(if $(HANDOFF_PINS_$(1)),--pins $(HANDOFF_PINS_$(1)) --pins-of $(HANDOFF_DIR)/$(HANDOFF_BASE_$(1))/plu.lef) \
	  $(if $(filter comparison,$(HANDOFF_LAYERS_$(1))),--layers-against $(HANDOFF_LAYOUT_$(HANDOFF_BASE_$(1)))/6_final.gds) \
	  --work $(HANDOFF_SCRATCH)/$(1)/check $(HANDOFF_DIR)/$(1) > $$@.new 2>&1; status=$$$$?; cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@

# model arcs against the block's own timing
$(HANDOFF_DIR)/$(1)/arcs.csv: $(HANDOFF_DIR)/$(1)/check.log flow/handoff_arcs.py flow/handoff_liberty.py
	$(HANDOFF_ARCS) --work $(HANDOFF_SCRATCH)/$(1)/arcs --csv $$@.new $(HANDOFF_DIR)/$(1) > $(HANDOFF_DIR)/$(1)/arcs.txt.new 2>&1; \
	  status=$$$$?; cat $(HANDOFF_DIR)/$(1)/arcs.txt.new; [ $$$$status -eq 0 ] \
	  && mv $(HANDOFF_DIR)/$(1)/arcs.txt.new $(HANDOFF_DIR)/$(1)/arcs.txt && mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# layers: those of the GDS, or in a metal revision the base-layer comparison against its base
HANDOFF_GDS_LAYERS = $(foreach level,$(HANDOFF_LEVELS),$(if $(filter gds,$(HANDOFF_LAYERS_$(level))),$(HANDOFF_DIR)/$(level)/plu_layers.txt))
$(HANDOFF_GDS_LAYERS): $(HANDOFF_DIR)/%/plu_layers.txt: $(HANDOFF_DIR)/%/plu.gds flow/handoff_layers.py
	$(PYTHON_EXE) flow/handoff_layers.py $< --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --command "make handoff-$*" -o $@

# $(1) level
# The list is named only when the recipe runs, because A1_LAYER_LIST is set by a later include.
define handoff_comparison
$(HANDOFF_DIR)/$(1)/plu_layers.txt: $(HANDOFF_DIR)/$(1)/plu.gds FORCE
	@[ -n "$$(HANDOFF_LAYER_LIST_$(1))" ] || { echo "hand-off of $(1): no layer list, since HANDOFF_LAYER_LIST_$(1) is empty"; exit 1; }
	@[ -s "$$(HANDOFF_LAYER_LIST_$(1))" ] || { echo "hand-off of $(1): the layer list $$(HANDOFF_LAYER_LIST_$(1)) is missing (make $(HANDOFF_LAYER_RULE_$(1)))"; exit 1; }
	@[ "$$(HANDOFF_LAYER_LIST_$(1))" -nt $(HANDOFF_LAYOUT_$(1))/6_final.gds ] \
	  || { echo "hand-off of $(1): the layer list $$(HANDOFF_LAYER_LIST_$(1)) is older than $(HANDOFF_LAYOUT_$(1))/6_final.gds (make $(HANDOFF_LAYER_RULE_$(1)))"; exit 1; }
	@cmp -s $$(HANDOFF_LAYER_LIST_$(1)) $$@ || cp $$(HANDOFF_LAYER_LIST_$(1)) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(if $(filter comparison,$(HANDOFF_LAYERS_$(level))),$(eval $(call handoff_comparison,$(level)))))

# A0's views, and those of A1 on the derivative, which must fail against A0's die, abstract and GDS
handoff-selftest: $(HANDOFF_DIR)/a0/check.log $(HANDOFF_DIR)/plu_compact_a1/check.log
	HANDOFF_VIEWS=$(HANDOFF_DIR)/a0 HANDOFF_WORK=$(HANDOFF_SCRATCH)/selftest HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_a0) \
	  HANDOFF_SPARES=$(HANDOFF_SPARES_a0) HANDOFF_CORE="$(HANDOFF_CORE_a0)" HANDOFF_DIE="$(HANDOFF_DIE_a0)" \
	  HANDOFF_RESERVE=$(HANDOFF_RESERVE_a0) HANDOFF_OTHER_DIE="$(HANDOFF_DIE_plu_compact)" \
	  HANDOFF_REVISION_VIEWS=$(HANDOFF_DIR)/plu_compact_a1 HANDOFF_REVISION_LAYOUT=$(HANDOFF_LAYOUT_plu_compact_a1) \
	  HANDOFF_REVISION_SPARES=$(HANDOFF_SPARES_plu_compact_a1) HANDOFF_REVISION_RESERVE=$(HANDOFF_RESERVE_plu_compact_a1) \
	  HANDOFF_REVISION_BASE_GDS=$(HANDOFF_LAYOUT_plu_compact)/6_final.gds PLATFORM_DIR=$(PLATFORM_DIR) \
	  PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) tests/handoff/run.sh
