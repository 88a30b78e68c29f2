ROUTE_CUTS_DB  ?= $(PNR_DIR)/5_1_global.odb
ROUTE_CUTS_DIR ?= $(PNR_DIR)

# demand and free tracks at cuts through the north band, and a congestion map, from the global route
.PHONY: route-cuts
route-cuts: PNR_STAGE_TIMEOUT = 900
route-cuts:
	mkdir -p $(ROUTE_CUTS_DIR)/reports
	rm -f $(ROUTE_CUTS_DIR)/reports/5_route_cuts.rpt $(ROUTE_CUTS_DIR)/reports/5_route_gcells.csv \
	  $(ROUTE_CUTS_DIR)/5_route_congestion.png
	ROUTE_CUTS_DB=$(ROUTE_CUTS_DB) ROUTE_CUTS_DIR=$(ROUTE_CUTS_DIR) \
	  $(call pnr_stage,flow/route_cuts.tcl,$(ROUTE_CUTS_DIR)/5_route_cuts.log)
	timeout 300 $(PYTHON_EXE) flow/congestion_map.py $(ROUTE_CUTS_DIR)/reports/5_route_gcells.csv \
	  $(ROUTE_CUTS_DIR)/5_route_congestion.png > $(ROUTE_CUTS_DIR)/5_route_congestion.log 2>&1 \
	  || { tail -20 $(ROUTE_CUTS_DIR)/5_route_congestion.log; rm -f $(ROUTE_CUTS_DIR)/5_route_congestion.png; exit 1; }
	timeout 300 $(PYTHON_EXE) flow/edge_demand.py $(ROUTE_CUTS_DIR)/reports/5_route_gcells.csv \
	  >> $(ROUTE_CUTS_DIR)/reports/5_route_cuts.rpt
	cat $(ROUTE_CUTS_DIR)/reports/5_route_cuts.rpt
