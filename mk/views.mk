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

# The views agree on the ports
views-check:
	python3 tests/views/check_views.py $(VIEWS)
