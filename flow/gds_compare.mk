# GDS layer comparison of a base and its metal-only ECO

FLOW_WORK ?= build/flow
ECO_VARIANT ?= eco
MECO_VARIANT ?= meco
GDS_TOP ?= rch_top
GDS_BASE ?= $(FLOW_WORK)/results/ihp-sg13g2/$(GDS_TOP)/$(ECO_VARIANT)/6_final.gds
GDS_ECO ?= $(FLOW_WORK)/results/ihp-sg13g2/$(GDS_TOP)/$(MECO_VARIANT)/6_final.gds
GDS_COMPARE_BUILD ?= $(FLOW_WORK)/gds-compare
GDS_COMPARE = klayout -b -r scripts/compare_gds_layers.py -rd top=$(GDS_TOP)

.PHONY: gds-compare gds-compare-bad

# Compare the ECO's GDS with the base's
gds-compare:
	@mkdir -p $(GDS_COMPARE_BUILD)
	$(GDS_COMPARE) -rd base=$(GDS_BASE) -rd eco=$(GDS_ECO) -rd report=$(GDS_COMPARE_BUILD)/$(GDS_TOP)_layers.txt

# Copies of the base with one shape moved by 0.5 um. The Activ copy must
# fail with Activ named in the verdict, and the Metal2 copy must pass with
# its Metal2 difference reported. A crash exits 1 as well, so the verdict
# line is required and not only the exit status.
GDS_BAD_LAYER ?= 1/0
GDS_BAD_BASE = $(GDS_COMPARE_BUILD)/$(GDS_TOP)_moved_base
GDS_BAD_METAL = $(GDS_COMPARE_BUILD)/$(GDS_TOP)_moved_metal2
gds-compare-bad:
	@test -f $(GDS_BASE) || { echo "gds-compare-bad: FAIL, $(GDS_BASE) is missing"; exit 1; }
	@mkdir -p $(GDS_COMPARE_BUILD)
	klayout -b -r scripts/gds_bad_copy.py -rd source=$(GDS_BASE) -rd top=$(GDS_TOP) -rd layer=$(GDS_BAD_LAYER) \
	  -rd shift=0.5 -rd output=$(GDS_BAD_BASE).gds
	klayout -b -r scripts/gds_bad_copy.py -rd source=$(GDS_BASE) -rd top=$(GDS_TOP) -rd layer=10/0 \
	  -rd shift=0.5 -rd output=$(GDS_BAD_METAL).gds
	@status=0; $(GDS_COMPARE) -rd base=$(GDS_BASE) -rd eco=$(GDS_BAD_BASE).gds -rd report=$(GDS_BAD_BASE).txt || status=$$?; \
	  test $$status -eq 1 && grep -q '^FAIL gds layers: base layer $(GDS_BAD_LAYER) ' $(GDS_BAD_BASE).txt || \
	  { echo "gds-compare-bad: FAIL, the moved $(GDS_BAD_LAYER) shape was not reported as a base-layer difference (exit $$status)"; exit 1; }
	@$(GDS_COMPARE) -rd base=$(GDS_BASE) -rd eco=$(GDS_BAD_METAL).gds -rd report=$(GDS_BAD_METAL).txt || \
	  { echo "gds-compare-bad: FAIL, the moved Metal2 shape failed the comparison"; exit 1; }
	@grep -q '^10/0 Metal2\.drawing  *metal  *[1-9]' $(GDS_BAD_METAL).txt || \
	  { echo "gds-compare-bad: FAIL, the moved Metal2 shape was not reported"; exit 1; }
	@echo "gds-compare-bad: PASS, the moved $(GDS_BAD_LAYER) shape fails the comparison and the moved Metal2 shape passes"
