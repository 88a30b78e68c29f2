# laypnr runs the floorplan and placement stages through pnr_stage of pnr_route.mk
export POST_SDC_TCL = tools/pnr_place.tcl
PNR_PLACE_HOOKS = tools/pnr.mk $(POST_SDC_TCL)
