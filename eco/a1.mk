# revision A1: the RTL and bench patches applied to a copy in build/a1, and its bench runs
A1_DIR       ?= $(BUILD)/a1
A1_JSON      ?= designs/plu_a1.json
A1_PERIOD    ?= 0.943
A1_TIMEOUT   ?= 120
A1_QUERY      = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))'
A1_VERILATOR  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

.PHONY: a1-rtl a1-bench a1-bench-a0

# The copy is made in a folder of its own and replaces the last one only where
# it differs, one level at a time (flock), so that levels running side by side
# never see it half written.
a1-rtl:
	mkdir -p $(A1_DIR)
	new=$$(mktemp -d $(A1_DIR)/copy.XXXXXX) && cp -r rtl tb $$new/ \
	  && patch -s -p1 --forward --batch -d $$new < eco/a1_rtl.patch \
	  && patch -s -p1 --forward --batch -d $$new < eco/a1_bench.patch \
	  || { rm -rf $$new; exit 1; }; \
	flock $(A1_DIR)/.copy.lock bash -c 'for part in rtl tb; do \
	  if diff -r -q $$0/$$part $(A1_DIR)/$$part > /dev/null 2>&1; then echo "$(A1_DIR)/$$part: unchanged"; \
	  else rm -rf $(A1_DIR)/$$part && mv $$0/$$part $(A1_DIR)/$$part && echo "$(A1_DIR)/$$part: written"; fi; \
	done' $$new; status=$$?; rm -rf $$new; exit $$status

# each run's last line must be BENCH PASS, as the sign-off judges it
define a1_runs
	status=0; for run in $$($(A1_QUERY) $(1) '"\n".join(d["bench"]["plusargs"])' | tr ' ' ','); do \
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
	@$(call a1_runs,$(A1_JSON),$(A1_DIR)/bench)

# the A0 runs with the patched bench on the A0 RTL
a1-bench-a0: a1-rtl
	mkdir -p $(A1_DIR)/bench-a0
	$(A1_VERILATOR) --top-module $$($(A1_QUERY) design.json 'd["bench"]["top"]') --Mdir $(A1_DIR)/bench-a0 -o Vplu_tb \
	  $$($(A1_QUERY) design.json '" ".join(d["files"])') $(A1_DIR)/tb/plu_model.sv $(A1_DIR)/tb/plu_tb.sv \
	  sim/asap7_cells.sv sim/fakeram_256x64.sv > $(A1_DIR)/bench-a0/verilator.log 2>&1 || (tail -40 $(A1_DIR)/bench-a0/verilator.log; false)
	@$(call a1_runs,design.json,$(A1_DIR)/bench-a0)

# altered copies of the A1 RTL, each built with the A1 bench; every copy must fail some run
A1_BROKEN_DIR     ?= $(BUILD)/a1-broken
A1_BROKEN_PATCHES ?= tests/a1_broken
A1_BROKEN         := $(basename $(notdir $(wildcard $(A1_BROKEN_PATCHES)/*.patch)))
# the folder of the A1 copy that the design file names, which a derived level's copy replaces
A1_JSON_DIR       ?= build/a1

.PHONY: a1-broken a1-broken-selftest $(addprefix a1-broken-,$(A1_BROKEN))

$(addprefix a1-broken-,$(A1_BROKEN)): a1-broken-%: a1-rtl
	rm -rf $(A1_BROKEN_DIR)/$*
	mkdir -p $(A1_BROKEN_DIR)/$*/bench
	cp -r $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_BROKEN_DIR)/$*/
	patch -p1 --forward --batch -d $(A1_BROKEN_DIR)/$* < $(A1_BROKEN_PATCHES)/$*.patch
	files=$$($(A1_QUERY) $(A1_JSON) '" ".join(d["files"] + d["bench"]["files"])' | sed 's|$(A1_JSON_DIR)/|$(A1_BROKEN_DIR)/$*/|g'); \
	  case " $$files " in *" $(A1_BROKEN_DIR)/$*/rtl/plu_write_force.sv "*) ;; \
	    *) echo "the bench would not read the altered copy in $(A1_BROKEN_DIR)/$*"; exit 1;; esac; \
	  $(A1_VERILATOR) --top-module $$($(A1_QUERY) $(A1_JSON) 'd["bench"]["top"]') --Mdir $(A1_BROKEN_DIR)/$*/bench -o Vplu_tb \
	  $$files sim/asap7_cells.sv sim/fakeram_256x64.sv > $(A1_BROKEN_DIR)/$*/bench/verilator.log 2>&1 \
	  || { tail -40 $(A1_BROKEN_DIR)/$*/bench/verilator.log; exit 1; }
	@($(call a1_runs,$(A1_JSON),$(A1_BROKEN_DIR)/$*/bench)) > $(A1_BROKEN_DIR)/$*/runs.txt || true
	cat $(A1_BROKEN_DIR)/$*/runs.txt

