EQ_NETLIST     ?= $(SYNTH_NETLIST)
EQ_HINTS       ?= $(SYNTH_STAGES)
EQ_DIR         ?= $(BUILD)/eqcheck
EQ_WALL_S      ?= 3600
EQ_TIMEOUT     ?= 4000
# the layout may also swap flops to SLVT
EQ_LIBS        := $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBS)) \
                  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(ASAP7_NLDM)/fakeram_256x64.lib

# the check refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input copied one level below
.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  $(addprefix -I,$(RTL_INCLUDES)) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
	  $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/^(module\s+$(SYNTH_TOP)\s*\()([^;]*)(\);)/$$1 . join(", ", grep { $$_ ne "scan_out" } map { s{^\s+|\s+$$}{}gr } split(m{,}, $$2)) . $$3/me; \
	  s/^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)/$$1wire$$2/m; \
	  s/^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n//mg' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(foreach library,$(EQ_LIBS),'$(abspath $(library))',)|" tools/eqcheck.yaml \
	  | sed -e "s|,]|]|" > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && timeout $(EQ_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -15 eqcheck.out; echo "equivalence check exit $$status"; exit $$status
