# gatesyn maps A1's new logic onto the spare masters, and laypnr runs the layout change through pnr_stage
A1_DELTA_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,$(ASAP7_NLDM)/asap7sc7p5t_$(group).lib.gz) \
                $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
A1_DELTA_VERSION = $(shell $(SYNTH) --version 2>&1) $(A1_DELTA_LIBS)
PNR_A1_HOOKS = tools/pnr_a1.mk tools/synth_a1_delta.tcl $(PNR_ROUTE_HOOKS)

# laypnr's route would cure antennas with diodes or repeaters, which are new cells
export ECO_DETAIL_ROUTE_ARGS = -bridge_antennas

# top module, sources, output folder
a1_delta_synth = timeout 600 $(SYNTH) tools/synth_a1_delta.tcl $(3) $(1) $(SPARE_MAP) "$(A1_DELTA_LIBS)" $(2) \
  > $(3)/$(1).log 2>&1 || { tail -20 $(3)/$(1).log; exit 1; }
