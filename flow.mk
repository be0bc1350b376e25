# Flow targets

FLOW_WORK ?= build/flow

# Spare cells in the base layers of both levels. RCH_SPARES=0 builds the
# levels without them, as release 1.2 was built.
RCH_SPARES ?= 1
export RCH_SPARES
FLOW_VARIANT ?= base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
BANK_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=flow/rch_bank/config.mk
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=flow/rch_top/config.mk
BANK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rch_bank/$(FLOW_VARIANT)
TOP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rch_top/$(FLOW_VARIANT)

# Sign-off, the project's checks and the hand-off read both levels after
# the timing ECO, which is release 1.5's layout. TOP_VARIANT=meco reads the
# top after the trial of the metal-only stage.
ECO_VARIANT ?= eco
MECO_VARIANT ?= meco
BANK_VARIANT ?= $(ECO_VARIANT)
TOP_VARIANT ?= $(ECO_VARIANT)
FINAL_BANK = $(FLOW_WORK)/results/ihp-sg13g2/rch_bank/$(BANK_VARIANT)
FINAL_TOP = $(FLOW_WORK)/results/ihp-sg13g2/rch_top/$(TOP_VARIANT)
HANDOFF_BANK_VARIANT ?= $(BANK_VARIANT)
HANDOFF_TOP_VARIANT ?= $(TOP_VARIANT)

.PHONY: conv-views conv-views-built conv-check bank-synth bank-outline bank-floorplan bank-place bank-route bank-final bank-abstract \
        top-synth top-outline top-floorplan top-place top-route top-final floorplan-check floorplan-check-bad \
        bank-report top-report bank-image top-image

# Converter views
conv-views:
	tclsh views/rch_conv_views.tcl

# Write the views again into the build folder, where sign-off's rebuilt
# check compares them with the committed ones
conv-views-built:
	RCH_VIEW_DIR=$(FLOW_WORK)/views tclsh views/rch_conv_views.tcl

conv-check:
	mkdir -p $(FLOW_WORK)/views_check
	CHECK_DIR=$(FLOW_WORK)/views_check sta -no_init -exit views/check_views.tcl
	CHECK_DIR=$(FLOW_WORK)/views_check openroad -no_init -exit views/check_views.tcl

# Bank: each stage keeps its database, so a stage reruns alone with do-STAGE
bank-synth:
	$(BANK_FLOW) synth

# Replace the outline, and clear the later stages, only when its content changes
$(BANK_RESULTS)/outline.mk: $(BANK_RESULTS)/1_synth.odb flow/rch_bank/outline.tcl
	$(BANK_FLOW) run RUN_SCRIPT=flow/rch_bank/outline.tcl
	if cmp -s $(BANK_RESULTS)/outline.new $@; then \
	  touch $@; \
	else \
	  mv $(BANK_RESULTS)/outline.new $@ && $(BANK_FLOW) clean_floorplan clean_place; \
	fi

bank-outline: bank-synth
	$(MAKE) --no-print-directory -f flow.mk $(BANK_RESULTS)/outline.mk

bank-floorplan: bank-outline
	$(BANK_FLOW) floorplan

bank-place: bank-floorplan
	$(BANK_FLOW) place

bank-route: bank-place
	$(BANK_FLOW) route

bank-final: bank-route
	$(BANK_FLOW) finish

# Bank timing views, one corner a session, from the routed block; CI takes
# them from the placed one with ABSTRACT_STAGE=3_place
ABSTRACT_STAGE ?= 6_final
BANK_VIEWS = $(BANK_RESULTS)/rch_bank.lef $(foreach corner,slow typ fast,$(BANK_RESULTS)/rch_bank_$(corner).lib)

