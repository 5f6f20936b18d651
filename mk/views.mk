# Hand-off views of the finished block: GDS, LEF abstract, Liberty and SPEF per corner, netlist,
# constraints of both modes as plain SDC, and the pin order

VIEWS := $(BUILD)/views
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
views_libs = $(VIEWS_CELLS)/sg13g2_stdcell_$(1).lib $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/$(macro)_$(2).lib)
VIEWS_LIBS_slow := $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ := $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast := $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)

.PHONY: views views-check FORCE

# Views of one revision: database, constraints, folder. One openroad session a corner, then the shift
# constraints in a session of their own. A session with several corners loaded gave the fast model the
# slow corner's clock-to-output.
define write_views
	@mkdir -p $(3)
	$(foreach corner,slow typ fast,CBN_ODB=$(abspath $(1)) CBN_SDC=$(abspath $(2)) \
	  CBN_CORNER=$(corner) CBN_VIEWS=$(abspath $(3)) CBN_RULES=$(VIEWS_PLATFORM)/IHP_rcx_patterns.rules \
	  CBN_LIBS="$(VIEWS_LIBS_$(corner))" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/write_views.tcl \
	  > $(3)/write_views_$(corner).log 2>&1 && grep -q "^write_views: done $(corner)" $(3)/write_views_$(corner).log \
	  || { tail -20 $(3)/write_views_$(corner).log; exit 1; }$(newline))
	CBN_ODB=$(abspath $(1)) CBN_SDC=$(abspath $(2)) CBN_VIEW_MODE=shift \
	  CBN_CORNER=typ CBN_VIEWS=$(abspath $(3)) CBN_RULES=$(VIEWS_PLATFORM)/IHP_rcx_patterns.rules \
	  CBN_LIBS="$(VIEWS_LIBS_typ)" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/write_views.tcl \
	  > $(3)/write_views_shift.log 2>&1 && grep -q "^write_views: done shift" $(3)/write_views_shift.log \
	  || { tail -20 $(3)/write_views_shift.log; exit 1; }
	cp $(dir $(1))final.gds $(3)/cloudbank_noc.gds
	cp $(dir $(1))final.v $(3)/cloudbank_noc.v
endef

# Content of a revision's view inputs: the sum file is rewritten only when it changes, so that its date
# tells make when the views are stale
define views_inputs_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

VIEWS_INPUTS = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v constraints/cloudbank_noc.sdc \
  scripts/write_views.tcl mk/views.mk

# Base revision
views: finish
	@$(MAKE) --no-print-directory $(VIEWS)/views.done
	$(MAKE) --no-print-directory views-check

$(VIEWS)/inputs.sum: FORCE
	$(call views_inputs_sum,$@,$(VIEWS_INPUTS))

FORCE:

# The base views' files, written again only when the content of their inputs changed
$(VIEWS)/views.done: $(VIEWS)/inputs.sum
	@rm -f $@
	$(call write_views,$(FLOW_BUILD)/final.odb,constraints/cloudbank_noc.sdc,$(VIEWS))
	@touch $@

# Release 1.1's LEF abstract and pin order, by their SHA-256 sums in run r03, and its Liberty models
VIEWS_RELEASE_LEF_SUM := 2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82
VIEWS_RELEASE_PINS_SUM := ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b
VIEWS_RELEASE_LIBS := tests/fixtures/release_1_1

# Compare one revision's views with release 1.1's: folder, revision. The LEF and pin order must be equal,
# and the Liberty arcs that moved are listed in arcs_CORNER.txt.
define release_views_check
	@echo "$(VIEWS_RELEASE_LEF_SUM)  $(1)/cloudbank_noc.lef" | sha256sum --check --quiet \
	  || { echo "views: FAIL $(1)/cloudbank_noc.lef differs from release 1.1's LEF abstract"; exit 1; }
	@echo "$(VIEWS_RELEASE_PINS_SUM)  $(1)/cloudbank_noc_pins.csv" | sha256sum --check --quiet \
	  || { echo "views: FAIL $(1)/cloudbank_noc_pins.csv differs from release 1.1's pin order"; exit 1; }
	@echo "views: $(1): LEF abstract and pin order equal to release 1.1's"
	@for corner in slow typ fast; do \
	  gunzip -c $(VIEWS_RELEASE_LIBS)/$(2)/cloudbank_noc_$$corner.lib.gz > $(1)/release_1_1_$$corner.lib || exit 1; \
	  scripts/liberty_arcs.py $(1)/release_1_1_$$corner.lib $(1)/cloudbank_noc_$$corner.lib > $(1)/arcs_$$corner.txt \
	    || { cat $(1)/arcs_$$corner.txt; exit 1; }; \
	  echo "views: $(1): $$corner against release 1.1: $$(grep -m1 'moved' $(1)/arcs_$$corner.txt)"; \
	done
endef

# The views agree on the ports and keep release 1.1's abstract
views-check:
	python3 tests/views/check_views.py $(VIEWS)
	$(call release_views_check,$(VIEWS),base)
