# Derived levels: A0's function in a build folder of its own, with its own
# design file, constraints and settings over A0's, at a pinned thread count,
# because a layout repeats exactly only at a fixed count.
level_vars = BUILD=$(BUILD)/$(1) PNR_DIR=$(BUILD)/$(1)/pnr SYNTH_DESIGN=$(LEVEL_DESIGN_$(1)) \
  FUNC_SDC=$(LEVEL_SDC_$(1)) LEVEL_SETTINGS=flow/$(1).tcl SIGNOFF_OUT=$(BUILD)/signoff/$(1) \
  SIGNOFF_CONFIG=signoff/$(1).toml THREADS=$(LEVEL_THREADS_$(1)) RELEASED_LEVEL=$(1) $(LEVEL_A1_$(1))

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

# its metal-only A1, plu_compact_a1, from the release 1.2 layout with a mapping of its own
LEVEL_A1_plu_compact = A1_MAPPING=flow/plu_compact_a1_mapping.txt A1_BASE_LEVEL=plu_compact A1_LEVEL=plu_compact_a1 \
  A1_SIGNOFF_CONFIG=signoff/plu_compact_a1.toml A1_SIGNOFF_OUT=$(BUILD)/signoff/plu_compact_a1

# any target of the flow or of the own checks, on a level: make grade-place, compact-own-checks, compact-a1-own
grade-%:
	$(MAKE) --no-print-directory $* $(call level_vars,$(GRADE))
compact-%:
	$(MAKE) --no-print-directory $* $(call level_vars,$(COMPACT))

# the derivative's A1 reads the A1 RTL and bench that A0's A1 copies into build/a1
compact-a1-build compact-a1-signoff-run compact-a1-own: a1-rtl
