# Bench on gate-level netlists

.PHONY: bench-netlist bench-base-revision bench-base-revision-bad

BENCH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2

# Netlists under test, at the revision that BENCH_REVISION gives the bench
# (6 for release 1.6's layout; empty for no define, so that the bench
# expects its own default of 2)
TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
BANK_NETLIST ?= $(FINAL_BANK)/6_final.v
BENCH_REVISION ?= 6
BENCH_TEST ?= reset

# Release 1.4's final netlists, at layout revision 3, against a bench that
# expects the metal-only trial's revision (flow/meco.mk). It runs at commit
# 6233f16, which builds them.
BASE_REVISION ?= 3
BASE_TOP_NETLIST ?= $(BENCH_RESULTS)/rch_top/$(ECO_VARIANT)/6_final.v
BASE_BANK_NETLIST ?= $(FINAL_BANK)/6_final.v
BASE_BUILD ?= build/bench-netlist/base-revision
id_value = $(shell printf '0x524348%02x' $(1))
BASE_ID_LINE = ID reads $(call id_value,$(BASE_REVISION)) (layout revision $(BASE_REVISION)), expected $(call id_value,$(MECO_REVISION)) (layout revision $(MECO_REVISION))

# The top's RTL at the trial's revision, with the bank left to its netlist
TOP_RTL = rtl/rch_pkg.sv $(filter-out rtl/rch_pkg.sv rtl/rch_bank%,$(sort $(wildcard rtl/*.sv)))
TRIAL_RTL_DEFINE = build/bench-netlist/revision-$(MECO_REVISION).vh

bench-netlist:
	TOP_NETLIST="$(TOP_NETLIST)" BANK_NETLIST="$(BANK_NETLIST)" BENCH_REVISION="$(BENCH_REVISION)" \
	  BENCH_TEST=$(BENCH_TEST) bash scripts/bench_netlist.sh

# Run the bench at the trial's revision on release 1.4's netlists. It must
# fail, and only on reads of ID that give revision 3 where it expects 4.
bench-base-revision:
	@mkdir -p $(BASE_BUILD)
	@if TOP_NETLIST="$(BASE_TOP_NETLIST)" BANK_NETLIST="$(BASE_BANK_NETLIST)" BENCH_REVISION=$(MECO_REVISION) \
	    BENCH_TEST=$(BENCH_TEST) BENCH_BUILD=$(BASE_BUILD) bash scripts/bench_netlist.sh > $(BASE_BUILD)/run.log 2>&1; then \
	  cat $(BASE_BUILD)/run.log; \
	  echo "bench-base-revision: FAIL, the bench that expects revision $(MECO_REVISION) passed on the netlists at revision $(BASE_REVISION)"; exit 1; \
	fi
	@cat $(BASE_BUILD)/run.log
	@if ! grep -q -F '$(BASE_ID_LINE)' $(BASE_BUILD)/$(BENCH_TEST).log; then \
	  echo "bench-base-revision: FAIL, the run failed without a line on ID"; exit 1; \
	fi
	@other=$$(grep '^BENCH FAIL' $(BASE_BUILD)/$(BENCH_TEST).log | grep -v -F '$(BASE_ID_LINE)' \
	    | grep -v -E '^BENCH FAIL (stopping after )?[0-9]+ errors$$' || true); \
	if [ -n "$$other" ]; then \
	  echo "$$other" | head -5; echo "bench-base-revision: FAIL, the run failed on more than ID"; exit 1; \
	fi
	@echo "Failing line:"
	@grep -m 1 -F '$(BASE_ID_LINE)' $(BASE_BUILD)/$(BENCH_TEST).log
	@echo "bench-base-revision: PASS, the read of ID fails on the netlists at revision $(BASE_REVISION)"

# Give the same check the top's RTL at the trial's revision, set by a define
# ahead of it, on which it must fail
bench-base-revision-bad:
	@mkdir -p $(dir $(TRIAL_RTL_DEFINE))
	@echo '`define RCH_LAYOUT_REVISION $(MECO_REVISION)' > $(TRIAL_RTL_DEFINE)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-base-revision \
	    BASE_TOP_NETLIST="$(TRIAL_RTL_DEFINE) $(TOP_RTL)" BASE_BUILD=build/bench-netlist/base-revision-bad; then \
	  echo "bench-base-revision-bad: FAIL, the check passed on a top at revision $(MECO_REVISION)"; exit 1; \
	fi
	@echo "bench-base-revision-bad: PASS, the check fails on a top at revision $(MECO_REVISION)"
