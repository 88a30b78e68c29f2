# laypnr runs the stages from the clock tree to the final database
PNR_STAGE_TIMEOUT ?= 14400
pnr_stage = timeout $(PNR_STAGE_TIMEOUT) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
PNR_VERSION = $(shell $(PNR) --version 2>&1)

# its own repair on extracted wires, clean-up and wiring check, as hooks of the stage scripts
export POST_DETAIL_ROUTE_TCL = tools/route_detail.tcl
export POST_ECO_ROUTE_TCL = tools/route_eco.tcl
export FINAL_CHECK_TCL = tools/route_final.tcl
PNR_ROUTE_HOOKS = tools/pnr_route.mk $(POST_DETAIL_ROUTE_TCL) $(POST_ECO_ROUTE_TCL) $(FINAL_CHECK_TCL)

# eqcheck proves the final netlist equal to the placed one, which carries the scan
# chains and all that synthesis gave; the placed netlist serves as the reference
FINAL_EQ_DIR ?= $(PNR_DIR)/6_final_eqcheck
.PHONY: final-equivalence
final-equivalence: $(PNR_DIR)/6_final.odb
	rm -rf $(FINAL_EQ_DIR)
	mkdir -p $(FINAL_EQ_DIR)/in
	for stage in 3_place 6_final; do \
	  perl -0pe 's/^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n//mg' $(PNR_DIR)/$$stage.v > $(FINAL_EQ_DIR)/in/$$stage.v; \
	done
	mv $(FINAL_EQ_DIR)/in/6_final.v $(FINAL_EQ_DIR)/in/net.v
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --all-boxes -o $(FINAL_EQ_DIR)/in/ref.v \
	  --findings $(FINAL_EQ_DIR)/in/ref.findings $(FINAL_EQ_DIR)/in/3_place.v > $(FINAL_EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(FINAL_EQ_DIR)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' -e '/^hints:/d' \
	  -e "s|@LIBS@|$(foreach library,$(EQ_LIBS),'$(abspath $(library))',)|" tools/eqcheck.yaml \
	  | sed -e "s|,]|]|" > $(FINAL_EQ_DIR)/job.yaml
	cd $$(readlink -f $(FINAL_EQ_DIR)) && timeout $(EQ_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; echo "equivalence check exit $$status"; exit $$status
