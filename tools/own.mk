# sign-off checks of our own, beside what the signoff command measures
# Run from the top: make -f Makefile -f tools/own.mk own-checks
BUILD        ?= build
PNR_DIR      ?= $(BUILD)/pnr
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM          ?= poppy
THREADS      ?= 4
OWN_DIR      ?= $(BUILD)/own
OWN_TIMEOUT  ?= 1800

FINAL_DEF     ?= $(PNR_DIR)/6_final.def
FINAL_SPEF    ?= $(PNR_DIR)/6_final.spef
FINAL_NETLIST ?= $(PNR_DIR)/6_final.v
PLACED_DEF    ?= $(PNR_DIR)/3_place.def
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
PIN_REFERENCE_DEF ?= build/pnr/6_final.def
OWN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) \
  PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF)

# openroad session of one check: script, log, extra settings
own_check = $(OWN_ENV) $(3) timeout $(OWN_TIMEOUT) openroad -no_init -threads 1 -exit signoff/own/$(1).tcl > $(2) 2>&1

# four-state reset simulation of the RTL and of netlists, these with the kit's cell models
RESET_X_DIR      ?= $(OWN_DIR)/reset_x
RESET_X_NETLISTS ?= $(or $(SYNTH_NETLIST),$(BUILD)/syn/plu.v) $(FINAL_NETLIST)
RESET_X_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                    sim/asap7_cells.sv sim/fakeram_256x64.sv
RESET_X_MODELS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
reset_x_sim = timeout $(OWN_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top reset_x_tb \
  --cache $(RESET_X_DIR)/cache $(1) tb/reset_x_tb.sv > $(2) 2>&1

# One log per run, rtl.log and one named after each netlist. A netlist that
# is missing leaves a log with a failed item.
define reset_x_runs
mkdir -p $(RESET_X_DIR); rm -f $(RESET_X_DIR)/*.log; \
$(call reset_x_sim,$(RESET_X_RTL),$(RESET_X_DIR)/rtl.log) || status=1; \
for netlist in $(RESET_X_NETLISTS); do \
  name=$$(basename $$netlist .v); \
  if [ ! -f $$netlist ] || [ -z "$(RESET_X_MODELS)" ]; then \
    printf 'FAIL netlist not simulated: no %s or no cell models\n0 passed, 1 failed\n' $$netlist > $(RESET_X_DIR)/$$name.log; \
    status=1; continue; fi; \
  $(call scan_netlist,$$netlist,$(RESET_X_DIR)/$$name.v); \
  $(call reset_x_sim,-nospecify $(RESET_X_MODELS) sim/fakeram_256x64.sv $(RESET_X_DIR)/$$name.v,$(RESET_X_DIR)/$$name.log) || status=1; \
done
endef

reset_x_items = for log in $(RESET_X_DIR)/*.log; do \
  grep -E '^(PASS|FAIL) ' $$log | sed "s/ / $$(basename $$log .log)./"; done

# the RTL with the applied mode left without reset must fail
define reset_x_selftest
mkdir -p $(OWN_DIR)/reset_x_selftest; \
python3 tests/own_checks/mutate.py reset_removed rtl $(OWN_DIR)/reset_x_selftest/rtl || status=1; \
$(call reset_x_sim,$(subst rtl/,$(OWN_DIR)/reset_x_selftest/rtl/,$(RESET_X_RTL)),$(OWN_DIR)/reset_x_selftest/bad_rtl.log); \
if [ $$? -ne 0 ] && grep -q '^FAIL' $(OWN_DIR)/reset_x_selftest/bad_rtl.log; then \
  echo "ok   reset_removed: $$(grep -m1 '^FAIL' $(OWN_DIR)/reset_x_selftest/bad_rtl.log)"; \
else echo "bad  reset_removed: the RTL without a reset passed"; status=1; fi
endef

.PHONY: reset-x reset-x-selftest own-checks own-checks-selftest

reset-x:
	@status=0; $(reset_x_runs); $(reset_x_items); \
	echo "reset-x: $$($(reset_x_items) | grep -c '^PASS') passed, $$($(reset_x_items) | grep -c '^FAIL') failed"; \
	exit $$status

reset-x-selftest:
	@status=0; $(reset_x_selftest); exit $$status

# Every check on the final layout, the corners side by side, with the items
# of all runs tallied at the end. A session that ends without its tally line
# counts as one more failure.
own-checks:
	@mkdir -p $(OWN_DIR)/checks; rm -f $(OWN_DIR)/checks/*.log; logs=$(OWN_DIR)/checks; status=0; \
	for corner in ss tt ff; do \
	  $(call own_check,clock_tree,$$logs/clock_tree_$$corner.log,CORNER=$$corner) & done; \
	for check in vt_share outline spares pins; do \
	  $(call own_check,$$check,$$logs/$$check.log); done; \
	wait; $(reset_x_runs); \
	grep -hE '^(PASS|FAIL|INFO) ' $$logs/clock_tree_*.log $$logs/vt_share.log $$logs/outline.log $$logs/spares.log $$logs/pins.log; \
	$(reset_x_items); \
	stopped=$$(grep -LE '^[0-9]+ passed, [0-9]+ failed$$' $$logs/*.log $(RESET_X_DIR)/*.log); \
	for log in $$stopped; do echo "FAIL $$(basename $$log .log) stopped without its tally, see $$log"; done; \
	passed=$$({ cat $$logs/*.log; $(reset_x_items); } | grep -c '^PASS '); \
	failed=$$({ cat $$logs/*.log; $(reset_x_items); } | grep -c '^FAIL '); \
	failed=$$((failed + $$(echo $$stopped | wc -w))); \
	echo "own-checks: $$passed passed, $$failed failed"; [ $$status -eq 0 ] && [ $$failed -eq 0 ]

own-checks-selftest:
	@status=0; PNR_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) tests/own_checks/run.sh || status=1; \
	$(reset_x_selftest); exit $$status
