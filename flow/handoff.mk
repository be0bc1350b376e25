# Hand-off views

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
HANDOFF ?= build/handoff
HANDOFF_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func capture shift
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2
HANDOFF_TOP_VARIANT ?= $(HANDOFF_VARIANT)
HANDOFF_BANK_VARIANT ?= $(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS = $(HANDOFF_RESULTS)/rch_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_BANK_RESULTS = $(HANDOFF_RESULTS)/rch_bank/$(HANDOFF_BANK_VARIANT)
HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK)

# Flat timing of the same run, and the stand-alone constraints' build folder
HANDOFF_FLAT ?= build/flat-timing
HANDOFF_FLAT_CORNERS = slow fast
HANDOFF_SDC_BUILD ?= build/standalone-sdc
HANDOFF_RUN ?=

.PHONY: handoff handoff-check handoff-bad handoff-inputs handoff-sdc-check handoff-sdc-bad port-table \
        scan-enable-check scan-enable-check-bad

# Folder content
handoff_level_files = $(1)/$(1).gds $(1)/$(1).def $(1)/$(1).v $(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef)
HANDOFF_SDC_FILES = $(foreach level,rch_top rch_bank,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    constraints/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FLAT_FILES = timing/boundary.rst $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS), \
    timing/flat_$(mode)_$(corner).rpt timing/flat_$(mode)_$(corner)_boundary.tsv))
HANDOFF_FILES = $(call handoff_level_files,rch_top) $(call handoff_level_files,rch_bank) \
    rch_conv/rch_conv.lef rch_conv/rch_conv.v $(foreach corner,$(HANDOFF_CORNERS),rch_conv/rch_conv_$(corner).lib) \
    $(HANDOFF_SDC_FILES) $(HANDOFF_FLAT_FILES)

# Kit files that the views are written from
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT_INPUTS = $(HANDOFF_PLATFORM)/rcx_patterns.rules \
    $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist, \
        $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(corner).lib))

# Fingerprint the inputs of each level's views by content, and replace the
# fingerprint only when it changes. A flow rerun that rewrites a database
# with the same content then leaves the views as they are.
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef flow/rch_top/views.tcl flow/corner_spef.tcl \
    flow/rch_top/config.mk flow/common.mk \
    $(wildcard constraints/clk_core.sdc constraints/rch_top_*.sdc) views/rch_conv_slow.lib views/rch_conv_typ.lib views/rch_conv_fast.lib \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_RESULTS)/rch_bank_$(corner).lib) $(HANDOFF_KIT_INPUTS)
HANDOFF_BANK_INPUTS = $(HANDOFF_BANK_RESULTS)/6_final.odb $(HANDOFF_BANK_RESULTS)/6_final.spef flow/rch_top/views.tcl flow/corner_spef.tcl

handoff-inputs:

$(HANDOFF_TOP_RESULTS)/views.sha256: handoff-inputs
	@test -f $(HANDOFF_TOP_RESULTS)/6_final.odb || { echo "handoff: no routed top in $(HANDOFF_TOP_RESULTS), run make signoff first"; exit 1; }
	@sha256sum $(HANDOFF_TOP_INPUTS) > $@.new
	@sed -i 's| .*/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of the top's views changed"; fi

$(HANDOFF_BANK_RESULTS)/views.sha256: handoff-inputs
	@test -f $(HANDOFF_BANK_RESULTS)/6_final.odb || { echo "handoff: no routed bank in $(HANDOFF_BANK_RESULTS), run make signoff first"; exit 1; }
	@sha256sum $(HANDOFF_BANK_INPUTS) > $@.new
	@sed -i 's| .*/| |' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of the bank's parasitics changed"; fi

