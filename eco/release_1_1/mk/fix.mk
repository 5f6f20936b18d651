# Reset-count change: patched sources, their synthesis, and the change on both released revisions

FIX_SRC := $(BUILD)/fix
FIX_THREADS ?= 4
FIX_ROUNDS ?= 2
FIX_BASE_BUILD ?= $(BUILD)/fix_base
FIX_ECO_BUILD ?= $(BUILD)/fix_eco

.PHONY: fix-src fix-synth fix-base fix-eco fix-revision fix-revision-finish fix-bench fix-xprop fix-base-views fix-eco-views

# Patched copy of rtl, model and tb, and its design description
fix-src:
	scripts/fix_sources.sh $(FIX_SRC)

# The patched RTL through the unchanged synthesis script: the reference netlist of the fixed revisions
fix-synth: fix-src
	$(MAKE) --no-print-directory synth FLOW_RTL=$(FIX_SRC)/src/rtl FLOW_BUILD=$(FIX_SRC)/flow FLOW_THREADS=$(FIX_THREADS)

# The bench and the four-state reset check on the patched copy
fix-bench: fix-src
	BENCH_SRC=$(FIX_SRC)/src BENCH_BUILD=$(FIX_SRC)/tb tb/run_bench.sh

fix-xprop: fix-src
	XPROP_RTL=$(FIX_SRC)/src/rtl XPROP_OUT=$(FIX_SRC)/xprop tests/xprop/run_xprop.sh

# The change on the base's final database, measured at the base's limits with the hold and transition margins
# of the ECO revision (doc/flow.rst, "Reset-count change")
fix-base: finish fix-synth
	$(MAKE) --no-print-directory fix-revision FIX_OUT=$(FIX_BASE_BUILD) FIX_START=$(FLOW_BUILD)/final.odb \
	  FIX_SDC=eco/fix/base.sdc

# The change on the ECO revision's final database, at its limits and margins
fix-eco: eco fix-synth
	$(MAKE) --no-print-directory fix-revision FIX_OUT=$(FIX_ECO_BUILD) FIX_START=$(ECO_BUILD)/final.odb \
	  FIX_SDC=eco/cloudbank_noc_eco.sdc

FIX_OUT ?= $(FIX_BASE_BUILD)
FIX_START ?= $(FLOW_BUILD)/final.odb
FIX_SDC ?= eco/fix/base.sdc
FIX_HOLD_MARGIN ?= 0.03
FIX_SLEW_MARGIN ?= 10
FIX_INPUTS = $(abspath $(FIX_OUT))/inputs
FIX_RESULTS = $(FIX_OUT)/results/ihp-sg13g2/cloudbank_noc/fix
FIX_LOGS = $(FIX_OUT)/logs/ihp-sg13g2/cloudbank_noc/fix

FIX_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FIX_INPUTS)/flow/config.mk FLOW_INPUTS=$(FIX_INPUTS) FLOW_VARIANT=fix \
  WORK_HOME=$(abspath $(FIX_OUT)) NUM_CORES=$(FIX_THREADS) CBN_SDC=$(FIX_INPUTS)/$(FIX_SDC)

# One session: script, log stem, variables, the log's last line, the database that it reads. A session is
# not run again while the content of its scripts, constraints, database and variables is the one that its
# log ended with.
define fix_session
sum=$$( { sha256sum $(FIX_INPUTS)/eco/$(1).tcl $(FIX_INPUTS)/eco/load.tcl $(FIX_INPUTS)/$(FIX_SDC) \
	    $(FIX_INPUTS)/constraints/cloudbank_noc.sdc $(FIX_INPUTS)/eco/cloudbank_noc_eco.sdc \
	    $(FIX_INPUTS)/flow/eco_route.tcl $(FIX_INPUTS)/flow/extract.tcl $(5) | cut -d' ' -f1; echo "$(3)"; } \
	    | sha256sum | cut -d' ' -f1 ); \
	  if [ -s $(FIX_LOGS)/$(2).log ] && [ "$$(cat $(FIX_LOGS)/$(2).sum 2>/dev/null)" = "$$sum" ] \
	     && grep -q "^$(4)$$" $(FIX_LOGS)/$(2).log; then \
	    echo "fix: session $(2) is up to date"; \
	  else \
	    rm -f $(FIX_LOGS)/$(2).sum; \
	    $(FIX_ORFS) run RUN_SCRIPT=$(FIX_INPUTS)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null || true; \
	    grep -q "^$(4)$$" $(FIX_LOGS)/$(2).log || { echo "fix: session $(2) did not end, see $(FIX_LOGS)/$(2).log"; exit 1; }; \
	    echo $$sum > $(FIX_LOGS)/$(2).sum; \
	  fi;
