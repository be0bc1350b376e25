# Timing ECO targets

ECO_MK := $(lastword $(MAKEFILE_LIST))
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK)

# Results of either level, % standing for bank or top
ECO_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rch_%/$(FLOW_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rch_%/$(ECO_VARIANT)

# The top reads the bank's views from the ECO variant, in place of the
# folder that its configuration names after FLOW_VARIANT
ECO_BANK_RESULTS = $(subst %,bank,$(ECO_RESULTS))
ECO_BANK_VIEWS = $(ECO_BANK_RESULTS)/rch_bank.lef $(foreach corner,slow typ fast,$(ECO_BANK_RESULTS)/rch_bank_$(corner).lib)
ECO_FLOW_bank = $(ECO_FLOW) DESIGN_CONFIG=flow/rch_bank/config.mk
ECO_FLOW_top = $(ECO_FLOW) DESIGN_CONFIG=flow/rch_top/config.mk BANK_VIEWS=$(ECO_BANK_RESULTS)

# Inputs of each level's ECO
ECO_INPUTS_bank = $(patsubst %,$(subst %,bank,$(ECO_BASE_RESULTS))/%,6_final.odb 6_final.spef) \
    flow/eco.tcl $(wildcard constraints/clk_core.sdc constraints/rch_bank_*.sdc)
ECO_INPUTS_top = $(patsubst %,$(subst %,top,$(ECO_BASE_RESULTS))/%,6_final.odb 6_final.spef) \
    flow/eco.tcl $(wildcard constraints/clk_core.sdc constraints/rch_top_*.sdc) \
    $(ECO_BANK_VIEWS) $(ECO_BANK_RESULTS)/6_final.gds

ECO_SUMS = $(foreach level,bank top,$(subst %,$(level),$(ECO_RESULTS))/eco_inputs.sha256)
ECO_FINALS = $(foreach level,bank top,$(subst %,$(level),$(ECO_RESULTS))/6_final.gds)

.PHONY: bank-eco top-eco eco-bad eco-inputs

# Run the bank's ECO and write its views, then the top's ECO on them
bank-eco: bank-final
	$(MAKE) --no-print-directory -f $(ECO_MK) $(ECO_BANK_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f flow.mk FLOW_VARIANT=$(ECO_VARIANT) $(ECO_BANK_VIEWS)

top-eco: bank-eco top-final
	$(MAKE) --no-print-directory -f $(ECO_MK) $(subst %,top,$(ECO_RESULTS))/6_final.gds

# Fingerprint the inputs by content, and replace the fingerprint only when
# it changes, so that a rerun that rewrites an equal database leaves the
# ECO standing
eco-inputs:

$(ECO_SUMS): $(ECO_RESULTS)/eco_inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@sed -i 's| .*/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of rch_$* changed"; fi

# Repair and route in three rounds, then write the final database, netlist,
# parasitics and layout with the flow's own final steps. The first round
# works in the variant ECO_VARIANT-round1 from the routed database, and each
# later round repairs what the round before still shows after its routing
# and extraction, or passes the database through unchanged when nothing
# misses. In the release run R14 one round left the top at -0.151 ns of
# setup and one memory output over its load limit, on buffers that it had
# added and sized on estimated wires; in run R19 the second
# round still left the top at -0.535 ns, which a third round with the
# buffers on heavy nets mended.
ECO_ROUND1 = $(ECO_VARIANT)-round1
ECO_ROUND2 = $(ECO_VARIANT)-round2
$(ECO_FINALS): $(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco_inputs.sha256
	rm -f $(@D)/6_* $(@D)-round1/6_* $(@D)-round2/6_*
	mkdir -p $(@D)-round1 $(@D)-round2
	for dir in $(@D) $(@D)-round1 $(@D)-round2; do cp $(subst %,$*,$(ECO_BASE_RESULTS))/outline.mk $$dir/; done
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_ROUND1) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_BASE=$(subst %,$*,$(ECO_BASE_RESULTS))
	cp $(@D)-round1/6_1_fill.sdc $(@D)-round1/6_final.sdc
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_ROUND1) do-6_report
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_ROUND2) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_BASE=$(@D)-round1
	cp $(@D)-round2/6_1_fill.sdc $(@D)-round2/6_final.sdc
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_ROUND2) do-6_report
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_BASE=$(@D)-round2
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(ECO_FLOW_$*) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	test -s $@

# Run the bank's ECO on a missing database, on missing parasitics and on
# the top's parasitics, each of which must fail
ECO_BAD = $(ECO_FLOW_bank) FLOW_VARIANT=$(ECO_VARIANT)-bad run RUN_SCRIPT=flow/eco.tcl
ECO_BAD_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/rch_bank/$(ECO_VARIANT)-bad

eco-bad:
	! $(ECO_BAD) RUN_LOG_NAME_STEM=eco_no_database ECO_BASE=$(FLOW_WORK)/results/ihp-sg13g2/rch_bank/missing
	grep "eco: missing input .*/missing/6_final.odb" $(ECO_BAD_LOGS)/eco_no_database.log
	! $(ECO_BAD) RUN_LOG_NAME_STEM=eco_no_parasitics ECO_BASE=$(subst %,bank,$(ECO_BASE_RESULTS)) \
	    ECO_SPEF=$(FLOW_WORK)/missing.spef
	grep "eco: missing input .*/missing.spef" $(ECO_BAD_LOGS)/eco_no_parasitics.log
	! $(ECO_BAD) RUN_LOG_NAME_STEM=eco_wrong_parasitics ECO_BASE=$(subst %,bank,$(ECO_BASE_RESULTS)) \
	    ECO_SPEF=$(subst %,top,$(ECO_BASE_RESULTS))/6_final.spef
	grep "eco: .*/rch_top/.*/6_final.spef leaves [0-9]* of [0-9]* nets unannotated" $(ECO_BAD_LOGS)/eco_wrong_parasitics.log
