# Charlock-RCH build

.DEFAULT_GOAL := help

include flow.mk
include flow/handoff.mk
include flow/gds_compare.mk
include bench.mk

.PHONY: help bench cases check-cases ci lock design-check reset-sim reset-sim-bad reset-sim-gate scan-sim scan-sim-bad

help:
	@echo "make bench        build the top-level bench in Verilator and run every test"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make check-cases  compare tests/cases with a fresh run of the model"
	@echo "make bench-netlist one bench test (BENCH_TEST, default reset) on TOP_NETLIST and BANK_NETLIST,"
	@echo "                  the final netlists unless given, with the bench at layout revision BENCH_REVISION"
	@echo "                  (empty: no define, revision 2)"
	@echo "make bench-base-revision the same test, expecting revision 2, on the base netlists (BASE_TOP_NETLIST,"
	@echo "                  BASE_BANK_NETLIST), which must fail on reads of ID alone; prints the failing line"
	@echo "make bench-base-revision-bad that check on the top's RTL at revision 2, which must fail"
	@echo "make ci           the checks that run on every landing (.ci/run calls this)"
	@echo "make bank-place   bank through synthesis, floorplan and placement"
	@echo "make top-place    top level through synthesis, floorplan and placement"
	@echo "make bank-final   bank through clock tree, routing, fill and GDS"
	@echo "make top-final    top level through clock tree, routing, fill and GDS"
	@echo "make reset-sim    four-state reset simulation of the RTL in Icarus"
	@echo "make layout-checks utilization, channel widths, VDDA current density and routed bank bus lengths"
	@echo "make spares-check the spare cells of both final databases: contents, ties, share and distance;"
	@echo "                  not applicable on a level built with RCH_SPARES=0"
	@echo "make spares-check-bad the same check with a 50 um distance target, which must fail"
	@echo "                  at both levels, on the distance or on missing spares"
	@echo "make scan-sim     shift patterns through every scan chain of both final netlists"
	@echo "make signoff      both levels from the sources to GDS with spare cells, the top's metal-only change,"
	@echo "                  then every sign-off check and script on the bank, the top's base and the changed top,"
	@echo "                  with the figures compared to runs/signoff.csv (RECORD=1 writes them there)"
	@echo "make handoff      views of both levels and the converter, stand-alone constraints and flat timing"
	@echo "                  reports, checked, with a manifest, in build/handoff"
	@echo "make handoff-bad  the hand-off check on a copy with a view removed, one emptied, an SDC that sources"
	@echo "                  an outside file and a flat timing report from other parasitics, which must fail"
	@echo "make handoff-sdc-check the ports of both levels timed under the flow's and the stand-alone SDCs, within 1 ps"
	@echo "make handoff-sdc-bad the same comparison on a stand-alone SDC whose reference is 5 ps off, which must fail"
	@echo "make gds-compare  the changed top's GDS against the base's, layer by layer; differences only on metal and vias pass"
	@echo "make gds-compare-bad the comparison on copies of the base with an Activ shape moved, which must fail,"
	@echo "                  and with a Metal2 shape moved, which must pass"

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
	RESET_SIM_LEVEL=gate RESET_SIM_BANK_NETLIST=$(FINAL_BANK)/6_final.v RESET_SIM_TOP_NETLIST=$(FINAL_TOP)/6_final.v \
	  /usr/bin/python3 scripts/reset_sim.py

# Run it with no reset at all, which must fail on unknown controls
reset-sim-bad:
	mkdir -p build/reset-sim
	RESET_SIM_WRONG=1 /usr/bin/python3 scripts/reset_sim.py > build/reset-sim/bad.log 2>&1 || true
	cat build/reset-sim/bad.log
	grep -q '^RESET SIM FAIL: [0-9]* controls unknown after reset' build/reset-sim/bad.log

# Scan shift through every chain of both final netlists
scan-sim:
	LEVEL=rch_bank NETLIST=$(FINAL_BANK)/6_final.v /usr/bin/python3 scripts/scan_shift.py
	LEVEL=rch_top NETLIST=$(FINAL_TOP)/6_final.v BANK_NETLIST=$(FINAL_BANK)/6_final.v /usr/bin/python3 scripts/scan_shift.py