$(BANK_VIEWS) &: $(BANK_RESULTS)/$(ABSTRACT_STAGE).odb flow/rch_bank/abstract.tcl $(wildcard constraints/*.sdc)
	for corner in slow typ fast; do \
	  RCH_TIMING_VIEW=1 $(BANK_FLOW) run RUN_SCRIPT=flow/rch_bank/abstract.tcl ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	for view in $(BANK_VIEWS); do \
	  test $$view -nt $(BANK_RESULTS)/$(ABSTRACT_STAGE).odb || { echo "stale $$view"; exit 1; }; \
	done

# The abstract's check of the port budgets with the port registers taken
# 0.3 ns later than measured, which must fail and leave the views as they are
.PHONY: bank-abstract-bad
bank-abstract-bad:
	if RCH_TIMING_VIEW=1 ABSTRACT_WRONG=1 $(BANK_FLOW) run RUN_SCRIPT=flow/rch_bank/abstract.tcl ABSTRACT_CORNER=slow \
	    ABSTRACT_STAGE=$(ABSTRACT_STAGE) RUN_LOG_NAME_STEM=abstract_bad; then \
	  echo "bank-abstract-bad: the port budgets passed"; exit 1; \
	fi
	grep "port budgets do not follow" $(FLOW_WORK)/logs/ihp-sg13g2/rch_bank/$(FLOW_VARIANT)/abstract_bad.log
	@echo "bank-abstract-bad: PASS, the port budgets fail"

ifeq ($(ABSTRACT_STAGE),6_final)
bank-abstract: bank-final
else
bank-abstract: bank-place
endif
	$(MAKE) --no-print-directory -f flow.mk $(BANK_VIEWS) ABSTRACT_STAGE=$(ABSTRACT_STAGE)

# Top level on the bank's views
top-synth: bank-abstract
	$(TOP_FLOW) synth

$(TOP_RESULTS)/outline.mk: $(BANK_RESULTS)/rch_bank.lef flow/rch_top/outline.tcl
	mkdir -p $(TOP_RESULTS)
	BANK_LEF=$(BANK_RESULTS)/rch_bank.lef OUTLINE=$(TOP_RESULTS)/outline.new tclsh flow/rch_top/outline.tcl
	if cmp -s $(TOP_RESULTS)/outline.new $@; then \
	  touch $@; \
	else \
	  mv $(TOP_RESULTS)/outline.new $@ && $(TOP_FLOW) clean_floorplan clean_place; \
	fi

top-outline: bank-abstract
	$(MAKE) --no-print-directory -f flow.mk $(TOP_RESULTS)/outline.mk

top-floorplan: top-synth top-outline
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-route: top-place
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# Floorplan, scan and spare cell targets on the placed databases
floorplan-check:
	CHECK_LEVEL=rch_bank CHECK_ODB=$(BANK_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=rch_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Run the check against deliberately wrong targets, which must fail
floorplan-check-bad:
	! CHECK_WRONG=1 CHECK_LEVEL=rch_bank CHECK_ODB=$(BANK_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	! CHECK_WRONG=1 CHECK_LEVEL=rch_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Placed summaries
bank-report:
	$(BANK_FLOW) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_summary

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_summary

# Layout pictures of the databases that sign-off reads; the final ones are
# copied into runs/ (IMAGE_STAGE=3_place for the placed ones)
IMAGE_VARIANT_bank ?= $(BANK_VARIANT)
IMAGE_VARIANT_top ?= $(TOP_VARIANT)
IMAGE_STAGE ?= 6_final
IMAGE_DIR ?= $(FLOW_WORK)/images
bank-image top-image: %-image:
	mkdir -p $(IMAGE_DIR)
	IMAGE_ODB=$(FLOW_WORK)/results/ihp-sg13g2/rch_$*/$(IMAGE_VARIANT_$*)/$(IMAGE_STAGE).odb IMAGE_CELLS=$(IMAGE_DIR)/rch_$*.cells \
	  openroad -no_init -exit flow/layout_image.tcl
	IMAGE_CELLS=$(IMAGE_DIR)/rch_$*.cells IMAGE_PNG=$(IMAGE_DIR)/rch_$*.png \
	  klayout -zz -r flow/layout_image.py
	$(if $(filter 6_final,$(IMAGE_STAGE)),cp $(IMAGE_DIR)/rch_$*.png runs/rch_$*_routed.png)

# Utilization, channel widths, VDDA current density and routed bank bus
# lengths on the final databases
LAYOUT_STAGE ?= 6_final
CHECK_DIR = $(FLOW_WORK)/checks

.PHONY: layout-checks layout-checks-bad

layout-checks:
	mkdir -p $(CHECK_DIR)
	CHECK_LEVEL=rch_bank CHECK_ODB=$(FINAL_BANK)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_utilization.tcl
	CHECK_LEVEL=rch_top CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_utilization.tcl
	CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_channels.tcl
	CHECK_DIR=$(CHECK_DIR) CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_vdda_em.tcl
	CHECK_DIR=$(CHECK_DIR) CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -python -no_init scripts/check_bank_buses.py

# Each check against a deliberately wrong database or target, which must fail
layout-checks-bad:
	mkdir -p $(CHECK_DIR)
	! CHECK_WRONG=1 CHECK_LEVEL=rch_bank CHECK_ODB=$(FINAL_BANK)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_utilization.tcl
	! CHECK_WRONG=1 CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_channels.tcl
	! CHECK_WRONG=1 CHECK_DIR=$(CHECK_DIR) CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_vdda_em.tcl
	! CHECK_WRONG=1 CHECK_DIR=$(CHECK_DIR) CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -python -no_init scripts/check_bank_buses.py

# Antenna diodes of both final databases: every input port, every gate on
# a port's net and every input pin of a placed block has an antenna cell
# beside it (flow/antenna_diodes.tcl)
.PHONY: diode-check diode-check-bad antenna-check antenna-check-bad drc-tables drc-tables-bad

diode-check:
	CHECK_ODB=$(FINAL_BANK)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_diodes.tcl
	CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_diodes.tcl

# The same with radii of 0.5 um, which must fail at both levels
diode-check-bad:
	mkdir -p $(CHECK_DIR)
	for odb in $(FINAL_BANK)/$(LAYOUT_STAGE).odb $(FINAL_TOP)/$(LAYOUT_STAGE).odb; do \
	  log=$(CHECK_DIR)/diodes_bad_$$(basename $$(dirname $$(dirname $$odb))).log; \
	  if CHECK_WRONG=1 CHECK_ODB=$$odb openroad -no_init -exit scripts/check_diodes.tcl > $$log 2>&1; then \
	    echo "diode-check-bad: $$odb passed"; exit 1; \
	  fi; \
	  grep '^FAIL .* targets without an antenna cell' $$log || { tail -n 5 $$log; exit 1; }; \
	done
	@echo "diode-check-bad: PASS, both levels fail"

# Strict antenna ratios (scripts/antenna_strict.py) and the kit's TopMetal2
# rules with TM2.bR (scripts/drc_tables.py) on both final layouts; the top's
# GDS holds the banks and the memories, whose metal and gates count
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
ANTENNA_THREADS ?= 4
antenna-check:
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --gds $(FINAL_BANK)/6_final.gds --top rch_bank \
	  --out $(CHECK_DIR)/antenna/rch_bank --threads $(ANTENNA_THREADS)
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --gds $(FINAL_TOP)/6_final.gds --top rch_top \
	  --out $(CHECK_DIR)/antenna/rch_top --threads $(ANTENNA_THREADS)

# A gate on a long Metal1 line without a diode, which must fail, and with one
antenna-check-bad:
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --bad --out $(CHECK_DIR)/antenna/bad

drc-tables:
	$(KLAYOUT_PYTHON) scripts/drc_tables.py --gds $(FINAL_BANK)/6_final.gds --top rch_bank --out $(CHECK_DIR)/drc_tables/rch_bank
	$(KLAYOUT_PYTHON) scripts/drc_tables.py --gds $(FINAL_TOP)/6_final.gds --top rch_top --out $(CHECK_DIR)/drc_tables/rch_top

# TopMetal2 lines 4.0 um apart, which must fail, and 5.0 um apart
drc-tables-bad:
	$(KLAYOUT_PYTHON) scripts/drc_tables.py --bad --out $(CHECK_DIR)/drc_tables/bad

# Spare cells of both final databases: group contents, ties, share and spread
.PHONY: spares-check spares-check-bad

spares-check:
	CHECK_ODB=$(FINAL_BANK)/$(LAYOUT_STAGE).odb openroad -no_init -exit scripts/check_spares.tcl
	SPARES_WIRED=$(wildcard $(FINAL_TOP)/meco_spares.txt) CHECK_ODB=$(FINAL_TOP)/$(LAYOUT_STAGE).odb \
	  openroad -no_init -exit scripts/check_spares.tcl

# Run the check with RCH_SPARES=1 and a 50 um distance target, which must
# fail at both levels: on the distance where the level holds spares, and on
# their absence where it holds none. A check that stops for another reason
# does not count.
spares-check-bad:
	mkdir -p $(CHECK_DIR)
	for odb in $(FINAL_BANK)/$(LAYOUT_STAGE).odb $(FINAL_TOP)/$(LAYOUT_STAGE).odb; do \
	  log=$(CHECK_DIR)/spares_bad_$$(basename $$(dirname $$(dirname $$odb))).log; \
	  if RCH_SPARES=1 CHECK_WRONG=1 CHECK_ODB=$$odb openroad -no_init -exit scripts/check_spares.tcl > $$log 2>&1; then \
	    echo "spares-check-bad: $$odb passed"; exit 1; \
	  fi; \
	  if grep -q '^level .*, 0 spare_\* cells' $$log; then expected='^FAIL spare cells present'; \
	  else expected='^FAIL distance to a group at most 50 um'; fi; \
	  grep "$$expected" $$log || \
	    { tail -n 5 $$log; echo "spares-check-bad: $$odb did not fail as expected ($$expected)"; exit 1; }; \
	done
	@echo "spares-check-bad: PASS, both levels fail"

# Hand-off netlist of each level, written from its final database with
# every placed cell that has a signal pin, antenna diodes included. The
# flow's 6_final.v leaves the diodes out and stays as it is, since the
# sign-off runs read it.
LEVEL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2
HANDOFF_BANK_NETLIST = $(FINAL_BANK)/rch_bank.v
HANDOFF_TOP_NETLIST = $(FINAL_TOP)/rch_top.v
.PHONY: handoff-netlists

$(LEVEL_RESULTS)/rch_bank/%/rch_bank.v: $(LEVEL_RESULTS)/rch_bank/%/6_final.odb flow/handoff_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit -threads 1 flow/handoff_netlist.tcl

$(LEVEL_RESULTS)/rch_top/%/rch_top.v: $(LEVEL_RESULTS)/rch_top/%/6_final.odb flow/handoff_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit -threads 1 flow/handoff_netlist.tcl

handoff-netlists: $(HANDOFF_BANK_NETLIST) $(HANDOFF_TOP_NETLIST)

# Placed cells of both final databases against a netlist of each level,
# fill, decap and tap cells aside: the flow's 6_final.v unless
# NETLIST_CELLS_BANK and NETLIST_CELLS_TOP name others, for example the
# hand-off netlists above
.PHONY: netlist-cells netlist-cells-bad
NETLIST_CHECK_DIR ?= build/netlist-cells
NETLIST_CELLS_BANK ?= $(FINAL_BANK)/6_final.v
NETLIST_CELLS_TOP ?= $(FINAL_TOP)/6_final.v
NETLIST_CELLS_PAIRS = $(FINAL_BANK)/6_final.odb:$(NETLIST_CELLS_BANK) $(FINAL_TOP)/6_final.odb:$(NETLIST_CELLS_TOP)

netlist-cells:
	@status=0; \
	for pair in $(NETLIST_CELLS_PAIRS); do \
	  CHECK_ODB=$${pair%%:*} CHECK_NETLIST=$${pair#*:} \
	    openroad -python -no_init -exit scripts/netlist_cells.py || status=1; \
	done; \
	exit $$status

# Leave one placed cell out of each netlist's list, which must fail with
# that cell named
netlist-cells-bad:
	@mkdir -p $(NETLIST_CHECK_DIR)
	@for pair in $(NETLIST_CELLS_PAIRS); do \
	  database=$${pair%%:*}; \
	  log=$(NETLIST_CHECK_DIR)/bad_$$(basename $$(dirname $$(dirname $$database))).log; \
	  if CHECK_WRONG=1 CHECK_ODB=$$database CHECK_NETLIST=$${pair#*:} \
	      openroad -python -no_init -exit scripts/netlist_cells.py > $$log 2>&1; then \
	    echo "netlist-cells-bad: $${pair#*:} passed with a cell left out"; exit 1; \
	  fi; \
	  cell=$$(sed -n 's/^netlist_cells: leaving \(.*\) out of the netlist on purpose$$/\1/p' $$log); \
	  if [ -z "$$cell" ] || ! grep -F "placed, not in the netlist: $$cell (" $$log; then \
	    tail -n 5 $$log; echo "netlist-cells-bad: $${pair#*:} did not fail on the cell left out"; exit 1; \
	  fi; \
	done
	@echo "netlist-cells-bad: PASS, both levels fail on the cell left out"

# Trial global route of a placed level, with overflow allowed, for reading
# the congestion before the clock tree
.PHONY: bank-trial-route top-trial-route
bank-trial-route top-trial-route: %-trial-route:
	mkdir -p $(FLOW_WORK)/trial/rch_$*
	TRIAL_ODB=$(FLOW_WORK)/results/ihp-sg13g2/rch_$*/$(FLOW_VARIANT)/3_place.odb TRIAL_OUT=$(FLOW_WORK)/trial/rch_$* \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(if $(filter top,$*),Metal5,Metal4) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/trial_route.tcl | tee $(FLOW_WORK)/trial/rch_$*/trial_route.log

# Sign-off's feed points for the top's supplies, from its floorplan
top-power-sources:
	POWER_ODB=$(TOP_RESULTS)/2_floorplan.odb POWER_TOML=signoff/rch_top_power.toml openroad -no_init -exit flow/rch_top/power_sources.tcl

# Flat timing and clock report across the hierarchy on extracted
# parasitics. They read the hand-off netlists, so that the reports that the
# hand-off carries were timed on the netlists beside them, and the diodes'
# pins in the SPEF find their cells.
FLAT_INPUTS = FLAT_BANK_NETLIST=$(HANDOFF_BANK_NETLIST) FLAT_BANK_SPEF=$(FINAL_BANK)/6_final.spef \
              FLAT_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) FLAT_TOP_SPEF=$(FINAL_TOP)/6_final.spef
.PHONY: flat-timing clock-report flat-timing-bad clock-report-bad

flat-timing: handoff-netlists
	$(FLAT_INPUTS) scripts/flat_timing.sh timing

clock-report: handoff-netlists
	$(FLAT_INPUTS) scripts/flat_timing.sh clock

# Wrong expectations and a left-out bank SPEF, which must fail
flat-timing-bad: handoff-netlists
	$(FLAT_INPUTS) scripts/flat_timing.sh timing-bad

# The clock report on wrong limits, then on a copy of the bank whose port
# registers are clocked at least 0.65 ns early, which must fail on the
# register pairs alone while every mean-based skew stays within its limit
CLOCK_BAD_DIR ?= build/clock-bad
clock-report-bad: handoff-netlists
	$(FLAT_INPUTS) scripts/flat_timing.sh clock-bad
	CLOCK_BAD_NETLIST=$(HANDOFF_BANK_NETLIST) CLOCK_BAD_SPEF=$(FINAL_BANK)/6_final.spef CLOCK_BAD_DIR=$(CLOCK_BAD_DIR) \
	  sta -no_init -exit scripts/clock_bad_copy.tcl
	log=$(CLOCK_BAD_DIR)/clock_func_slow.log; \
	if $(FLAT_INPUTS) FLAT_BANK_NETLIST=$(CLOCK_BAD_DIR)/rch_bank_bad.v FLAT_BANK_SPEF=$(CLOCK_BAD_DIR)/rch_bank_bad.spef \
	  FLAT_REPORT_DIR=$(CLOCK_BAD_DIR) FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit scripts/clock_report.tcl > $$log 2>&1; then \
	  echo "clock-report-bad: the early port registers passed ($$log)"; exit 1; \
	fi; \
	grep -E '^u_bank[0-9] .* (pairs|mean-based): |^FAIL ' $$log; \
	grep -Eq '^FAIL u_bank[0-9]: skew (into|out of) the bank .* register pairs' $$log || \
	  { tail -n 5 $$log; echo "clock-report-bad: no register pair failed"; exit 1; }; \
	! grep -E '^FAIL ' $$log | grep -Ev '^FAIL (u_bank[0-9]: skew .* register pairs|clock report slow)' || \
	  { echo "clock-report-bad: the report failed on more than the register pairs"; exit 1; }; \
	! grep -E 'mean-based: .* beyond ' $$log || { echo "clock-report-bad: a mean-based skew is out of its limit too"; exit 1; }
	@echo "clock-report-bad: PASS, the register pairs fail and every mean-based skew is within its limit"

# ECO stage on the routed databases of both levels, and the top's
# metal-only change on its base
include flow/eco.mk
include flow/meco.mk
