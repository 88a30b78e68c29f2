FLOW_HOME      ?= /opt/orfs/flow
ASAP7_NLDM     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_DESIGN   ?= design.json
SYNTH_DIR      ?= $(BUILD)/syn
SYNTH_STAGES   := $(SYNTH_DIR)/stages
SYNTH_TIMEOUT  ?= 3600

design_list = $(shell python3 -c 'import json; print(" ".join($(1)))' 2>/dev/null)
SYNTH_TOP      := $(call design_list,[json.load(open("$(SYNTH_DESIGN)"))["top"]])
RTL_FILES      := $(call design_list,json.load(open("$(SYNTH_DESIGN)"))["files"])
RTL_INCLUDES   := $(call design_list,json.load(open("$(SYNTH_DESIGN)")).get("inc") or [])
SYNTH_SDC      := $(call design_list,json.load(open("$(SYNTH_DESIGN)"))["flow"]["sdc"])
SYNTH_NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v

# libraries at SS, LVT first; flops and clock gates come from LVT alone, so SLVT stays in the logic
cell_libs       = $(foreach group,INVBUF_$(1)_SS_nldm_220122 SIMPLE_$(1)_SS_nldm_211120 AO_$(1)_SS_nldm_211120 OA_$(1)_SS_nldm_211120,$(ASAP7_NLDM)/asap7sc7p5t_$(group).lib.gz)
# the macro's library is in ns and pF, so it goes last and the cells' ps and fF hold
SYNTH_LIBS     := $(call cell_libs,LVT) $(call cell_libs,SLVT) \
                  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_NLDM)/fakeram_256x64.lib

SYNTH_INPUTS    = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk

.PHONY: synth
synth: $(SYNTH_NETLIST)

# the stamp changes only with the content of the inputs, so a touched file does not rerun synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(SYNTH_TOP)" -a -n "$(RTL_FILES)" -a -n "$(SYNTH_SDC)" \
	  || { echo "$(SYNTH_DESIGN) names no top, RTL files or constraints"; exit 1; }
	@new=$@.new.$$$$; \
	  { sha256sum $(SYNTH_INPUTS) && $(SYNTH) --version && echo $(SYNTH_TOP) $(RTL_INCLUDES) $(SYNTH_SDC) $(SYNTH_LIBS); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_STAGES) $@
	{ echo 'set top $(SYNTH_TOP)'; \
	  echo 'set rtl_files {$(RTL_FILES)}'; \
	  echo 'set include_dirs {$(RTL_INCLUDES)}'; \
	  echo 'set sdc_files {$(SYNTH_SDC)}'; \
	  echo 'set liberty_files {$(SYNTH_LIBS)}'; } > $(SYNTH_DIR)/design.tcl
	timeout $(SYNTH_TIMEOUT) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001\|SLVT' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/$(SYNTH_TOP).cells.txt

.PHONY: FORCE
FORCE:
