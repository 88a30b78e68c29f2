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