# Top views at every corner, one corner a session
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP_RESULTS)/rch_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_RESULTS)/rch_top_$(corner).lib $(HANDOFF_TOP_RESULTS)/rch_top_$(corner).spef)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_TOP_RESULTS)/views.sha256
	rm -f $(HANDOFF_TOP_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  RCH_TIMING_VIEW=1 $(HANDOFF_FLOW) FLOW_VARIANT=$(HANDOFF_TOP_VARIANT) BANK_VIEWS=$(HANDOFF_BANK_RESULTS) \
	    DESIGN_CONFIG=flow/rch_top/config.mk run \
	    RUN_SCRIPT=flow/rch_top/views.tcl VIEWS_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@for view in $(HANDOFF_TOP_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done

# Bank parasitics at every corner. Its abstract and timing views are the
# ones that the top was built on, from the bank-abstract stage.
HANDOFF_BANK_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_RESULTS)/rch_bank_$(corner).spef)

$(HANDOFF_BANK_SPEFS) &: $(HANDOFF_BANK_RESULTS)/views.sha256
	rm -f $(HANDOFF_BANK_SPEFS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEWS=spef $(HANDOFF_FLOW) FLOW_VARIANT=$(HANDOFF_BANK_VARIANT) DESIGN_CONFIG=flow/rch_bank/config.mk run \
	    RUN_SCRIPT=flow/rch_top/views.tcl VIEWS_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	@for view in $(HANDOFF_BANK_SPEFS); do \
	  test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done

# Copy every view whose content differs, check the folder, and list it.
# Each level's netlist is the one written from its final database with
# the antenna diodes (flow.mk, handoff-netlists), not the flow's 6_final.v.
handoff: $(HANDOFF_TOP_VIEWS) $(HANDOFF_BANK_SPEFS) $(HANDOFF_TOP_RESULTS)/rch_top.v $(HANDOFF_BANK_RESULTS)/rch_bank.v
	@echo "handoff: $(HANDOFF) from $(HANDOFF_RESULTS), top $(HANDOFF_TOP_VARIANT), bank $(HANDOFF_BANK_VARIANT)"
	@rm -f $(HANDOFF)/manifest.txt
	@for view in $(HANDOFF_BANK_RESULTS)/rch_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_RESULTS)/rch_bank_$(corner).lib); do \
	  test $$view -nt $(HANDOFF_BANK_RESULTS)/6_final.odb || { echo "handoff: $$view is missing or older than the routed bank (make -f flow.mk bank-abstract)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)/rch_top $(HANDOFF)/rch_bank $(HANDOFF)/rch_conv $(HANDOFF)/constraints
	@for level in rch_top rch_bank; do \
	  for file in 6_final.gds 6_final.def $$level.v $$level.lef $(foreach corner,$(HANDOFF_CORNERS),$${level}_$(corner).lib $${level}_$(corner).spef); do \
	    case $$file in 6_final.*) name=$$level.$${file#6_final.} ;; *) name=$$file ;; esac; \
	    case $$level in rch_top) variant=$(HANDOFF_TOP_VARIANT) ;; *) variant=$(HANDOFF_BANK_VARIANT) ;; esac; \
	    source=$(HANDOFF_RESULTS)/$$level/$$variant/$$file; \
	    cmp -s $$source $(HANDOFF)/$$level/$$name || { echo "copy $$source"; cp $$source $(HANDOFF)/$$level/$$name; } || exit 1; \
	  done; \
	done
	@for file in rch_conv.lef rch_conv.v $(foreach corner,$(HANDOFF_CORNERS),rch_conv_$(corner).lib); do \
	  cmp -s views/$$file $(HANDOFF)/rch_conv/$$file || { echo "copy views/$$file"; cp views/$$file $(HANDOFF)/rch_conv/$$file; } || exit 1; \
	done
	SDC_BUILD=$(HANDOFF_SDC_BUILD) SDC_RUN=$(HANDOFF_RUN) scripts/standalone_sdc.sh write $(HANDOFF)
	@for sdc in $(HANDOFF_SDC_FILES); do \
	  cmp -s $(HANDOFF_SDC_BUILD)/write/$$sdc $(HANDOFF)/$$sdc || { echo "copy $$sdc"; cp $(HANDOFF_SDC_BUILD)/write/$$sdc $(HANDOFF)/$$sdc; } || exit 1; \
	done
	@for sdc in $(HANDOFF)/constraints/*; do \
	  test -e $$sdc || continue; \
	  case " $(HANDOFF_SDC_FILES) " in *" constraints/$${sdc##*/} "*) ;; *) echo "remove $$sdc"; rm -f $$sdc ;; esac; \
	done
	@mkdir -p $(HANDOFF)/timing
	@for file in $(HANDOFF_FLAT_FILES:timing/%=%) flat_excerpts.rst; do \
	  if [ -f $(HANDOFF_FLAT)/$$file ]; then \
	    cmp -s $(HANDOFF_FLAT)/$$file $(HANDOFF)/timing/$$file || { echo "copy $(HANDOFF_FLAT)/$$file"; cp $(HANDOFF_FLAT)/$$file $(HANDOFF)/timing/$$file; } || exit 1; \
	  else \
	    test ! -e $(HANDOFF)/timing/$$file || { echo "remove $(HANDOFF)/timing/$$file"; rm -f $(HANDOFF)/timing/$$file; }; \
	    test $$file = flat_excerpts.rst || echo "handoff: no $(HANDOFF_FLAT)/$$file (make -f flow.mk flat-timing)"; \
	  fi; \
	done
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check HANDOFF_CHECK_DIR=$(HANDOFF)
	@cd $(HANDOFF) && { \
	  echo "# Hand-off of Charlock-RCH from $(HANDOFF_RESULTS), top $(HANDOFF_TOP_VARIANT), bank $(HANDOFF_BANK_VARIANT), written by make handoff"; \
	  echo "# file, size in bytes, sha256"; \
	  find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | LC_ALL=C sort | while read file; do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64)"; \
	  done; \
	} > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $(HANDOFF)/manifest.txt

