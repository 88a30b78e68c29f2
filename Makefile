# Chameleon-PLU implementation
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
