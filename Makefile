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

# jobs side by side: flow/run_jobs.py runs each job's make targets in turn
RUN_JOBS = $(PYTHON_EXE) flow/run_jobs.py --make "$(MAKE)"
comma := ,
empty :=
space := $(empty) $(empty)
job_targets = $(subst $(space),$(comma),$(strip $(1)))

# checks of every landing: sign-off's function group, the flow through placement,
# equivalence of the placed netlist, the early sign-off and the floorplan targets.
# Four jobs of flow/run_jobs.py side by side within the machine's threads, each
# target at its job's thread count: A0's placement and the checks on it, the
# derivative's placement and early sign-off (at its pinned count), sign-off's
# function checks of the levels, and the table and rule checks.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES           ?= $(shell nproc)
CI_THREADS_PLACE   ?= 8
CI_THREADS_CHECKS  ?= 6
CI_THREADS_TABLES  ?= 1
CI_LOGS            ?= $(BUILD)/ci-logs
CI_PLACE_STEPS     = ci-place ci-equivalence ci-early ci-floorplan ci-floorplan-selftest
CI_COMPACT_STEPS   = ci-compact-floorplan ci-compact-early
CI_FUNCTION_STEPS  = ci-signoff ci-a1-signoff ci-grade-signoff ci-compact-signoff ci-compact-a1-signoff
CI_TABLE_STEPS     = tools-check ci-released-bases ci-run-jobs-selftest ci-rules
CI_STEPS = $(CI_PLACE_STEPS) $(CI_COMPACT_STEPS) $(CI_FUNCTION_STEPS) $(CI_TABLE_STEPS)
CI_JOBS = \
  --job ci-tables $(CI_THREADS_TABLES) - $(call job_targets,$(CI_TABLE_STEPS)) \
  --job ci-function $(CI_THREADS_CHECKS) - $(call job_targets,$(CI_FUNCTION_STEPS)) \
  --job ci-place $(CI_THREADS_PLACE) - $(call job_targets,$(CI_PLACE_STEPS)) \
  --job ci-compact $(LEVEL_THREADS_plu_compact) - $(call job_targets,$(CI_COMPACT_STEPS))

.PHONY: ci $(CI_STEPS)
ci:
	@$(RUN_JOBS) --cores $(CI_CORES) --logs $(CI_LOGS) --tally ci --job-memory ci-function 8 --set-threads THREADS $(CI_JOBS)

ci-run-jobs-selftest:
	PYTHON_EXE=$(PYTHON_EXE) RUN_JOBS_DIR=$(BUILD)/run_jobs_selftest tests/run_jobs/run.sh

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

# every stage from a clean build folder to GDS for A0, A1's metal-only change
# on it, the 1,200 MHz grade, the compact derivative and the derivative's A1,
# each followed by the sign-off command and the project's own checks, and then
# by the level's hand-off views (HANDOFF_THREADS). Each level is two jobs of
# flow/run_jobs.py: its layout, at the level's pinned thread count (A0 and A1 at
# THREADS, the grade and the derivatives at LEVEL_THREADS_*), because a layout
# repeats exactly only at a fixed count; then its sign-off run and own checks,
# which read the layout and rebuild nothing, at SIGNOFF_RUN_THREADS and
# SIGNOFF_CHECK_THREADS. A job starts once the jobs that it waits for have ended
# and its threads fit in SIGNOFF_CORES and its memory in the machine's beside the
# running ones. A1 starts from A0's layout and the
# derivative's A1 from the derivative's; every level's own checks read A0's final
# DEF, whose pin positions they compare with (A1's through A1's layout). The
# sign-off job of each level first holds its final DEF to its released digest.
# Every target runs, the tally says which failed, and each level writes one log
# in SIGNOFF_LOGS. All five levels are held to their recorded rows.
SIGNOFF_CONFIG ?= signoff/plu.toml
SIGNOFF_OUT    ?= $(BUILD)/signoff/plu
A1_SIGNOFF_OUT ?= $(BUILD)/signoff/plu_a1
COMPACT_A1_SIGNOFF_ARGS ?= --record
SIGNOFF_CORES  ?= $(shell nproc)
SIGNOFF_RUN_THREADS   ?= 6
SIGNOFF_CHECK_THREADS ?= 2
# a sign-off run's memory grows with its thread count (see below): GB at N threads
SIGNOFF_MEMORY_BASE       ?= 9
SIGNOFF_MEMORY_PER_THREAD ?= 2
signoff_memory = $(shell echo $$(( $(SIGNOFF_MEMORY_BASE) + $(SIGNOFF_MEMORY_PER_THREAD) * $(1) )))
SIGNOFF_RUN_MEMORY    ?= $(call signoff_memory,$(SIGNOFF_RUN_THREADS))
HANDOFF_THREADS       ?= 3
HANDOFF_MEMORY        ?= 4
LAYOUT_MEMORY         ?= 6
SIGNOFF_LOGS   ?= $(BUILD)/signoff-logs