# Completeness: every view there and not empty, each naming its cell; each
# netlist listing every placed cell of its DEF; no SDC that sources a file
# from outside the folder, and each SDC and flat timing report written from
# the views beside it. A level whose netlist or DEF is missing or empty is
# counted once, as such, and its cells are not compared.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

handoff-check:
	@echo "handoff-check: $(HANDOFF_CHECK_DIR)"
	@failed=0; \
	for file in $(HANDOFF_FILES); do \
	  path=$(HANDOFF_CHECK_DIR)/$$file; \
	  cell=$$(basename $$file | sed 's/_\(slow\|typ\|fast\)\././; s/\..*//'); \
	  if [ ! -e $$path ]; then \
	    echo "handoff-check: missing $$file"; failed=$$((failed + 1)); continue; \
	  elif [ ! -s $$path ]; then \
	    echo "handoff-check: empty $$file"; failed=$$((failed + 1)); continue; \
	  fi; \
	  case $$file in \
	    *.gds) pattern=$$cell; found=$$(grep -c -a "$$cell" $$path) ;; \
	    *.lef) pattern="MACRO $$cell"; found=$$(grep -c "^MACRO $$cell\$$" $$path) ;; \
	    *.lib) pattern="cell ($$cell)"; found=$$(grep -c -E "^ *cell *\(\"?$$cell\"?\)" $$path) ;; \
	    *.spef) pattern="*DESIGN \"$$cell\""; found=$$(head -5 $$path | grep -c -F "*DESIGN \"$$cell\"") ;; \
	    *.v) pattern="module $$cell"; found=$$(grep -c -E "^module $$cell( |\()" $$path) ;; \
	    *.def) pattern="DESIGN $$cell"; found=$$(head -10 $$path | grep -c "^DESIGN $$cell ;") ;; \
	    *.sdc) pattern="create_clock"; found=$$(grep -c "^create_clock " $$path) ;; \
	    *.rpt) pattern="session: rch_top flat"; found=$$(grep -c "^session: rch_top flat, " $$path) ;; \
	    *.tsv) pattern="mode and corner columns"; found=$$(head -1 $$path | tr '\t' ' ' | grep -c '^mode corner ') ;; \
	    *) pattern="text"; found=$$(grep -c . $$path) ;; \
	  esac; \
	  if [ "$$found" -eq 0 ]; then \
	    echo "handoff-check: $$file has no $$pattern"; failed=$$((failed + 1)); \
	  else \
	    echo "handoff-check: ok $$file"; \
	  fi; \
	done; \
	for level in rch_bank rch_top; do \
	  netlist=$$level/$$level.v; def=$$level/$$level.def; \
	  test -s $(HANDOFF_CHECK_DIR)/$$netlist && test -s $(HANDOFF_CHECK_DIR)/$$def || continue; \
	  lefs="$(HANDOFF_CHECK_LEFS)"; \
	  test $$level = rch_bank || lefs="$$lefs $(HANDOFF_CHECK_DIR)/rch_bank/rch_bank.lef $(HANDOFF_CHECK_DIR)/rch_conv/rch_conv.lef"; \
	  if result=$$(CHECK_DEF=$(HANDOFF_CHECK_DIR)/$$def CHECK_LEF="$$lefs" CHECK_NETLIST=$(HANDOFF_CHECK_DIR)/$$netlist \
	      openroad -python -no_init -exit scripts/netlist_cells.py 2>&1); then \
	    echo "$$result" | grep -E '^netlist_cells: .* placed cells missing' | sed 's/^netlist_cells: /handoff-check:   /'; \
	    echo "handoff-check: ok $$netlist lists every placed cell of $$def"; \
	  else \
	    { echo "$$result" | grep -E '^netlist_cells:   placed, not in' | head -n 5; \
	      echo "$$result" | grep -E '^netlist_cells: (FAIL|.* placed cells missing)'; } | sed 's/^netlist_cells: /handoff-check:   /'; \
	    echo "handoff-check: $$netlist does not list the placed cells of $$def"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	sources='/^[[:space:]]*#/ { next } { for (i = 1; i <= NF; i++) if ($$i ~ /^(.*[;{[])?source$$/) { j = i + 1; while ($$j ~ /^-/) j++; path = $$j; gsub(/[];}]+$$/, "", path); print (path == "" ? "(nothing)" : path) } }'; \
	for sdc in $(HANDOFF_CHECK_DIR)/constraints/*.sdc; do \
	  test -e $$sdc || continue; \
	  name=constraints/$${sdc##*/}; \
	  for include in $$(awk "$$sources" $$sdc); do \
	    case $$include in \
	      /*|*..*|*\$$*|*\[*|"(nothing)") echo "handoff-check: $$name sources $$include from outside the folder"; failed=$$((failed + 1)) ;; \
	      *) test -s $(HANDOFF_CHECK_DIR)/$$include || { echo "handoff-check: $$name sources $$include, which is missing"; failed=$$((failed + 1)); } ;; \
	    esac; \
	  done; \
	  set -- $$(sed -n 's/^#   sha256 \([0-9a-f]\{64\}\) \([^ ]*\)$$/\1 \2/p' $$sdc); \
	  test $$# -gt 0 || { echo "handoff-check: $$name names no views that its reference figure was measured on"; failed=$$((failed + 1)); }; \
	  while [ $$# -ge 2 ]; do \
	    if [ ! -f $(HANDOFF_CHECK_DIR)/$$2 ] || [ "$$1" != "$$(sha256sum < $(HANDOFF_CHECK_DIR)/$$2 | cut -c1-64)" ]; then \
	      echo "handoff-check: $$name was measured on another $$2 than the one in the folder"; failed=$$((failed + 1)); \
	    fi; \
	    shift 2; \
	  done; \
	done; \
	bank_netlist=$$(sha256sum < $(HANDOFF_CHECK_DIR)/rch_bank/rch_bank.v 2>/dev/null | cut -c1-64); \
	top_netlist=$$(sha256sum < $(HANDOFF_CHECK_DIR)/rch_top/rch_top.v 2>/dev/null | cut -c1-64); \
	for corner in $(HANDOFF_FLAT_CORNERS); do \
	  bank_parasitics=$$(sha256sum < $(HANDOFF_CHECK_DIR)/rch_bank/rch_bank_$$corner.spef 2>/dev/null | cut -c1-64); \
	  top_parasitics=$$(sha256sum < $(HANDOFF_CHECK_DIR)/rch_top/rch_top_$$corner.spef 2>/dev/null | cut -c1-64); \
	  for mode in $(HANDOFF_MODES); do \
	    report=timing/flat_$${mode}_$$corner.rpt; \
	    path=$(HANDOFF_CHECK_DIR)/$$report; \
	    test -s $$path || continue; \
	    session=$$(grep -m 1 '^session: ' $$path); \
	    if [ "$$session" != "session: rch_top flat, mode $$mode, corner $$corner" ]; then \
	      echo "handoff-check: $$report has no line 'session: rch_top flat, mode $$mode, corner $$corner'"; failed=$$((failed + 1)); continue; \
	    fi; \
	    for role in "bank netlist:rch_bank/rch_bank.v:$$bank_netlist" "top netlist:rch_top/rch_top.v:$$top_netlist" \
	        "bank parasitics:rch_bank/rch_bank_$$corner.spef:$$bank_parasitics" "top parasitics:rch_top/rch_top_$$corner.spef:$$top_parasitics"; do \
	      what=$${role%%:*}; view=$${role#*:}; actual=$${view#*:}; view=$${view%%:*}; \
	      recorded=$$(sed -n "s/^sha256: \([0-9a-f]\{64\}\) $$what\$$/\1/p" $$path); \
	      if [ -z "$$recorded" ]; then \
	        echo "handoff-check: $$report has no sha256 line for its $$what"; failed=$$((failed + 1)); \
	      elif [ "$$recorded" != "$$actual" ]; then \
	        echo "handoff-check: $$report was written from another $$what than $$view"; failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "handoff-check: $$failed problems"; \
	test $$failed -eq 0

# Run the check on a copy with one view removed, one emptied, an SDC that
# sources the sign-off procedures and a flat timing report that names the
# fast corner's parasitics at the slow corner, which must fail on exactly
# those four. Then run it on a copy whose top netlist is the flow's
# 6_final.v, which must fail on the cells that it leaves out. The copies are
# hard-linked, so each bad file is a new one and the hand-off stays whole.
HANDOFF_BAD = $(HANDOFF)-bad

handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1 || \
	  { cat $(HANDOFF_BAD).log; echo "handoff-bad: the copy fails before any view is removed"; exit 1; }
	rm $(HANDOFF_BAD)/rch_top/rch_top_typ.lib $(HANDOFF_BAD)/rch_bank/rch_bank.def
	touch $(HANDOFF_BAD)/rch_bank/rch_bank.def
	{ cat $(HANDOFF)/constraints/rch_top_func_slow.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_BAD)/constraints/rch_top_func_slow.sdc.new
	mv $(HANDOFF_BAD)/constraints/rch_top_func_slow.sdc.new $(HANDOFF_BAD)/constraints/rch_top_func_slow.sdc
	@slow=$$(sha256sum < $(HANDOFF)/rch_top/rch_top_slow.spef | cut -c1-64); \
	fast=$$(sha256sum < $(HANDOFF)/rch_top/rch_top_fast.spef | cut -c1-64); \
	test $$slow != $$fast || { echo "handoff-bad: the top's slow and fast parasitics are the same file, so a report of the wrong corner cannot be told"; exit 1; }; \
	echo "write $(HANDOFF_BAD)/timing/flat_func_slow.rpt with the top parasitics $$fast of rch_top_fast.spef"; \
	sed "s/^sha256: [0-9a-f]* top parasitics$$/sha256: $$fast top parasitics/" $(HANDOFF)/timing/flat_func_slow.rpt > $(HANDOFF_BAD)/timing/flat_func_slow.rpt.new
	mv $(HANDOFF_BAD)/timing/flat_func_slow.rpt.new $(HANDOFF_BAD)/timing/flat_func_slow.rpt
	if $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	  cat $(HANDOFF_BAD).log; echo "handoff-bad: the bad copy passed"; exit 1; \
	fi
	grep -v ': ok ' $(HANDOFF_BAD).log
	grep -q '^handoff-check: missing rch_top/rch_top_typ.lib$$' $(HANDOFF_BAD).log
	grep -q '^handoff-check: empty rch_bank/rch_bank.def$$' $(HANDOFF_BAD).log
	grep -q '^handoff-check: constraints/rch_top_func_slow.sdc sources /opt/signoff/sdc.tcl from outside the folder$$' $(HANDOFF_BAD).log
	grep -q '^handoff-check: timing/flat_func_slow.rpt was written from another top parasitics than rch_top/rch_top_slow.spef$$' $(HANDOFF_BAD).log
	grep -q '^handoff-check: 4 problems$$' $(HANDOFF_BAD).log
	@echo "handoff-bad: the check failed on the removed and the emptied view, the SDC that sources a file outside the folder and the report of other parasitics, as it must"
	rm -rf $(HANDOFF_BAD)-netlist
	cp -al $(HANDOFF) $(HANDOFF_BAD)-netlist
	! cmp -s $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/rch_top/rch_top.v || \
	  { echo "handoff-bad: the flow's 6_final.v of the top equals the hand-off netlist, so it leaves out no cell"; exit 1; }
	rm $(HANDOFF_BAD)-netlist/rch_top/rch_top.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_BAD)-netlist/rch_top/rch_top.v
	if $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD)-netlist > $(HANDOFF_BAD)-netlist.log 2>&1; then \
	  cat $(HANDOFF_BAD)-netlist.log; echo "handoff-bad: the copy with the flow's top netlist passed"; exit 1; \
	fi
	grep -E '^handoff-check: (  |rch_top/rch_top.v does not)' $(HANDOFF_BAD)-netlist.log
	grep -q '^handoff-check: rch_top/rch_top.v does not list the placed cells of rch_top/rch_top.def$$' $(HANDOFF_BAD)-netlist.log
	@echo "handoff-bad: the check failed on the top's netlist without the cells that the flow's 6_final.v leaves out, as it must"

# Compare the hand-off's stand-alone SDCs with the flow's on the hand-off's
# views, and show that a reference 5 ps off fails
handoff-sdc-check:
	SDC_BUILD=$(HANDOFF_SDC_BUILD) scripts/standalone_sdc.sh check $(HANDOFF)

handoff-sdc-bad:
	SDC_BUILD=$(HANDOFF_SDC_BUILD) scripts/standalone_sdc.sh check-bad $(HANDOFF)

# Time scan_en in shift at both levels and at the slow and fast corners, on
# the hand-off's netlists and parasitics, and look for its setup and hold
# arcs in each level's view; the bad case holds scan_en at 1 and must fail
scan-enable-check:
	scripts/check_scan_enable.sh check $(HANDOFF)

scan-enable-check-bad:
	scripts/check_scan_enable.sh check-bad $(HANDOFF)

# Port table of the integration notes, from the top's final DEF
PORT_TABLE_DEF ?= $(HANDOFF_TOP_RESULTS)/6_final.def
PORT_TABLE_RUN ?=

port-table:
	/usr/bin/python3 scripts/pin_table.py $(PORT_TABLE_DEF) $(if $(PORT_TABLE_RUN),--run $(PORT_TABLE_RUN)) --output doc/integration_ports.rst
