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

.PHONY: views views-check

# One openroad session a corner, then the shift constraints in a session of their own
views: finish
	@mkdir -p $(VIEWS)
	$(foreach corner,slow typ fast,CBN_ODB=$(abspath $(FLOW_BUILD))/final.odb CBN_SDC=$(abspath constraints/cloudbank_noc.sdc) \
	  CBN_CORNER=$(corner) CBN_VIEWS=$(abspath $(VIEWS)) CBN_RULES=$(VIEWS_PLATFORM)/IHP_rcx_patterns.rules \
	  CBN_LIBS="$(VIEWS_LIBS_$(corner))" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/write_views.tcl \
	  > $(VIEWS)/write_views_$(corner).log 2>&1 && grep -q "^write_views: done $(corner)" $(VIEWS)/write_views_$(corner).log \
	  || { tail -20 $(VIEWS)/write_views_$(corner).log; exit 1; }$(newline))
	CBN_ODB=$(abspath $(FLOW_BUILD))/final.odb CBN_SDC=$(abspath constraints/cloudbank_noc.sdc) CBN_VIEW_MODE=shift \
	  CBN_CORNER=typ CBN_VIEWS=$(abspath $(VIEWS)) CBN_RULES=$(VIEWS_PLATFORM)/IHP_rcx_patterns.rules \
	  CBN_LIBS="$(VIEWS_LIBS_typ)" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/write_views.tcl \
	  > $(VIEWS)/write_views_shift.log 2>&1 && grep -q "^write_views: done shift" $(VIEWS)/write_views_shift.log \
	  || { tail -20 $(VIEWS)/write_views_shift.log; exit 1; }
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/cloudbank_noc.gds
	cp $(FLOW_BUILD)/final.v $(VIEWS)/cloudbank_noc.v
	$(MAKE) --no-print-directory views-check

# The views agree on the ports
views-check:
	python3 tests/views/check_views.py $(VIEWS)
