# OpenROAD flow from synthesis to GDS

FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl
FLOW_INPUTS := $(abspath $(FLOW_BUILD))/inputs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/cloudbank_noc/base
FLOW_THREADS ?= 10

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_INPUTS)/flow/config.mk FLOW_INPUTS=$(FLOW_INPUTS) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS)
# Run ORFS serially: its own rules are not safe under a parallel make that calls this one.
ORFS_MAKE = $(MAKE) -j1 $(ORFS_ARGS)

# Clean with a plain make, so that 'make -n' cleans nothing
ORFS_CLEAN = make $(ORFS_ARGS)

# Inputs of each stage, by content
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_RTL)/*.sv)) flow/config.mk flow/synth.mk constraints/cloudbank_noc.sdc
FLOW_FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl \
  flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS = flow/place.mk flow/resize.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_sram.tcl \
  flow/sram_procs.tcl flow/pins_fixed.tcl flow/pins_release_1_1.txt flow/post_global_place.tcl flow/apb_place.tcl
FLOW_CTS_INPUTS = flow/cts.mk flow/clock_tree.tcl flow/clock_sizing.tcl flow/post_cts.tcl flow/sram_procs.tcl
FLOW_ROUTE_INPUTS = flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl
FLOW_FINISH_INPUTS = flow/finish.mk

# Clean a stage in the flow when the content of its inputs changed since its last run
define flow_restart
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $(FLOW_STAMPS)/$(1).new
	@if ! cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum; then \
	  echo "flow: $(1) inputs changed, restarting from $(1)"; \
	  $(ORFS_CLEAN) clean_$(1) > /dev/null; \
	fi
	@mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum
endef

define newline


endef

# Copy a result out of the flow only when its content changed
define flow_publish
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

.PHONY: flow-inputs synth floorplan place place-ci cts grt route route-eco finish flow-clean clock-report-extracted

# Mirror the sources into build/flow/inputs by content, so that a touched file restarts nothing
flow-inputs:
	@mkdir -p $(FLOW_INPUTS)/rtl
	@rsync -rc --delete $(FLOW_RTL)/ $(FLOW_INPUTS)/rtl/
	@rsync -rc --delete flow constraints $(FLOW_INPUTS)/

synth: flow-inputs
	$(call flow_restart,synth,$(FLOW_SYNTH_INPUTS))
	$(ORFS_MAKE) synth
	$(call flow_publish,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_BUILD)/synth.v)

floorplan: synth
	$(call flow_restart,floorplan,$(FLOW_FLOORPLAN_INPUTS))
	$(ORFS_MAKE) floorplan
	$(call flow_publish,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_BUILD)/floorplan.odb)

place: floorplan
	$(call flow_restart,place,$(FLOW_PLACE_INPUTS))
	$(ORFS_MAKE) place
	$(call flow_publish,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/placed.odb)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/placed.checked

# Pictures, timing and checks, again only when the placed database changed
$(FLOW_BUILD)/placed.checked: $(FLOW_BUILD)/placed.odb
	@mkdir -p $(FLOW_BUILD)/images
	QT_QPA_PLATFORM=offscreen CBN_ODB=$(abspath $(FLOW_BUILD))/placed.odb CBN_IMAGES=$(abspath $(FLOW_BUILD))/images \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/place_images.tcl > $(FLOW_BUILD)/images/place_images.log 2>&1
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/place_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/placed.odb
	$(foreach mode,func shift,$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check_placed_$(mode) CBN_MODE=$(mode) CBN_ROOT=$(CURDIR) \
	  CBN_ODB=$(abspath $(FLOW_BUILD))/placed.odb$(newline))
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_floorplan \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/placed.odb
	touch $@

# For continuous integration: global placement, legalized without repair, with the checks of make place
place-ci: floorplan
	$(call flow_restart,place,$(FLOW_PLACE_INPUTS))
	$(ORFS_MAKE) $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/legalize.tcl) RUN_LOG_NAME_STEM=3_legalize \
	  CBN_ODB_IN=$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb CBN_ODB=$(abspath $(FLOW_BUILD))/global_placed.odb
	$(foreach mode,func shift,$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check_global_$(mode) CBN_MODE=$(mode) CBN_ROOT=$(CURDIR) \
	  CBN_ODB=$(abspath $(FLOW_BUILD))/global_placed.odb$(newline))
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check_global_floorplan \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/global_placed.odb

# Clock trees, then setup and hold repair against the port budgets that follow them
cts: place
	$(call flow_restart,cts,$(FLOW_CTS_INPUTS))
	$(ORFS_MAKE) cts
	$(call flow_publish,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_BUILD)/cts.odb)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/cts.checked

$(FLOW_BUILD)/cts.checked: $(FLOW_BUILD)/cts.odb
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=4_clock_report \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/cts.odb CBN_STAGE=cts
	touch $@

# Global routing with repair and antenna diodes, judged before detailed routing
grt: cts
	$(call flow_restart,route,$(FLOW_ROUTE_INPUTS))
	$(ORFS_MAKE) grt
	$(call flow_publish,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_BUILD)/grt.odb)

route: grt
	$(ORFS_MAKE) route
	$(call flow_publish,$(FLOW_RESULTS)/5_3_fillcell.odb,$(FLOW_BUILD)/routed.odb)

# ECO on the routed database, in sessions of their own (OpenROAD's extraction in the session of a later
# detailed_route broke the router in run f02). flow/eco_extract.tcl extracts 5_3_fillcell.odb (tag
# before); flow/eco.tcl repairs and routes it into 5_4_eco1.odb; eco_extract.tcl extracts that (tag mid).
# Where it still misses setup, hold, slew or capacitance, a second round of eco.tcl repairs 5_4_eco1.odb
# against the mid extraction into 5_route.odb; otherwise 5_4_eco1.odb is 5_route.odb. A last extraction
# (tag after) reports the result. flow/eco_shift.tcl then times 5_route.odb in shift against that extraction
# and repairs the hold misses that only shift times (reset pins and crossings, which func takes out of the
# hold check) into 5_4_shift.odb, which becomes 5_route.odb; the SDC of 5_route.odb stays the func one.
# Finishing reads 5_route.odb. The stage runs again when its
# scripts, the layer RC or the routed database changed, or 5_route.odb is missing; a session that did
# not end with its last line stops the stage and leaves the stamp unwritten.
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/cloudbank_noc/base
# One ORFS session of the ECO: script, log stem, variables, the log's last line
define eco_session
$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_INPUTS)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null; \
	  grep -q "^$(4)$$" $(FLOW_LOGS)/$(2).log || { echo "flow: session $(2) did not end, see $(FLOW_LOGS)/$(2).log"; exit 1; };
endef
route-eco: route
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum flow/eco.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/extract.tcl flow/layer_rc.tcl $(FLOW_BUILD)/routed.odb \
	  > $(FLOW_STAMPS)/eco.new
	@if cmp -s $(FLOW_STAMPS)/eco.new $(FLOW_STAMPS)/eco.sum && [ -s $(FLOW_RESULTS)/5_route.odb ]; then \
	  echo "flow: eco is up to date"; \
	else \
	  echo "flow: running the ECO on the routed database"; \
	  $(ORFS_CLEAN) clean_finish > /dev/null; \
	  rm -f $(FLOW_STAMPS)/eco.sum $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco1.odb $(FLOW_RESULTS)/5_4_shift.odb; \
	  $(call eco_session,eco_extract,5_4_eco_before,CBN_ECO_DB=5_3_fillcell.odb CBN_ECO_TAG=before,eco_extract: done before) \
	  $(call eco_session,eco,5_4_eco1,CBN_ECO_IN=5_3_fillcell.odb CBN_ECO_SPEF=before CBN_ECO_OUT=5_4_eco1.odb,eco: done) \
	  $(call eco_session,eco_extract,5_4_eco_mid,CBN_ECO_DB=5_4_eco1.odb CBN_ECO_TAG=mid,eco_extract: done mid) \
	  if grep -q "^eco_extract: mid: misses$$" $(FLOW_LOGS)/5_4_eco_mid.log; then \
	    echo "flow: misses after the first ECO round, running a second"; \
	    $(call eco_session,eco,5_4_eco2,CBN_ECO_IN=5_4_eco1.odb CBN_ECO_SPEF=mid CBN_ECO_OUT=5_route.odb,eco: done) \
	  elif grep -q "^eco_extract: mid: clean$$" $(FLOW_LOGS)/5_4_eco_mid.log; then \
	    cp $(FLOW_RESULTS)/5_4_eco1.odb $(FLOW_RESULTS)/5_route.odb; \
	    cp $(FLOW_RESULTS)/5_4_eco1.sdc $(FLOW_RESULTS)/5_route.sdc; \
	  else \
	    echo "flow: no verdict in $(FLOW_LOGS)/5_4_eco_mid.log"; exit 1; \
	  fi; \
	  $(call eco_session,eco_extract,5_4_eco_after,CBN_ECO_DB=5_route.odb CBN_ECO_TAG=after,eco_extract: done after) \
	  $(call eco_session,eco_shift,5_4_eco_shift,CBN_ECO_IN=5_route.odb CBN_ECO_SPEF=after CBN_ECO_OUT=5_4_shift.odb \
	    CBN_MODE=shift CBN_SCAN_FREE=0,eco_shift: done) \
	  cp $(FLOW_RESULTS)/5_4_shift.odb $(FLOW_RESULTS)/5_route.odb; \
	  mv $(FLOW_STAMPS)/eco.new $(FLOW_STAMPS)/eco.sum; \
	fi
	$(call flow_publish,$(FLOW_RESULTS)/5_route.odb,$(FLOW_BUILD)/eco.odb)

# Final database, netlist and GDS, with the reports of the routed block
# ORFS merges the GDS again on every call (its merge depends on a phony check), which rewrites final.gds with a
# new date after sign-off has read it, so ORFS's finishing runs only when the routed database's content
# changed since it last ran, or a finished file is missing.
FINISH_FILES = $(foreach file,6_final.odb 6_final.gds 6_final.v,$(FLOW_RESULTS)/$(file))
finish: route-eco
	$(call flow_restart,finish,$(FLOW_FINISH_INPUTS))
	@sha256sum $(FLOW_RESULTS)/5_route.odb > $(FLOW_STAMPS)/finish_db.new
	@if cmp -s $(FLOW_STAMPS)/finish_db.new $(FLOW_STAMPS)/finish_db.sum && ls $(FINISH_FILES) > /dev/null 2>&1; then \
	  echo "flow: finish is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/finish_db.sum; \
	  $(ORFS_MAKE) finish && mv $(FLOW_STAMPS)/finish_db.new $(FLOW_STAMPS)/finish_db.sum; \
	fi
	$(call flow_publish,$(FLOW_RESULTS)/6_final.odb,$(FLOW_BUILD)/final.odb)
	$(call flow_publish,$(FLOW_RESULTS)/6_final.gds,$(FLOW_BUILD)/final.gds)
	$(call flow_publish,$(FLOW_RESULTS)/6_final.v,$(FLOW_BUILD)/final.v)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/final.checked

$(FLOW_BUILD)/final.checked: $(FLOW_BUILD)/final.odb
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/final.odb CBN_STAGE=final
	@mkdir -p $(FLOW_BUILD)/images
	QT_QPA_PLATFORM=offscreen CBN_ODB=$(abspath $(FLOW_BUILD))/final.odb CBN_IMAGES=$(abspath $(FLOW_BUILD))/images \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/final_images.tcl > $(FLOW_BUILD)/images/final_images.log 2>&1
	touch $@

# The clock report of the final database on a sign-off SPEF of the slow corner (CLOCK_SPEF), against
# release 1.1's port-register means taken with its own sign-off SPEF (run r03)
CLOCK_SPEF ?= $(BUILD)/signoff/full/parasitics/slow_1p08V_125C.spef
clock-report-extracted:
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report_extracted \
	  CBN_ROOT=$(CURDIR) CBN_ODB=$(abspath $(FLOW_BUILD))/final.odb CBN_STAGE=final CBN_SPEF=$(abspath $(CLOCK_SPEF)) \
	  CBN_PORT_INSERTION_EXTRACTED="clk_noc 3.516 clk_host 2.937 pclk 0.749" > /dev/null; \
	  status=$$?; grep "^clock_report" $(FLOW_LOGS)/6_clock_report_extracted.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)
