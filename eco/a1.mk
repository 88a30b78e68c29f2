# revision A1: the RTL and bench patches applied to a copy in build/a1, and its bench runs
A1_DIR       ?= $(BUILD)/a1
A1_JSON      ?= designs/plu_a1.json
A1_PERIOD    ?= 0.943
A1_TIMEOUT   ?= 120
A1_QUERY      = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))'
A1_VERILATOR  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

.PHONY: a1-rtl a1-bench a1-bench-a0

a1-rtl:
	rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb
	mkdir -p $(A1_DIR)
	cp -r rtl tb $(A1_DIR)/
	patch -p1 --forward --batch -d $(A1_DIR) < eco/a1_rtl.patch
	patch -p1 --forward --batch -d $(A1_DIR) < eco/a1_bench.patch

# each run's last line must be BENCH PASS, as the sign-off judges it
define a1_runs
	@status=0; for run in $$($(A1_QUERY) $(1) '"\n".join(d["bench"]["plusargs"])' | tr ' ' ','); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(2)/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  timeout $(A1_TIMEOUT) $(2)/Vplu_tb $$args +period_ns=$(A1_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); printf '%-40s %s\n' "$$args" "$$last"; \
	  grep -q 'BENCH FAIL\|%Error' $$log && status=1; [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status
endef

# the A1 bench on the A1 RTL
a1-bench: a1-rtl
	mkdir -p $(A1_DIR)/bench
	$(A1_VERILATOR) --top-module $$($(A1_QUERY) $(A1_JSON) 'd["bench"]["top"]') --Mdir $(A1_DIR)/bench -o Vplu_tb \
	  $$($(A1_QUERY) $(A1_JSON) '" ".join(d["files"] + d["bench"]["files"])') sim/asap7_cells.sv sim/fakeram_256x64.sv \
	  > $(A1_DIR)/bench/verilator.log 2>&1 || (tail -40 $(A1_DIR)/bench/verilator.log; false)
	$(call a1_runs,$(A1_JSON),$(A1_DIR)/bench)

# the A0 runs with the patched bench on the A0 RTL
a1-bench-a0: a1-rtl
	mkdir -p $(A1_DIR)/bench-a0
	$(A1_VERILATOR) --top-module $$($(A1_QUERY) design.json 'd["bench"]["top"]') --Mdir $(A1_DIR)/bench-a0 -o Vplu_tb \
	  $$($(A1_QUERY) design.json '" ".join(d["files"])') $(A1_DIR)/tb/plu_model.sv $(A1_DIR)/tb/plu_tb.sv \
	  sim/asap7_cells.sv sim/fakeram_256x64.sv > $(A1_DIR)/bench-a0/verilator.log 2>&1 || (tail -40 $(A1_DIR)/bench-a0/verilator.log; false)
	$(call a1_runs,design.json,$(A1_DIR)/bench-a0)
