# Charlock-RCH build

.DEFAULT_GOAL := help

include flow.mk
include flow/handoff.mk
include flow/gds_compare.mk
include bench.mk
include power.mk
include latency.mk

.PHONY: help bench cases check-cases ci lock design-check reset-sim reset-sim-bad reset-sim-gate scan-sim scan-sim-bad

help:
	@echo "make bench        build the top-level bench in Verilator and run every test"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make check-cases  compare tests/cases with a fresh run of the model"
	@echo "make bench-netlist one bench test (BENCH_TEST, default reset) on TOP_NETLIST and BANK_NETLIST,"
	@echo "                  the final netlists unless given, with the bench at layout revision BENCH_REVISION"
	@echo "                  (default 3; empty: no define, the bench's own 2)"
	@echo "make bench-base-revision the same test, expecting the metal-only trial's revision 4, on release 1.4's"
	@echo "                  netlists at revision 3 (BASE_TOP_NETLIST, BASE_BANK_NETLIST), which must fail on reads"
	@echo "                  of ID alone; prints the failing line"
	@echo "make bench-base-revision-bad that check on the top's RTL at revision 4, which must fail"
	@echo "make ci           the checks that run on every landing (.ci/run calls this)"
	@echo "make bank-place   bank through synthesis, floorplan and placement"
	@echo "make top-place    top level through synthesis, floorplan and placement"
	@echo "make bank-final   bank through clock tree, routing, fill and GDS"
	@echo "make top-final    top level through clock tree, routing, fill and GDS"
	@echo "make reset-sim    four-state reset simulation of the RTL in Icarus"
	@echo "make latency-sim  follow every replayed sample from its store read to each bank's input register"
	@echo "                  in the RTL bench (runs LATENCY_TESTS, default replays workload), failing above 4 cycles"
	@echo "make latency-sim-bad the same on a reader that reads each word once and holds it for its four samples,"
	@echo "                  which must fail with samples 6 cycles late"
	@echo "make layout-checks utilization, channel widths, VDDA current density and routed bank bus lengths"
	@echo "make spares-check the spare cells of both final databases: contents, ties, share and distance;"
	@echo "                  not applicable on a level built with RCH_SPARES=0"
	@echo "make spares-check-bad the same check with a 50 um distance target, which must fail"
	@echo "                  at both levels, on the distance or on missing spares"
	@echo "make scan-sim     shift patterns through every scan chain of both final netlists"
	@echo "make signoff      both levels from the sources to GDS with spare cells and through the timing ECO stage"
	@echo "                  (release 1.6's layout, revision 6), then every sign-off check and script on the bank"
	@echo "                  and the top, with the figures compared to runs/signoff.csv (RECORD=1 writes them there),"
	@echo "                  and the layout checks below that the sign-off command leaves out"
	@echo "make diode-check  antenna cells beside every input port, gate on a port's net and block input pin of both"
	@echo "                  final databases; diode-check-bad must fail with radii of 0.5 um"
	@echo "make antenna-check strict antenna ratios on both final layouts, the banks and memories inside the top"
	@echo "                  counted; antenna-check-bad must fail on a gate on a long line without a diode"
	@echo "make drc-tables   the kit's TopMetal2 rules, TM2.bR included, and TM2.bR without shielding on both final"
	@echo "                  layouts; drc-tables-bad must fail on TopMetal2 lines 4.0 um apart"
	@echo "make meco-trial   release 1.4's trial of the metal-only stage to layout revision 4, its own sign-off"
	@echo "                  (signoff/rch_top_meco_trial.toml), gds-compare and bench-base-revision; run it"
	@echo "                  at commit 6233f16, which builds release 1.4's base"
	@echo "make handoff      views of both levels and the converter, stand-alone constraints and flat timing"
	@echo "                  reports, checked, with a manifest, in build/handoff"
	@echo "make handoff-bad  the hand-off check on a copy with a view removed, one emptied, an SDC that sources"
	@echo "                  an outside file and a flat timing report from other parasitics, which must fail"
	@echo "make handoff-sdc-check the ports of both levels timed under the flow's and the stand-alone SDCs, within 1 ps"
	@echo "make scan-enable-check scan_en timed in shift for setup and hold at both levels and corners on the hand-off,"
	@echo "                  with its arcs in the views; scan-enable-check-bad must fail with scan_en held"
	@echo "make handoff-sdc-bad the same comparison on a stand-alone SDC whose reference is 5 ps off, which must fail"
	@echo "make gds-compare  the metal-only trial's GDS against release 1.4's, layer by layer; differences only on"
	@echo "                  metal and vias pass"
	@echo "make gds-compare-bad the comparison on copies of the base with an Activ shape moved, which must fail,"
	@echo "                  and with a Metal2 shape moved, which must pass"
	@echo "make power-windows sign-off's power check on each window of the workload (POWER_BUILD, default build)"
	@echo "make power-table  the power record of a build (POWER_BUILD, POWER_RUN, POWER_SOURCE) with its csv in runs/;"
	@echo "                  POWER_REFERENCE=runs/NAME_power.csv adds a column of an earlier run"
	@echo "make power-table-bad the power table on a copy with an instance line cut and one without a figure,"
	@echo "                  which must fail"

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
# ECO stage, which gives release 1.6's layout at layout revision 6. The
# sign-off command judges the bank and then the top, since the top's level
# check reads the bank's result and each run with RECORD=1 writes
# runs/signoff.csv, while the project's own scripts run beside them on the
# bank and the top. Each step runs even when an earlier one fails, and the
# target fails if any did. Sign-off compares the main figures with
# runs/signoff.csv; RECORD=1 writes them there instead, for a run that moves
# them on purpose. The spare check is left out with RCH_SPARES=0, which
# builds no spares. The metal-only stage is no part of it (make meco-trial).
.PHONY: signoff meco-trial
SIGNOFF_JOBS ?= 8
RECORD ?= 0
SIGNOFF_ARGS = -D flow=$(FLOW_WORK) -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_LOGS = build/signoff-steps
signoff_top_steps = "$(MAKE) reset-sim-gate TOP_VARIANT=$(1)" "$(MAKE) scan-sim TOP_VARIANT=$(1)" \
    "$(MAKE) -f flow.mk layout-checks TOP_VARIANT=$(1)" \
    $(if $(filter 1,$(RCH_SPARES)),"$(MAKE) -f flow.mk spares-check TOP_VARIANT=$(1)") \
    "$(MAKE) -f flow.mk flat-timing TOP_VARIANT=$(1) FLAT_REPORT_DIR=build/flat-timing" \
    "$(MAKE) -f flow.mk clock-report TOP_VARIANT=$(1) FLAT_REPORT_DIR=build/flat-timing"
