SCAN_DIR      ?= $(BUILD)/scan
SCAN_NETLIST  ?= $(or $(PNR_DIR),$(BUILD)/pnr)/6_final.v
SCAN_SIM_DIR  ?= $(SCAN_DIR)/shift
SCAN_TIMEOUT  ?= 1800
SCAN_MODELS    = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The kit's cell models are RVT only, and every flavour has the same function,
# so the netlist copy names RVT cells. Physical cells have no model and go.
scan_netlist = perl -0pe 's/^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n//mg; s/_ASAP7_75t_(?:L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
scan_shift = timeout $(SCAN_TIMEOUT) $(SIM) sim -nospecify --top scan_shift_tb $(SCAN_MODELS) sim/fakeram_256x64.sv \
  $(1) tb/scan_shift_tb.sv +chains=$(2) > $(3) 2>&1

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_DIR)/chains.txt -a -n "$(SCAN_MODELS)" \
	  || { echo "scan shift needs $(SCAN_NETLIST), $(SCAN_DIR)/chains.txt and the kit's cell models"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	$(call scan_netlist,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/net.v)
	$(call scan_shift,$(SCAN_SIM_DIR)/net.v,$(SCAN_DIR)/chains.txt,$(SCAN_SIM_DIR)/shift.log); \
	  status=$$?; grep -E '^chain|passed|ERROR' $(SCAN_SIM_DIR)/shift.log; exit $$status

# a listing with chain 0 one flop short must fail
scan-shift-selftest: scan-shift
	awk 'NR == 2 { $$3 = $$3 - 1 } { print }' $(SCAN_DIR)/chains.txt > $(SCAN_SIM_DIR)/short.txt
	$(call scan_shift,$(SCAN_SIM_DIR)/net.v,$(SCAN_SIM_DIR)/short.txt,$(SCAN_SIM_DIR)/short.log); \
	  status=$$?; grep -E '^[0-9]+ passed' $(SCAN_SIM_DIR)/short.log; \
	  if [ $$status -eq 0 ]; then echo "scan shift passed a listing with a short chain"; exit 1; fi; \
	  echo "scan shift failed the short chain, as it must"
