# Charlock-RCH build

.DEFAULT_GOAL := help

include flow.mk

.PHONY: help bench cases check-cases ci lock design-check

help:
	@echo "make bench        build the top-level bench in Verilator and run every test"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make check-cases  compare tests/cases with a fresh run of the model"
	@echo "make ci           the checks that run on every landing (.ci/run calls this)"
	@echo "make bank-place   bank through synthesis, floorplan and placement"
	@echo "make top-place    top level through synthesis, floorplan and placement"

# Function
bench:
	bash scripts/run_bench.sh

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# Landing checks
ci:
	bash scripts/ci.sh
