# Metal-only ECO of the top on its routed base

MECO_MK := $(lastword $(MAKEFILE_LIST))
FLOW_WORK ?= build/flow
ECO_VARIANT ?= eco
MECO_VARIANT ?= meco

# The base is the top after the timing ECO. The trial of the stage that is
# not released (make meco-trial) resynthesised release 1.4's layout, at
# layout revision 3, at revision 4, and runs at commit 6233f16. A change on
# release 1.6 (revision 6) sets MECO_REVISION to 7.
MECO_REVISION ?= 4
MECO_BASE = $(FLOW_WORK)/results/ihp-sg13g2/rch_top/$(ECO_VARIANT)
MECO_BASE_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/rch_top/base/1_2_yosys.v
MECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rch_top/$(MECO_VARIANT)
MECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/rch_top/$(MECO_VARIANT)
MECO_BANK = $(FLOW_WORK)/results/ihp-sg13g2/rch_bank/$(ECO_VARIANT)
MECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
    DESIGN_CONFIG=flow/rch_top/config.mk BANK_VIEWS=$(MECO_BANK) FLOW_VARIANT=$(MECO_VARIANT) \
    RCH_LAYOUT_REVISION=$(MECO_REVISION)
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MECO_LIBS = $(STDCELL_SLOW_LIB) $(MECO_BANK)/rch_bank_slow.lib views/rch_conv_slow.lib \
    $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

MECO_INPUTS = $(MECO_BASE)/6_final.odb $(MECO_BASE)/6_final.spef $(MECO_BASE_SYNTH) \
    $(sort $(wildcard rtl/*.sv)) flow/meco.tcl flow/routed_nets.tcl scripts/meco_patch.py $(MECO_BANK)/rch_bank_slow.lib

.PHONY: top-meco meco-inputs meco-patch meco-bad meco-image meco-nets meco-nets-bad

top-meco: top-eco
	$(MAKE) --no-print-directory -f $(MECO_MK) $(MECO_RESULTS)/6_final.gds

# Fingerprint the inputs by content, as the timing ECO does
meco-inputs:

$(MECO_RESULTS)/meco_inputs.sha256: meco-inputs
	@mkdir -p $(@D)
	@sha256sum $(MECO_INPUTS) > $@.new
	@sed -i 's| .*/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "meco: inputs changed"; fi

# Resynthesise at the new revision, and find and prove the patch
meco-patch:
	mkdir -p $(MECO_RESULTS)
	rm -f $(MECO_RESULTS)/1_* $(MECO_RESULTS)/meco_patch.json
	cp $(MECO_BASE)/outline.mk $(MECO_RESULTS)/ 2>/dev/null || true
	$(MECO_FLOW) synth
	python3 scripts/meco_patch.py --top rch_top --base $(MECO_BASE_SYNTH) --new $(MECO_RESULTS)/1_2_yosys.v \
	    $(foreach lib,$(MECO_LIBS),--liberty $(lib)) --work $(MECO_RESULTS)/patch --output $(MECO_RESULTS)/meco_patch.json \
	    > $(MECO_LOGS)/meco_patch.log 2>&1 || { cat $(MECO_LOGS)/meco_patch.log; exit 1; }
	cat $(MECO_LOGS)/meco_patch.log

# Wire the patch into the base's spares and route it, then write the final
# database, netlist, parasitics and layout with the flow's own final steps
$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/meco_inputs.sha256
	rm -f $(@D)/6_*
	$(MAKE) --no-print-directory -f $(MECO_MK) meco-patch
	cp $(MECO_BASE)/outline.mk $(@D)/
	$(MECO_FLOW) run RUN_SCRIPT=flow/meco.tcl RUN_LOG_NAME_STEM=meco ECO_BASE=$(MECO_BASE) MECO_PATCH=$(@D)/meco_patch.json
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(MECO_FLOW) do-6_report do-gds
	test -s $@

# Spoil the patch on purpose, which the patch's own proof must refuse
meco-bad:
	@mkdir -p $(MECO_RESULTS)/patch-bad
	! python3 scripts/meco_patch.py --wrong --top rch_top --base $(MECO_BASE_SYNTH) --new $(MECO_RESULTS)/1_2_yosys.v \
	    $(foreach lib,$(MECO_LIBS),--liberty $(lib)) --work $(MECO_RESULTS)/patch-bad --output $(MECO_RESULTS)/patch-bad/patch.json \
	    > $(MECO_RESULTS)/patch-bad/patch.log 2>&1
	grep "wrong patch on purpose" $(MECO_RESULTS)/patch-bad/patch.log
	grep "^meco_patch: FAIL .*unproven" $(MECO_RESULTS)/patch-bad/patch.log
	@echo "meco-bad: PASS, the spoiled patch fails its proof"

# Count the nets whose wiring differs from the base's, beside the nets that
# the stage rerouted on purpose
MECO_NETS = openroad -exit -no_init -threads $(or $(NUM_CORES),4) scripts/routed_nets_diff.tcl

meco-nets:
	ROUTED_BASE=$(MECO_BASE)/6_final.odb ROUTED_CHANGED=$(MECO_RESULTS)/6_final.odb \
	    ROUTED_REPORT=$(MECO_LOGS)/meco_nets.txt $(MECO_NETS)
	@test -s $(MECO_RESULTS)/meco_nets.txt
	@echo "meco-nets: $$(grep -vc '^#' $(MECO_RESULTS)/meco_nets.txt) nets rerouted by the stage," \
	    "$$(grep -c '^differs:' $(MECO_LOGS)/meco_nets.txt) nets differ from the base"

# Delete the clock port's wire from a second copy of the base, which must
# show as the one net that differs, outside an empty list
meco-nets-bad:
	@mkdir -p $(MECO_RESULTS)/nets-bad
	! ROUTED_BASE=$(MECO_BASE)/6_final.odb ROUTED_CHANGED=$(MECO_BASE)/6_final.odb ROUTED_DROP_NET=clk_core \
	    ROUTED_EXPECTED=/dev/null ROUTED_REPORT=$(MECO_RESULTS)/nets-bad/nets.txt $(MECO_NETS) \
	    > $(MECO_RESULTS)/nets-bad/nets.log 2>&1
	grep "^routed_nets_diff: FAIL 1 nets differ" $(MECO_RESULTS)/nets-bad/nets.log
	test "$$(grep '^differs:' $(MECO_RESULTS)/nets-bad/nets.txt)" = "differs: clk_core (rewired, not listed)"
	@echo "meco-nets-bad: PASS, the deleted wire is the one net found"

# Picture of the area that the change touches, copied into runs/
meco-image:
	mkdir -p $(FLOW_WORK)/images
	klayout -zz -r scripts/gds_change_picture.py -rd base=$(MECO_BASE)/6_final.gds -rd eco=$(MECO_RESULTS)/6_final.gds \
	    -rd top=rch_top -rd png=$(FLOW_WORK)/images/rch_top_meco_change.png
	cp $(FLOW_WORK)/images/rch_top_meco_change.png runs/rch_top_meco_change.png
