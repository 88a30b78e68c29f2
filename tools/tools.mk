# tool commands, thread count and the per-tool make fragments
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

-include tools/synth.mk
-include tools/eqcheck.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/own.mk
-include tools/pnr_a1.mk
-include tools/a1_checks.mk

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; done