a1-broken: $(addprefix a1-broken-,$(A1_BROKEN))
	@test -n "$(A1_BROKEN)" || { echo "no patches in $(A1_BROKEN_PATCHES)"; exit 1; }
	@expected=$$($(A1_QUERY) $(A1_JSON) 'len(d["bench"]["plusargs"])'); \
	for copy in $(A1_BROKEN); do \
	  runs=$(A1_BROKEN_DIR)/$$copy/runs.txt; total=$$(grep -c . $$runs); \
	  failed=$$(grep -vc ' BENCH PASS$$' $$runs); \
	  echo "$$copy: $$failed of $$total runs fail (of $$expected): $$(grep -v ' BENCH PASS$$' $$runs | sed -E 's/ {2,}.*//; s/ \+/,/g; s/^\+//' | tr '\n' ' ')"; \
	  echo "  first: $$(grep -h -m1 'BENCH FAIL' $(A1_BROKEN_DIR)/$$copy/bench/*.log | head -1)"; \
	done | tee $(A1_BROKEN_DIR)/summary.txt
	@! grep -q ': 0 of' $(A1_BROKEN_DIR)/summary.txt || { echo "a broken copy passes every run"; exit 1; }
	@! grep ' runs fail ' $(A1_BROKEN_DIR)/summary.txt | grep -vq ' of \([0-9]*\) runs fail (of \1)' \
	  || { echo "a broken copy did not complete every run"; exit 1; }

# a copy that differs only in a comment must be reported as passing
a1-broken-selftest:
	mkdir -p $(A1_BROKEN_DIR)
	$(MAKE) --no-print-directory a1-broken A1_BROKEN_PATCHES=tests/a1_broken/selftest \
	  A1_BROKEN_DIR=$(A1_BROKEN_DIR)/selftest > $(A1_BROKEN_DIR)/selftest.log 2>&1; \
	  status=$$?; tail -3 $(A1_BROKEN_DIR)/selftest.log; \
	  if [ $$status -eq 0 ]; then echo "a1-broken passed a copy that only changes a comment"; exit 1; fi; \
	  grep -q '^a broken copy passes every run$$' $(A1_BROKEN_DIR)/selftest.log \
	  || { echo "a1-broken failed for another reason"; exit 1; }
	@echo "a1-broken-selftest: the comment-only copy fails a1-broken"

# masks that differ between the A0 and A1 GDS; a difference on a base layer fails
PYTHON_EXE     ?= python3
A1_GDS         ?= $(BUILD)/a1/pnr/6_final.gds
A0_GDS         ?= $(PNR_DIR)/6_final.gds
A1_LAYER_DIR   ?= $(BUILD)/a1-layers
A1_LAYER_LIST  ?= $(A1_LAYER_DIR)/layers.txt
A1_FREE_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
A1_LAYER_MAP   ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
A1_COMPARE      = timeout 1200 $(PYTHON_EXE) flow/compare_layers.py --layer-map $(A1_LAYER_MAP) \
                  --free $(A1_FREE_LAYERS) --threads $(THREADS)

.PHONY: a1-layers a1-layers-selftest

a1-layers: a1-base
	test -f $(A0_GDS) -a -f $(A1_GDS) || { echo "missing GDS: $(A0_GDS) or $(A1_GDS)"; exit 1; }
	mkdir -p $(dir $(A1_LAYER_LIST))
	$(A1_COMPARE) $(A0_GDS) $(A1_GDS) --list $(A1_LAYER_LIST)

# a box on the gate layer must fail; one on M3 must pass and be listed as free
a1-layers-selftest:
	test -f $(A1_GDS) || { echo "missing GDS: $(A1_GDS)"; exit 1; }
	rm -rf $(A1_LAYER_DIR)/selftest
	mkdir -p $(A1_LAYER_DIR)/selftest
	$(PYTHON_EXE) tests/compare_layers/fault.py $(A1_GDS) $(A1_LAYER_DIR)/selftest/base.gds --layer 7/0 --box 100 80 100.2 80.5
	$(PYTHON_EXE) tests/compare_layers/fault.py $(A1_GDS) $(A1_LAYER_DIR)/selftest/free.gds --layer 30/0 --box 100 80 100.5 80.1
	if $(A1_COMPARE) $(A1_GDS) $(A1_LAYER_DIR)/selftest/base.gds --list $(A1_LAYER_DIR)/selftest/base.txt; then \
	  echo "a gate shape added to the copy was not reported"; exit 1; fi
	grep -q '^7/0 .* base ' $(A1_LAYER_DIR)/selftest/base.txt
	$(A1_COMPARE) $(A1_GDS) $(A1_LAYER_DIR)/selftest/free.gds --list $(A1_LAYER_DIR)/selftest/free.txt
	test "$$(grep -v '^#' $(A1_LAYER_DIR)/selftest/free.txt | awk '{print $$1, $$4}')" = "30/0 free"
	@echo "a1-layers-selftest: base fault fails, M3 change listed as free"

include eco/a1_own.mk
