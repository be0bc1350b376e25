# Charlock-RCH build

.DEFAULT_GOAL := help

include flow.mk

.PHONY: help bench cases check-cases ci lock design-check reset-sim reset-sim-bad reset-sim-gate scan-sim scan-sim-bad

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
	@echo "make scan-sim     shift patterns through every scan chain of both final netlists"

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

# Scan shift through every chain of both final netlists
scan-sim:
	LEVEL=rch_bank /usr/bin/python3 scripts/scan_shift.py
	LEVEL=rch_top /usr/bin/python3 scripts/scan_shift.py

# Expect chain 0 one flop longer than traced, which must fail
scan-sim-bad:
	mkdir -p build/scan-sim
	if SCAN_SIM_WRONG=1 LEVEL=rch_bank /usr/bin/python3 scripts/scan_shift.py > build/scan-sim/bad.log 2>&1; then \
	  echo "scan-sim-bad: a wrong chain length passed"; exit 1; \
	fi
	grep "^chain  0: .*FAIL" build/scan-sim/bad.log