A0_LAYOUT_STEPS = signoff-build
A0_STEPS = released signoff-run own-checks reset-x scan-shift equivalence-final compare-signoff released-selftest
A0_RULE_STEPS = rules-selftest
A1_LAYOUT_STEPS = a1-build
A1_STEPS = a1-released a1-signoff-run a1-compare-signoff
A1_CHECK_STEPS = a1-own a1-equivalence a1-equivalence-synth a1-count a1-layers a1-mutant13-proof a1-mutant13-selftest \
  a1-base-selftest
GRADE_LAYOUT_STEPS = grade-signoff-build
GRADE_STEPS = grade-released grade-signoff-run grade-own-checks grade-reset-x grade-scan-shift grade-equivalence-final grade-compare-signoff
COMPACT_LAYOUT_STEPS = compact-signoff-build
COMPACT_STEPS = compact-released compact-signoff-run compact-own-checks compact-reset-x compact-scan-shift compact-equivalence-final \
  compact-compare-signoff
COMPACT_A1_LAYOUT_STEPS = compact-a1-build
COMPACT_A1_STEPS = compact-a1-released compact-a1-signoff-run compact-a1-compare-signoff
COMPACT_A1_CHECK_STEPS = compact-a1-own compact-a1-equivalence compact-a1-equivalence-synth compact-a1-count \
  compact-a1-layers compact-a1-broken compact-a1-base-selftest
# In order of precedence: the layouts, the sign-off jobs, then the A1 levels' own
# checks and A0's rule self-test, which read no sign-off result, and last each
# level's hand-off once the level is signed off. A level's hand-off compares its
# pins with its base's abstract and a metal revision's layers with the list of
# its layer check, so it also waits for the base's hand-off and the A1 checks.
# Memory is given by measured peaks (resident memory of each target's processes,
# sampled every 2 s). A sign-off run peaked at 15.4 to 17.6 GB at 5 threads (run
# F3) and at 18.3 to 21.2 GB at 7 (make release at eaa685b), so it is given 9 GB
# and 2 GB a thread: 21 GB at 6 threads (SIGNOFF_RUN_MEMORY), no more than two at
# once on 47 GB, where three at once could meet their peaks together. A layout
# peaked at 5.3 GB, so 6 (LAYOUT_MEMORY); a hand-off at 3.3 GB and a check at
# 3.2 GB, so 4. Two sign-off runs at 6 threads leave 3 threads for a check or a
# hand-off beside them.
SIGNOFF_JOBS = \
  --job plu_compact.layout $(LEVEL_THREADS_plu_compact) - $(call job_targets,$(COMPACT_LAYOUT_STEPS)) \
  --job plu.layout $(THREADS) - $(call job_targets,$(A0_LAYOUT_STEPS)) \
  --job plu_compact_a1.layout $(LEVEL_THREADS_plu_compact) plu_compact.layout $(call job_targets,$(COMPACT_A1_LAYOUT_STEPS)) \
  --job plu_a1.layout $(THREADS) plu.layout $(call job_targets,$(A1_LAYOUT_STEPS)) \
  --job plu_1200.layout $(LEVEL_THREADS_plu_1200) - $(call job_targets,$(GRADE_LAYOUT_STEPS)) \
  --job plu $(SIGNOFF_RUN_THREADS) plu.layout $(call job_targets,$(A0_STEPS)) \
  --job plu_compact_a1 $(SIGNOFF_RUN_THREADS) plu_compact_a1.layout+plu.layout $(call job_targets,$(COMPACT_A1_STEPS)) \
  --job plu_a1 $(SIGNOFF_RUN_THREADS) plu_a1.layout $(call job_targets,$(A1_STEPS)) \
  --job plu_compact $(SIGNOFF_RUN_THREADS) plu_compact.layout+plu.layout $(call job_targets,$(COMPACT_STEPS)) \
  --job plu_1200 $(SIGNOFF_RUN_THREADS) plu_1200.layout+plu.layout $(call job_targets,$(GRADE_STEPS)) \
  --job plu_compact_a1.checks $(SIGNOFF_CHECK_THREADS) plu_compact_a1.layout+plu.layout \
    $(call job_targets,$(COMPACT_A1_CHECK_STEPS)) \
  --job plu_a1.checks $(SIGNOFF_CHECK_THREADS) plu_a1.layout $(call job_targets,$(A1_CHECK_STEPS)) \
  --job plu.rules $(SIGNOFF_CHECK_THREADS) - $(call job_targets,$(A0_RULE_STEPS)) \
  --job handoff.a0 $(HANDOFF_THREADS) plu handoff-a0 \
  --job handoff.a1 $(HANDOFF_THREADS) plu_a1+plu_a1.checks+handoff.a0 handoff-a1 \
  --job handoff.plu_1200 $(HANDOFF_THREADS) plu_1200+handoff.a0 handoff-plu_1200 \
  --job handoff.plu_compact $(HANDOFF_THREADS) plu_compact+handoff.a0 handoff-plu_compact \
  --job handoff.plu_compact_a1 $(HANDOFF_THREADS) plu_compact_a1+plu_compact_a1.checks+handoff.plu_compact \
    handoff-plu_compact_a1
