# Charlock-RCH build

.DEFAULT_GOAL := help

include flow.mk

.PHONY: help bench cases check-cases ci lock design-check reset-sim reset-sim-bad reset-sim-gate

help:
	@echo "make bench        build the top-level bench in Verilator and run every test"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make check-cases  compare tests/cases with a fresh run of the model"
	@echo "make ci           the checks that run on every landing (.ci/run calls this)"
	@echo "make bank-place   bank through synthesis, floorplan and placement"
	@echo "make top-place    top level through synthesis, floorplan and placement"
	@echo "make bank-final   bank through clock tree, routing, fill and GDS"
	@echo "make top-final    top level through clock tree, routing, fill and GDS"
	@echo "make reset-sim    four-state reset simulation of the RTL in Icarus"
	@echo "make layout-checks utilization, channel widths and VDDA current density"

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

# Four-state reset simulation, on the RTL and on the final netlists
reset-sim:
	/usr/bin/python3 scripts/reset_sim.py

reset-sim-gate:
	RESET_SIM_LEVEL=gate /usr/bin/python3 scripts/reset_sim.py

# Run it with no reset at all, which must fail on unknown controls
reset-sim-bad:
	mkdir -p build/reset-sim
	RESET_SIM_WRONG=1 /usr/bin/python3 scripts/reset_sim.py > build/reset-sim/bad.log 2>&1 || true
	cat build/reset-sim/bad.log
	grep -q '^RESET SIM FAIL: [0-9]* controls unknown after reset' build/reset-sim/bad.log
