# ============================================================================
# Makefile : Nakhodka-GSU build, test, flow and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
PYTHON       ?= python3
THREADS      ?= 4
export THREADS

LEVELS       := gsu_channel gsu_top

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------

-include mk/bench.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/netlist.mk
-include mk/signoff.mk

.PHONY: help
help:
	@echo "make test          testbench, every run"
	@echo "make model         ordering models (rumur)"
	@echo "make ci            what CI runs on every landing"
	@echo "make place-top     both levels through detailed placement"
	@echo "make fourstate     own four-state netlist simulation"