SIGNOFF_MEMORY = $(foreach job,plu plu_a1 plu_1200 plu_compact plu_compact_a1,--job-memory $(job) $(SIGNOFF_RUN_MEMORY)) \
  $(foreach level,a0 a1 plu_1200 plu_compact plu_compact_a1,--job-memory handoff.$(level) $(HANDOFF_MEMORY)) \
  $(foreach level,plu plu_a1 plu_1200 plu_compact plu_compact_a1,--job-memory $(level).layout $(LAYOUT_MEMORY))

# no .PHONY for the derived levels' steps, because make skips the pattern rule for a phony target
.PHONY: signoff $(A0_LAYOUT_STEPS) $(A0_STEPS) $(A0_RULE_STEPS) $(A1_LAYOUT_STEPS) $(A1_STEPS) $(A1_CHECK_STEPS) \
  compact-a1-signoff-run-recorded
signoff:
	@$(RUN_JOBS) --cores $(SIGNOFF_CORES) --logs $(SIGNOFF_LOGS) --tally signoff $(SIGNOFF_MEMORY) \
	  --set-threads THREADS --set-threads LEVEL_THREADS_plu_compact --set-threads LEVEL_THREADS_plu_1200 $(SIGNOFF_JOBS)

signoff-build:
	$(MAKE) --no-print-directory gds picture floorplan-picture final-timing

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

compact-a1-signoff-run-recorded:
	$(MAKE) --no-print-directory compact-a1-signoff-run SIGNOFF_ARGS=$(COMPACT_A1_SIGNOFF_ARGS)

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_DIR)/6_final.v

a1-build: a1-base
	$(MAKE) --no-print-directory a1-layout a1-picture a1-final-timing a1-change-timing a1-net-layers a1-synth

A1_SIGNOFF_CONFIG ?= signoff/plu_a1.toml
a1-signoff-run: a1-base
	signoff run $(A1_SIGNOFF_CONFIG) -j $(THREADS) --out $(A1_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# the release bars on every level, after make signoff has built them: the five
# runs side by side, RELEASE_THREADS and the memory for that thread count each,
# within SIGNOFF_CORES and the machine's memory (two at once on 47 GB at 6 threads,
# 21 GB each; at 7 threads, 23 GB each, only one would fit); sign-off
# refuses --record together with --release
RELEASE_LEVELS  = plu plu_a1 plu_1200 plu_compact plu_compact_a1
RELEASE_THREADS ?= 6
RELEASE_LOGS    ?= $(BUILD)/release-logs
.PHONY: release $(RELEASE_LEVELS:%=release-%)
release:
	@status=0; $(RUN_JOBS) --cores $(SIGNOFF_CORES) --logs $(RELEASE_LOGS) --tally release \
	  --default-memory $(call signoff_memory,$(RELEASE_THREADS)) \
	  $(foreach level,$(RELEASE_LEVELS),--job $(level) $(RELEASE_THREADS) - release-$(level)) || status=1; \
	for level in $(RELEASE_LEVELS); do \
	  line=$$(grep -h '^SIGNOFF ' $(RELEASE_LOGS)/$$level.log | tail -1); echo "$$level: $${line:-no sign-off result line}"; \
	done; exit $$status

$(RELEASE_LEVELS:%=release-%): release-%:
	signoff run signoff/$*.toml --release -j $(RELEASE_THREADS) --out $(BUILD)/signoff/release-$* $(RELEASE_ARGS)
