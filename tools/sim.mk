# testbench runs: `make bench` builds with Verilator as the sign-off does, `make bench-sim`
# runs the same plusargs in the four-state simulator
BENCH_DIR    ?= $(BUILD)/tb
BENCH_PERIOD ?= 0.943
BENCH_TIMEOUT ?= 120
BENCH_JSON   := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL     = $(shell $(BENCH_JSON) '" ".join(d["files"])') sim/asap7_cells.sv sim/fakeram_256x64.sv
BENCH_FILES   = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_TOP     = $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_RUNS    = $(shell $(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | tr ' ' ',')

.PHONY: bench bench-sim bench-build

bench-build: $(BENCH_DIR)/verilator/Vplu_tb

$(BENCH_DIR)/verilator/Vplu_tb: $(BENCH_RTL) $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o Vplu_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; false)

bench: $(BENCH_DIR)/verilator/Vplu_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/verilator/Vplu_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-28s %6.1f s  %s\n' "$$args" $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -q 'BENCH FAIL\|%Error' $$log && status=1; [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

bench-sim:
	mkdir -p $(BENCH_DIR)/poppy
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(BENCH_DIR)/poppy/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top $(BENCH_TOP) \
	    --cache $(BENCH_DIR)/poppy/cache $(BENCH_RTL) $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  rc=$$?; end=$$(date +%s.%N); last=$$(grep -v '^\s*$$' $$log | tail -1); \
	  printf '%-28s %6.1f s  rc %d  %s\n' "$$args" $$(echo "$$end - $$start" | bc) $$rc "$$last"; \
	  [ $$rc -eq 0 ] || status=1; grep -q 'BENCH PASS' $$log || status=1; grep -q 'BENCH FAIL' $$log && status=1; \
	done; exit $$status