# Expect chain 0 one flop longer than traced, which must fail
scan-sim-bad:
	mkdir -p build/scan-sim
	if SCAN_SIM_WRONG=1 LEVEL=rch_bank NETLIST=$(FINAL_BANK)/6_final.v /usr/bin/python3 scripts/scan_shift.py > build/scan-sim/bad.log 2>&1; then \
	  echo "scan-sim-bad: a wrong chain length passed"; exit 1; \
	fi
	grep "^chain  0: .*FAIL" build/scan-sim/bad.log
	if SCAN_SIM_WRONG=order LEVEL=rch_top NETLIST=$(FINAL_TOP)/6_final.v BANK_NETLIST=$(FINAL_BANK)/6_final.v /usr/bin/python3 scripts/scan_shift.py > build/scan-sim/bad_order.log 2>&1; then \
	  echo "scan-sim-bad: a wrong chain order passed"; exit 1; \
	fi
	grep "where the wrong order wants" build/scan-sim/bad_order.log

# Full sign-off: both levels from the sources to GDS and through the timing
# ECO stage, which gives the base layers, then the top's metal-only change
# on that base. The sign-off command judges the bank, the top's base and the
# changed top one after the other, since the top's level check reads the
# bank's result and each run with RECORD=1 writes runs/signoff.csv, while
# the project's own scripts run beside them on the bank and on both tops.
# Each step runs even when an earlier one fails, and the target fails if any
# did. Sign-off compares the main figures with runs/signoff.csv; RECORD=1
# writes them there instead, for a run that moves them on purpose. The spare
# check is left out with RCH_SPARES=0, which builds no spares.
.PHONY: signoff
SIGNOFF_JOBS ?= 8
RECORD ?= 0
SIGNOFF_ARGS = -D flow=$(FLOW_WORK) -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_TOPS = $(ECO_VARIANT) $(MECO_VARIANT)
SIGNOFF_LOGS = build/signoff-steps
signoff_top_steps = "$(MAKE) reset-sim-gate TOP_VARIANT=$(1)" "$(MAKE) scan-sim TOP_VARIANT=$(1)" \
    "$(MAKE) -f flow.mk layout-checks TOP_VARIANT=$(1)" \
    $(if $(filter 1,$(RCH_SPARES)),"$(MAKE) -f flow.mk spares-check TOP_VARIANT=$(1)") \
    "$(MAKE) -f flow.mk flat-timing TOP_VARIANT=$(1) FLAT_REPORT_DIR=$(call flat_dir,$(1))" \
    "$(MAKE) -f flow.mk clock-report TOP_VARIANT=$(1) FLAT_REPORT_DIR=$(call flat_dir,$(1))"
flat_dir = $(if $(filter $(MECO_VARIANT),$(1)),build/flat-timing,build/flat-timing-$(1))
SIGNOFF_RUNS = "signoff run signoff/rch_bank.toml $(SIGNOFF_ARGS)" \
    "signoff run signoff/rch_top_base.toml $(SIGNOFF_ARGS)" \
    "signoff run signoff/rch_top.toml $(SIGNOFF_ARGS)"
SIGNOFF_SCRIPTS = "$(MAKE) reset-sim" $(foreach top,$(SIGNOFF_TOPS),$(call signoff_top_steps,$(top))) \
    "$(MAKE) gds-compare" "$(MAKE) bench-base-revision"

# Run a list of steps in order into a log of its own, and count the failures
signoff_group = ( failed=0; for step in $(2); do \
      echo "signoff: $$step"; \
      $$step || { echo "signoff: FAILED $$step"; failed=$$((failed + 1)); }; \
    done; echo $$failed > $(SIGNOFF_LOGS)/$(1).failed ) > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff:
	$(MAKE) -f flow.mk top-meco
	$(MAKE) -f flow.mk conv-views-built
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: sign-off runs in $(SIGNOFF_LOGS)/runs.log, project scripts in $(SIGNOFF_LOGS)/scripts.log"
	@$(call signoff_group,runs,$(SIGNOFF_RUNS)) & \
	$(call signoff_group,scripts,$(SIGNOFF_SCRIPTS)) & \
	wait
	@failed=0; \
	for group in runs scripts; do \
	  cat $(SIGNOFF_LOGS)/$$group.log; \
	  count=$$(cat $(SIGNOFF_LOGS)/$$group.failed 2>/dev/null || echo 1); \
	  failed=$$((failed + count)); \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0
