A1_MUTANT13_DIR      ?= $(BUILD)/a1-mutant13
A1_MUTANT13_TESTS    ?= tests/a1_mutant13
A1_MUTANT13_PATCH    ?= $(A1_MUTANT13_TESTS)/mutant13.patch
A1_MUTANT13_SELFTEST ?= $(A1_MUTANT13_TESTS)/hold_two.patch

.PHONY: a1-mutant13-proof a1-mutant13-selftest

# passes only when both engines prove it
a1-mutant13-proof: a1-rtl
	$(A1_MUTANT13_TESTS)/prove.sh $(A1_MUTANT13_PATCH) $(A1_DIR)/rtl $(A1_MUTANT13_DIR)/proof pass

# the hold compared with 2: passes only when both engines report a counterexample
a1-mutant13-selftest: a1-rtl
	$(A1_MUTANT13_TESTS)/prove.sh $(A1_MUTANT13_SELFTEST) $(A1_DIR)/rtl $(A1_MUTANT13_DIR)/selftest fail