endef

# Measure the start, apply the change, then measure each round and repair the change's own nets and paths
# while they miss. The start's figures are printed beside the change's for the record.
fix-revision:
	@mkdir -p $(FIX_INPUTS) $(FIX_RESULTS)/spef
	@rsync -rc --delete flow constraints eco $(FIX_INPUTS)/
	@cmp -s $(FIX_START) $(FIX_RESULTS)/fix_0.odb || cp $(FIX_START) $(FIX_RESULTS)/fix_0.odb
	@rm -f $(FIX_RESULTS)/last_round
	@set -e; \
	$(call fix_session,fix/apply,fix_1_apply,CBN_ECO_IN=$(abspath $(FIX_RESULTS))/fix_0.odb CBN_ECO_OUT=fix_1.odb,fix: done,$(FIX_RESULTS)/fix_0.odb) \
	grep "^fix: " $(FIX_LOGS)/fix_1_apply.log | grep -v "moved from"; \
	for round in 0 1 2 3; do \
	  [ -s $(FIX_RESULTS)/fix_$$round.odb ] || break; \
	  [ $$round -eq 0 ] || [ -s $(FIX_RESULTS)/fix_$${round}_nets.txt ] || break; \
	  $(call fix_session,extract,fix_$${round}_extract,CBN_ECO_DB=$(abspath $(FIX_RESULTS))/fix_$$round.odb \
	    CBN_ECO_TAG=fix_$$round CBN_ECO_SPEF_DIR=$(abspath $(FIX_RESULTS))/spef,extract: done fix_$$round,$(FIX_RESULTS)/fix_$$round.odb) \
	  nets=""; [ $$round -eq 0 ] || nets=$(abspath $(FIX_RESULTS))/fix_1_nets.txt; \
	  for mode in func shift; do \
	    $(call fix_session,measure,fix_$${round}_measure_$$mode,CBN_MODE=$$mode CBN_SCAN_FREE=0 \
	      CBN_ECO_DB=$(abspath $(FIX_RESULTS))/fix_$$round.odb CBN_ECO_TAG=fix_$$round CBN_FIX_NETS=$$nets \
	      CBN_ECO_HOLD_MARGIN=$(FIX_HOLD_MARGIN) CBN_ECO_SLEW_MARGIN=$(FIX_SLEW_MARGIN) \
	      CBN_ECO_SPEF=$(abspath $(FIX_RESULTS))/spef/fix_$${round}_%c.spef,measure: done fix_$$round $$mode,$(FIX_RESULTS)/fix_$$round.odb) \
	    grep -E "^measure: fix_$$round $$mode( slow| fast| fix)?:" $(FIX_LOGS)/fix_$${round}_measure_$$mode.log; \
	  done; \
	  [ $$round -gt 0 ] || continue; \
	  if grep -q "^measure: fix_$$round func fix: clean$$" $(FIX_LOGS)/fix_$${round}_measure_func.log \
	     && grep -q "^measure: fix_$$round shift fix: clean$$" $(FIX_LOGS)/fix_$${round}_measure_shift.log; then \
	    echo "fix: round $$round is clean"; echo $$round > $(FIX_RESULTS)/last_round; break; \
	  fi; \
	  if [ $$round -gt $(FIX_ROUNDS) ]; then \
	    echo "fix: misses remain after $(FIX_ROUNDS) repairs, taking round $$round"; echo $$round > $(FIX_RESULTS)/last_round; break; \
	  fi; \
	  next=$$((round + 1)); \
	  echo "fix: repairing the change's nets of round $$round into round $$next"; \
	  $(call fix_session,fix/repair,fix_$${next}_repair,CBN_ECO_IN=$(abspath $(FIX_RESULTS))/fix_$$round.odb \
	    CBN_ECO_SPEF=$(abspath $(FIX_RESULTS))/spef/fix_$${round}_%c.spef CBN_ECO_OUT=fix_$$next.odb \
	    CBN_FIX_NETS=$(abspath $(FIX_RESULTS))/fix_1_nets.txt \
	    CBN_ECO_HOLD_MARGIN=$(FIX_HOLD_MARGIN) CBN_ECO_SLEW_MARGIN=$(FIX_SLEW_MARGIN),repair: done,$(FIX_RESULTS)/fix_$$round.odb) \
	  grep "^repair: " $(FIX_LOGS)/fix_$${next}_repair.log; \
	  cp $(FIX_RESULTS)/fix_1_nets.txt $(FIX_RESULTS)/fix_$${next}_nets.txt; \
	done
	@$(MAKE) --no-print-directory fix-revision-finish

