# Chameleon-PLU implementation
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
-include eco/a1.mk
-include flow/a1_layout.mk
-include flow/pictures.mk
-include tests/rules/rules.mk
-include eco/a1_mutant13.mk
-include flow/levels.mk
-include flow/route_cuts.mk

# checks of every landing: sign-off's function group, the flow through placement,
# equivalence of the placed netlist, the early sign-off and the floorplan targets
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS = tools-check ci-signoff ci-a1-signoff ci-grade-signoff ci-compact-signoff ci-compact-a1-signoff ci-released-bases \
  ci-rules ci-place ci-equivalence ci-early ci-floorplan ci-floorplan-selftest ci-compact-floorplan ci-compact-early

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/plu.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci

ci-a1-signoff: a1-rtl
	signoff run signoff/plu_a1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-a1

ci-grade-signoff:
	signoff run signoff/plu_1200.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-grade

# the compact derivative has A0's RTL, testbench and clocks, whose checks run
# once under A0's configuration; here only its locked limits are compared
ci-compact-signoff:
	signoff run signoff/plu_compact.toml --only lock -j $(THREADS) --out $(BUILD)/signoff/ci-compact

# the derivative's A1 has A1's RTL, testbench and clocks, whose checks run under A1's configuration
ci-compact-a1-signoff:
	signoff run signoff/plu_compact_a1.toml --only lock -j $(THREADS) --out $(BUILD)/signoff/ci-compact-a1

# CI builds no routed layout, so it reads the table of released starts and requires
# every row that an A1 target compares with; make signoff compares the rebuilt starts
ci-released-bases:
	for level in plu plu_a1 plu_compact plu_compact_a1; do \
	  $(PYTHON_EXE) flow/base_digest.py --level $$level --table $(RELEASED_BASES) --table-only || exit 1; done

ci-rules:
	$(MAKE) --no-print-directory rules

ci-place: place

ci-equivalence: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_DIR)/3_place.v

ci-early: place
	signoff run signoff/plu.toml --early $(PNR_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan

ci-compact-floorplan:
	$(MAKE) --no-print-directory compact-check-floorplan

ci-compact-early:
	$(MAKE) --no-print-directory compact-place
	signoff run signoff/plu_compact.toml --early $(BUILD)/plu_compact/pnr/3_place.def -j $(THREADS) \
	  --out $(BUILD)/signoff/early-compact

ci-floorplan-selftest:
	$(MAKE) --no-print-directory check-floorplan-selftest test-floorplan

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(PNR_DIR)/3_place.def
	CHECK_DESIGN=$(PNR_DIR)/3_place.def PLATFORM_DIR=$(PLATFORM_DIR) timeout 600 openroad -exit flow/check_floorplan.tcl

check-floorplan-selftest: $(PNR_DIR)/3_place.def
	PNR_DIR=$(PNR_DIR) tests/floorplan_check/run.sh

# every stage from a clean build folder to GDS for A0, then A1's metal-only
# change on it, then the 1,200 MHz grade, the compact derivative and the
# derivative's A1, each followed by the sign-off command and the project's own
# checks, and at the end the hand-off views of every level; every step runs, and
# the tally says which failed. Only the derivative's A1 is recorded: the others
# are held to their recorded rows.
SIGNOFF_CONFIG ?= signoff/plu.toml
SIGNOFF_OUT    ?= $(BUILD)/signoff/plu
A1_SIGNOFF_OUT ?= $(BUILD)/signoff/plu_a1
COMPACT_A1_SIGNOFF_ARGS ?= --record
A0_STEPS = signoff-build signoff-run own-checks reset-x scan-shift equivalence-final compare-signoff rules-selftest
A1_STEPS = a1-build a1-released a1-signoff-run a1-own a1-equivalence a1-equivalence-synth a1-count a1-layers a1-compare-signoff \
  a1-mutant13-proof a1-mutant13-selftest a1-base-selftest
GRADE_STEPS = grade-signoff-build grade-signoff-run grade-own-checks grade-reset-x grade-scan-shift \
  grade-equivalence-final grade-compare-signoff
COMPACT_STEPS = compact-signoff-build compact-signoff-run compact-own-checks compact-reset-x compact-scan-shift \
  compact-equivalence-final compact-compare-signoff
COMPACT_A1_STEPS = compact-a1-build compact-a1-released compact-a1-signoff-run-recorded compact-a1-own compact-a1-equivalence \
  compact-a1-equivalence-synth compact-a1-count compact-a1-layers compact-a1-compare-signoff compact-a1-broken \
  compact-a1-base-selftest
SIGNOFF_STEPS = $(A0_STEPS) $(A1_STEPS) $(GRADE_STEPS) $(COMPACT_STEPS) $(COMPACT_A1_STEPS) handoff

# no .PHONY for the derived levels' steps, because make skips the pattern rule for a phony target
.PHONY: signoff $(A0_STEPS) $(A1_STEPS) compact-a1-signoff-run-recorded
signoff:
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; echo "signoff: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

signoff-build:
	$(MAKE) --no-print-directory gds picture floorplan-picture final-timing

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

compact-a1-signoff-run-recorded:
	$(MAKE) --no-print-directory compact-a1-signoff-run SIGNOFF_ARGS=$(COMPACT_A1_SIGNOFF_ARGS)

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_DIR)/6_final.v

a1-build: a1-base
	$(MAKE) --no-print-directory a1-layout a1-picture a1-final-timing a1-change-timing a1-net-layers a1-synth

A1_SIGNOFF_CONFIG ?= signoff/plu_a1.toml
a1-signoff-run: a1-base
	signoff run $(A1_SIGNOFF_CONFIG) --out $(A1_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# the release bars on every level, after make signoff has built them and the
# record of the derivative's A1 is committed; sign-off refuses --record together with --release
.PHONY: release
release:
	@status=0; \
	signoff run signoff/plu.toml --release --out $(BUILD)/signoff/release-a0 $(RELEASE_ARGS) || status=1; \
	signoff run signoff/plu_a1.toml --release --out $(BUILD)/signoff/release-a1 $(RELEASE_ARGS) || status=1; \
	signoff run signoff/plu_1200.toml --release --out $(BUILD)/signoff/release-plu_1200 $(RELEASE_ARGS) || status=1; \
	signoff run signoff/plu_compact.toml --release --out $(BUILD)/signoff/release-plu_compact $(RELEASE_ARGS) || status=1; \
	signoff run signoff/plu_compact_a1.toml --release --out $(BUILD)/signoff/release-plu_compact_a1 $(RELEASE_ARGS) || status=1; \
	exit $$status
