# Derived levels: A0's function in a build folder of its own, with its own
# design file, constraints and settings over A0's, at a pinned thread count,
# because a layout repeats exactly only at a fixed count.
level_vars = BUILD=$(BUILD)/$(1) PNR_DIR=$(BUILD)/$(1)/pnr SYNTH_DESIGN=$(LEVEL_DESIGN_$(1)) \
  FUNC_SDC=$(LEVEL_SDC_$(1)) LEVEL_SETTINGS=flow/$(1).tcl SIGNOFF_OUT=$(BUILD)/signoff/$(1) \
  SIGNOFF_CONFIG=signoff/$(1).toml THREADS=$(LEVEL_THREADS_$(1))

# the 1,200 MHz grade: A0's function at 833 ps in A0's outline; run G1 used 8 threads
GRADE ?= plu_1200
LEVEL_DESIGN_plu_1200  = designs/plu_1200.json
LEVEL_SDC_plu_1200     = constraints/plu_1200_func.sdc
LEVEL_THREADS_plu_1200 ?= 8

# the compact derivative: A0's function, clocks and constraints in a shorter outline
COMPACT ?= plu_compact
LEVEL_DESIGN_plu_compact  = design.json
LEVEL_SDC_plu_compact     = constraints/plu_func.sdc
LEVEL_THREADS_plu_compact ?= 8

# any target of the flow or of the own checks, on a level: make grade-place, compact-own-checks
grade-%:
	$(MAKE) --no-print-directory $* $(call level_vars,$(GRADE))
compact-%:
	$(MAKE) --no-print-directory $* $(call level_vars,$(COMPACT))
