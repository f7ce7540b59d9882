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
-include mk/checks.mk
-include mk/signoff.mk

.PHONY: help
help:
	@echo "make test          testbench, every run"
	@echo "make model         ordering models (rumur)"
	@echo "make ci            what CI runs on every landing"
	@echo "make place-top     both levels through detailed placement"
	@echo "make gds-top       both levels to GDS"
	@echo "make signoff       every level from RTL to GDS, sign-off runs, own checks, hand-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
	@echo "make handoff-table HANDOFF_RUN=NAME  the README's table of the hand-off files"
	@echo "make own-checks    own final checks: floorplan, flat timing, clocks"
	@echo "make input-budgets partition input minimums measured on the final layouts"
	@echo "make fourstate     own four-state simulation of the final netlists"
	@echo "make fourstate-synth  the same on the synthesized netlists"
	@echo "make scan-flush    own scan flush of the final netlists"
	@echo "make fourstate-placed, scan-flush-placed  the same on the placed netlists"