SIGNOFF_RUNS = "signoff run signoff/rch_bank.toml $(SIGNOFF_ARGS)" \
    "signoff run signoff/rch_top.toml $(SIGNOFF_ARGS)"
SIGNOFF_SCRIPTS = "$(MAKE) reset-sim" $(call signoff_top_steps,$(ECO_VARIANT))
# The layout checks that the sign-off command leaves out: antenna diodes
# beside block inputs, strict antenna ratios across the hierarchy, and the
# kit's TopMetal2 rules with TM2.bR
SIGNOFF_LAYOUT = "$(MAKE) -f flow.mk diode-check" "$(MAKE) -f flow.mk drc-tables" "$(MAKE) -f flow.mk antenna-check"

# Run a list of steps in order into a log of its own, and count the failures
step_group = ( failed=0; for step in $(2); do \
      echo "$(notdir $(1)): $$step"; \
      $$step || { echo "$(notdir $(1)): FAILED $$step"; failed=$$((failed + 1)); }; \
    done; echo $$failed > $(1).failed ) > $(1).log 2>&1

# Print the logs of step groups and fail if any step failed
step_verdict = failed=0; \
    for group in $(2); do \
      cat $(1)/$$group.log; \
      count=$$(cat $(1)/$$group.failed 2>/dev/null || echo 1); \
      failed=$$((failed + count)); \
    done; \
    echo "$(3): $$failed steps failed"; \
    test $$failed -eq 0

signoff:
	$(MAKE) -f flow.mk top-eco
	$(MAKE) -f flow.mk conv-views-built
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: sign-off runs in $(SIGNOFF_LOGS)/runs.log, project scripts in $(SIGNOFF_LOGS)/scripts.log," \
	  "layout checks in $(SIGNOFF_LOGS)/layout.log"
	@$(call step_group,$(SIGNOFF_LOGS)/runs,$(SIGNOFF_RUNS)) & \
	$(call step_group,$(SIGNOFF_LOGS)/scripts,$(SIGNOFF_SCRIPTS)) & \
	$(call step_group,$(SIGNOFF_LOGS)/layout,$(SIGNOFF_LAYOUT)) & \
	wait
	@$(call step_verdict,$(SIGNOFF_LOGS),runs scripts layout,signoff)

# Trial of the metal-only stage on release 1.4's final layout, run at commit
# 6233f16 after make signoff, whose bank result the trial's level check
# reads. At later commits the base is another release. The change to
# layout revision MECO_REVISION (flow/meco.mk), its own sign-off with
# [frozen] against the release's final database, the layer comparison, and
# the bench at the trial's revision on the release's netlists, which must
# fail. The trial runs once and has no record to compare with, so its
# sign-off writes its figures unless MECO_TRIAL_RECORD=0.
MECO_TRIAL_LOGS = build/meco-trial
MECO_TRIAL_RECORD ?= 1
MECO_TRIAL_STEPS = "signoff run signoff/rch_top_meco_trial.toml -D flow=$(FLOW_WORK) -j $(SIGNOFF_JOBS) \
    $(if $(filter 1,$(MECO_TRIAL_RECORD)),--record)" "$(MAKE) gds-compare" "$(MAKE) bench-base-revision"

meco-trial:
	$(MAKE) -f flow.mk top-meco
	$(MAKE) -f flow.mk conv-views-built
	@rm -rf $(MECO_TRIAL_LOGS)
	@mkdir -p $(MECO_TRIAL_LOGS)
	@echo "meco-trial: steps in $(MECO_TRIAL_LOGS)/steps.log"
	@$(call step_group,$(MECO_TRIAL_LOGS)/steps,$(MECO_TRIAL_STEPS))
	@$(call step_verdict,$(MECO_TRIAL_LOGS),steps,meco-trial)
