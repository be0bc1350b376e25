# Power table

# The build to take apart: a folder that holds flow/ and signoff/ of one
# release run, and that run's name. POWER_SOURCE says what gave the design.
POWER_BUILD ?= build
POWER_RUN ?=
POWER_SOURCE ?=
POWER_BANK_RUN ?= rch_bank
POWER_TOP_RUN ?= rch_top
POWER_REFERENCE ?=
POWER_JOBS ?= 1
power_name = $(shell echo $(POWER_RUN) | tr A-Z a-z)
POWER_RECORD ?= runs/$(power_name)_power.rst
POWER_CSV ?= runs/$(power_name)_power.csv
POWER_WINDOWS ?= build/power-windows

# Release 1.4's targets: a bank at most 7.3 mW, a quarter below release
# 1.3's 9.79 mW, and the top's own power at most four fifths of release
# 1.3's 19.704 mW (run R21)
POWER_TARGETS ?= bank:7.3 top_own:15.763

# Windows of the workload, each a sign-off configuration of its own:
# LEVEL_WINDOW runs signoff/LEVEL_power_WINDOW.toml. LEVEL_whole runs the
# level's own configuration in the same way, which must give its sign-off
# figures again.
POWER_WINDOW_RUNS = rch_bank_dwell rch_bank_acquisition rch_bank_tracking rch_top_acquisition rch_top_tracking
POWER_WHOLE_RUNS = rch_bank_whole rch_top_whole
power_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
power_window = $(word 3,$(subst _, ,$(1)))
power_role = $(if $(filter rch_bank,$(call power_level,$(1))),bank,top)
power_config = signoff/$(call power_level,$(1))$(if $(filter whole,$(call power_window,$(1))),,_power_$(call power_window,$(1))).toml
power_phases = $(foreach run,$(POWER_WINDOW_RUNS),--phase $(call power_role,$(run)):$(call power_window,$(run)):$(call power_config,$(run)):$(POWER_WINDOWS)/$(run)) \
    $(foreach run,$(POWER_WHOLE_RUNS),--whole $(call power_role,$(run)):$(POWER_WINDOWS)/$(run))

.PHONY: power-windows power-table power-table-bad power-run-given

power-run-given:
	@test -n "$(POWER_RUN)" || { echo "power-table: give POWER_RUN (the run's name, such as R21) and POWER_BUILD"; exit 1; }

# Sign-off's power check alone on each window, on the build's flow results
power-windows: $(addprefix power-window-,$(POWER_WINDOW_RUNS) $(POWER_WHOLE_RUNS))

power-window-%:
	@mkdir -p $(POWER_WINDOWS)
	signoff run $(call power_config,$*) --only power \
	  --out $(POWER_WINDOWS)/$* -D flow=$(abspath $(POWER_BUILD))/flow -j $(POWER_JOBS)

# The record and its figures, after make signoff and make power-windows
power-table: power-run-given
	python3 scripts/power_table.py --build $(POWER_BUILD) --bank $(POWER_BANK_RUN) --top $(POWER_TOP_RUN) \
	  --label $(POWER_RUN) --source "$(POWER_SOURCE)" $(power_phases) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) $(foreach target,$(POWER_TARGETS),--target $(target)) \
	  --out $(POWER_RECORD) --csv $(POWER_CSV) --scratch build/power-table

# Spoiled copies of the build, each of which must fail: one instance line
# cut short, the clock figure taken out of the bank's report, and a
# target that no build meets
POWER_BAD = build/power-table-bad
power-table-bad: power-run-given
	rm -rf $(POWER_BAD)
	python3 scripts/power_table_bad.py $(POWER_BUILD) $(POWER_BANK_RUN) $(POWER_BAD)
	if python3 scripts/power_table.py --build $(POWER_BAD)/cut --bank $(POWER_BANK_RUN) --top $(POWER_TOP_RUN) \
	     --label $(POWER_RUN) --out $(POWER_BAD)/cut.rst > $(POWER_BAD)/cut.log 2>&1; then \
	  echo "power-table-bad: a cut instance line passed"; exit 1; \
	fi
	cat $(POWER_BAD)/cut.log
	grep -q "^POWER TABLE FAIL: .*instances.tsv:[0-9]*: " $(POWER_BAD)/cut.log
	if python3 scripts/power_table.py --build $(POWER_BAD)/figure --bank $(POWER_BANK_RUN) --top $(POWER_TOP_RUN) \
	     --label $(POWER_RUN) --out $(POWER_BAD)/figure.rst > $(POWER_BAD)/figure.log 2>&1; then \
	  echo "power-table-bad: a missing figure passed"; exit 1; \
	fi
	cat $(POWER_BAD)/figure.log
	grep -q "^POWER TABLE FAIL: .*report.json: figure clock_power_mw is missing" $(POWER_BAD)/figure.log
	if python3 scripts/power_table.py --build $(POWER_BUILD) --bank $(POWER_BANK_RUN) --top $(POWER_TOP_RUN) \
	     --label $(POWER_RUN) --target top_own:1.0 --out $(POWER_BAD)/target.rst > $(POWER_BAD)/target.log 2>&1; then \
	  echo "power-table-bad: a top of over 1.0 mW met a target of 1.0 mW"; exit 1; \
	fi
	grep "POWER TARGET MISSED top_own" $(POWER_BAD)/target.log
	grep -q "^POWER TABLE FAIL: targets missed: top_own" $(POWER_BAD)/target.log
	@echo "power-table-bad: both spoiled copies and the missed target failed as they must"
