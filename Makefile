# Reduction store build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

.PHONY: help test model bench-slice bench-top lint proof sim-units early check-floorplan

help:
	@echo "make test            the checks that CI runs"
	@echo "make model           protocol models (rumur, outside CI)"
	@echo "make bench-slice     slice testbench, every run"
	@echo "make bench-top       top testbench, every run"
	@echo "make lint            lint of the RTL"
	@echo "make proof           clock root reset proof"
	@echo "make place-slice     slice through placement"
	@echo "make place-top       top through placement"

# Protocol models
model:
	model/run.sh

# Testbenches
bench-slice:
	tb/run_slice.sh

bench-top:
	tb/run_top.sh

# Lint and proof
lint:
	scripts/lint.sh

proof:
	scripts/clock_root_proof.sh

-include flow/Makefile.inc
-include flow/top.mk

# Checks that CI runs
test:
	scripts/ci_checks.sh
