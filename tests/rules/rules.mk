# internal rules of the banks and the snapshot rounds, checked by a checker
# bound into the RTL during the testbench runs
RULES_DIR ?= $(or $(BUILD),build)/rules

.PHONY: rules rules-selftest

rules:
	RULES_DIR=$(RULES_DIR) THREADS=$(THREADS) tests/rules/run.sh check

rules-selftest:
	RULES_DIR=$(RULES_DIR) THREADS=$(THREADS) tests/rules/run.sh selftest
