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