# Final database, netlist and GDS of the last round, through the stock finishing report and stream-out
fix-revision-finish:
	@round=$$(cat $(FIX_RESULTS)/last_round); \
	sum=$$(sha256sum $(FIX_RESULTS)/fix_$$round.odb $(FIX_RESULTS)/fix_$$round.sdc | sha256sum | cut -d' ' -f1); \
	if [ -s $(FIX_OUT)/final.odb ] && [ -s $(FIX_OUT)/final.gds ] && [ "$$(cat $(FIX_RESULTS)/finish.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "fix: finishing of round $$round is up to date"; \
	else \
	  rm -f $(FIX_RESULTS)/finish.sum; \
	  cp $(FIX_RESULTS)/fix_$$round.odb $(FIX_RESULTS)/6_1_fill.odb; \
	  cp $(FIX_RESULTS)/fix_$$round.sdc $(FIX_RESULTS)/6_1_fill.sdc; \
	  $(FIX_ORFS) do-6_report > $(FIX_LOGS)/6_report.out && \
	  $(FIX_ORFS) do-gds > $(FIX_LOGS)/6_gds.out && \
	  cp $(FIX_RESULTS)/6_final.odb $(FIX_OUT)/final.odb && \
	  cp $(FIX_RESULTS)/6_final.v $(FIX_OUT)/final.v && \
	  cp $(FIX_RESULTS)/6_final.gds $(FIX_OUT)/final.gds && \
	  echo $$sum > $(FIX_RESULTS)/finish.sum || exit 1; \
	  echo "fix: $(FIX_OUT)/final.odb, final.v and final.gds written"; \
	fi

# Hand-off views of the fixed revisions, with their LEF and pin order compared with release 1.0.1's and the
# Liberty arcs that moved listed (arcs_CORNER.txt)
FIX_BASE_VIEWS := $(BUILD)/fix_base_views
FIX_ECO_VIEWS := $(BUILD)/fix_eco_views
FIX_BASE_VIEWS_INPUTS = $(FIX_BASE_BUILD)/final.odb $(FIX_BASE_BUILD)/final.gds $(FIX_BASE_BUILD)/final.v \
  constraints/cloudbank_noc.sdc scripts/write_views.tcl mk/views.mk
FIX_ECO_VIEWS_INPUTS = $(FIX_ECO_BUILD)/final.odb $(FIX_ECO_BUILD)/final.gds $(FIX_ECO_BUILD)/final.v \
  eco/cloudbank_noc_eco.sdc constraints/cloudbank_noc.sdc scripts/write_views.tcl mk/views.mk

# views of one fixed revision against its release 1.0.1 views: folder, 1.0.1 folder
define fix_views_check
	python3 tests/views/check_views.py $(1) cloudbank_noc --same-pins $(2)
	cmp $(2)/cloudbank_noc.lef $(1)/cloudbank_noc.lef
	@echo "fix views: $(1)/cloudbank_noc.lef equals $(2)/cloudbank_noc.lef"
	@for corner in slow typ fast; do \
	  scripts/liberty_arcs.py $(2)/cloudbank_noc_$$corner.lib $(1)/cloudbank_noc_$$corner.lib > $(1)/arcs_$$corner.txt \
	    || { cat $(1)/arcs_$$corner.txt; exit 1; }; \
	  echo "fix views: $$corner: $$(grep -m1 'moved' $(1)/arcs_$$corner.txt)"; \
	done
endef

fix-base-views: fix-base views
	@$(MAKE) --no-print-directory $(FIX_BASE_VIEWS)/views.done
	$(call fix_views_check,$(FIX_BASE_VIEWS),$(VIEWS))

fix-eco-views: fix-eco eco-views
	@$(MAKE) --no-print-directory $(FIX_ECO_VIEWS)/views.done
	$(call fix_views_check,$(FIX_ECO_VIEWS),$(ECO_VIEWS))

$(FIX_BASE_VIEWS)/inputs.sum: FORCE
	$(call views_inputs_sum,$@,$(FIX_BASE_VIEWS_INPUTS))

$(FIX_BASE_VIEWS)/views.done: $(FIX_BASE_VIEWS)/inputs.sum
	@rm -f $@
	$(call write_views,$(FIX_BASE_BUILD)/final.odb,constraints/cloudbank_noc.sdc,$(FIX_BASE_VIEWS))
	@touch $@

$(FIX_ECO_VIEWS)/inputs.sum: FORCE
	$(call views_inputs_sum,$@,$(FIX_ECO_VIEWS_INPUTS))

$(FIX_ECO_VIEWS)/views.done: $(FIX_ECO_VIEWS)/inputs.sum
	@rm -f $@
	$(call write_views,$(FIX_ECO_BUILD)/final.odb,eco/cloudbank_noc_eco.sdc,$(FIX_ECO_VIEWS))
	@touch $@
