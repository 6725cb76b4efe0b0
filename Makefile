# Sortie-PCL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4
PYTHON ?= python3

export TMPDIR := /tmp

.PHONY: help FORCE
FORCE:

help:
	@echo "make bench       run every testbench run on the RTL"
	@echo "make synth       synthesise both levels"
	@echo "make place       take both levels through placement"
	@echo "make ci          what CI runs"

include mk/stamp.mk
include $(sort $(filter-out mk/stamp.mk,$(wildcard mk/*.mk)))
