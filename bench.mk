# Bench on gate-level netlists

.PHONY: bench-netlist bench-base-revision bench-base-revision-bad

BENCH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2

# Netlists under test, at the revision that BENCH_REVISION gives the bench
# (empty for none, so that the bench expects the RTL's revision 2)
TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
BANK_NETLIST ?= $(FINAL_BANK)/6_final.v
BENCH_REVISION ?=
BENCH_TEST ?= reset

# Final netlists of the base layers, at layout revision 1
BASE_TOP_NETLIST ?= $(BENCH_RESULTS)/rch_top/$(ECO_VARIANT)/6_final.v
BASE_BANK_NETLIST ?= $(FINAL_BANK)/6_final.v
BASE_BUILD ?= build/bench-netlist/base-revision
BASE_ID_LINE = ID reads 0x52434801 (layout revision 1), expected 0x52434802 (layout revision 2)

# The top's RTL at its own revision, with the bank left to its netlist
TOP_RTL = rtl/rch_pkg.sv $(filter-out rtl/rch_pkg.sv rtl/rch_bank%,$(sort $(wildcard rtl/*.sv)))

bench-netlist:
	TOP_NETLIST="$(TOP_NETLIST)" BANK_NETLIST="$(BANK_NETLIST)" BENCH_REVISION="$(BENCH_REVISION)" \
	  BENCH_TEST=$(BENCH_TEST) bash scripts/bench_netlist.sh

# Run the bench without the define on the base netlists. It must fail, and
# only on reads of ID that give revision 1 where it expects 2.
bench-base-revision:
	@mkdir -p $(BASE_BUILD)
	@if TOP_NETLIST="$(BASE_TOP_NETLIST)" BANK_NETLIST="$(BASE_BANK_NETLIST)" BENCH_REVISION= BENCH_TEST=$(BENCH_TEST) \
	    BENCH_BUILD=$(BASE_BUILD) bash scripts/bench_netlist.sh > $(BASE_BUILD)/run.log 2>&1; then \
	  cat $(BASE_BUILD)/run.log; \
	  echo "bench-base-revision: FAIL, the bench that expects revision 2 passed on the base netlists"; exit 1; \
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
	@echo "bench-base-revision: PASS, the read of ID fails on the base netlists"

# Give the same check the top's RTL at revision 2, on which it must fail
bench-base-revision-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-base-revision \
	    BASE_TOP_NETLIST="$(TOP_RTL)" BASE_BUILD=build/bench-netlist/base-revision-bad; then \
	  echo "bench-base-revision-bad: FAIL, the check passed on a top at revision 2"; exit 1; \
	fi
	@echo "bench-base-revision-bad: PASS, the check fails on a top at revision 2"
