# the 1,200 MHz grade: A0's function at 833 ps in A0's outline, in a build folder of its own
GRADE             ?= plu_1200
GRADE_BUILD       ?= $(BUILD)/$(GRADE)
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(GRADE)
# the layout repeats exactly only at a fixed thread count, and run G1 used 8
GRADE_THREADS     ?= 8
GRADE_VARS = BUILD=$(GRADE_BUILD) PNR_DIR=$(GRADE_BUILD)/pnr SYNTH_DESIGN=designs/$(GRADE).json \
  FUNC_SDC=constraints/$(GRADE)_func.sdc GRADE_SETTINGS=flow/$(GRADE).tcl SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  SIGNOFF_CONFIG=signoff/$(GRADE).toml THREADS=$(GRADE_THREADS)

# any target of the flow or of the own checks, on the grade: make grade-place, grade-own-checks
grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARS)
