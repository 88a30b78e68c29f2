HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SCRATCH ?= $(BUILD)/handoff-scratch
SPARE_MAP       ?= $(BUILD)/scan/spares.csv
HANDOFF_CORNERS  = SS TT FF
export HANDOFF_DIR HANDOFF_SCRATCH SPARE_MAP
export HANDOFF_MODEL_SDC = $(HANDOFF_SCRATCH)/plu_func_model.sdc

-include tools/pnr_handoff.mk

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,plu.gds plu.lef plu.v plu.spef plu_func.sdc plu_shift.sdc \
                  plu_spares.csv $(HANDOFF_CORNERS:%=plu_%.lib))
HANDOFF_CHECK = $(PYTHON_EXE) flow/check_handoff.py --def $(PNR_DIR)/6_final.def --spares $(SPARE_MAP) \
                  --platform $(PLATFORM_DIR) --threads $(THREADS)

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_DIR)/check.log

# routed A0 as the flow wrote it
$(HANDOFF_DIR)/plu.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/plu.v $(HANDOFF_DIR)/plu.spef: $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final$(suffix $@) $@

# constraints, each with the common part written in
$(HANDOFF_DIR)/plu_func.sdc $(HANDOFF_DIR)/plu_shift.sdc: $(HANDOFF_DIR)/plu_%.sdc: constraints/plu_%.sdc constraints/plu_common.sdc
	@mkdir -p $(@D)
	sed -e '/plu_common\.sdc\]/{r constraints/plu_common.sdc' -e 'd;}' $< > $@
	! grep -q plu_common $@

# abstract, spare map and clock arrivals
HANDOFF_SCRIPTS = flow/open_stage.tcl flow/settings.tcl $(FUNC_SDC) constraints/plu_common.sdc $(PNR_HANDOFF_HOOKS)

$(HANDOFF_SCRATCH)/layout.inputs: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(SPARE_MAP) flow/handoff.tcl \
                                  $(HANDOFF_SCRIPTS) FORCE
	$(call content_stamp,$(PNR_VERSION))
$(HANDOFF_DIR)/plu.lef: $(HANDOFF_SCRATCH)/layout.inputs
	@mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,flow/handoff.tcl,$(HANDOFF_SCRATCH)/layout.log)
$(HANDOFF_DIR)/plu_spares.csv $(HANDOFF_DIR)/plu_clocks.rpt: $(HANDOFF_DIR)/plu.lef

# timing models
$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/plu_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_SCRATCH)/model.inputs: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(HANDOFF_MODEL_SDC) \
                                 flow/handoff_model.tcl flow/settings.tcl $(PNR_HANDOFF_HOOKS) FORCE
	$(call content_stamp,$(PNR_VERSION))
$(HANDOFF_DIR)/plu_%.lib: $(HANDOFF_SCRATCH)/model.inputs
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_CORNER=$* $(call handoff_session,flow/handoff_model.tcl,$(HANDOFF_SCRATCH)/model_$*.log)

# sanity check of the views
$(HANDOFF_DIR)/check.log: $(HANDOFF_VIEWS) flow/check_handoff.py
	$(HANDOFF_CHECK) --work $(HANDOFF_SCRATCH)/check $(HANDOFF_DIR) > $@.new 2>&1; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the check must fail a LEF that has lost one pin
HANDOFF_BROKEN = $(HANDOFF_SCRATCH)/missing_pin
handoff-selftest: $(HANDOFF_DIR)/check.log
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	for view in $(filter-out plu.lef,$(notdir $(HANDOFF_VIEWS))); do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BROKEN)/$$view; done
	awk '$$0 == "  PIN lookup_valid" { skip = 1 } !skip { print } $$0 == "  END lookup_valid" { skip = 0 }' \
	  $(HANDOFF_DIR)/plu.lef > $(HANDOFF_BROKEN)/plu.lef
	! grep -q 'PIN lookup_valid$$' $(HANDOFF_BROKEN)/plu.lef
	$(HANDOFF_CHECK) --work $(HANDOFF_BROKEN)/check $(HANDOFF_BROKEN) > $(HANDOFF_BROKEN)/check.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_BROKEN)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a LEF without lookup_valid"; exit 1; fi; \
	  grep -q '^FAIL .*lookup_valid' $(HANDOFF_BROKEN)/check.log \
	    || { echo "the check failed, but not on lookup_valid"; exit 1; }; \
	  echo "the check failed the LEF without lookup_valid, as it must"
