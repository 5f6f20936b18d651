# ECO revision: the tightened hold uncertainty and transition limit, repaired on the base's final database

ECO_BUILD ?= build/eco
ECO_START ?= build/flow/final.odb
ECO_THREADS ?= 6
ECO_ROUNDS ?= 3
# Margins that every round must keep by the flow's extraction: hold slack in ns, and transition in percent
# of the revision's limit on every net and port (doc/flow.rst, "ECO revision margins")
ECO_HOLD_MARGIN ?= 0.03
ECO_SLEW_MARGIN ?= 10
# Parasitics of the start database, as a pattern with %c for the corner (slow, fast); empty: extract it
ECO_START_SPEF ?=
ECO_INPUTS := $(abspath $(ECO_BUILD))/inputs
ECO_RESULTS := $(ECO_BUILD)/results/ihp-sg13g2/cloudbank_noc/eco
ECO_LOGS := $(ECO_BUILD)/logs/ihp-sg13g2/cloudbank_noc/eco

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_INPUTS)/flow/config.mk FLOW_INPUTS=$(ECO_INPUTS) FLOW_VARIANT=eco \
  WORK_HOME=$(abspath $(ECO_BUILD)) NUM_CORES=$(ECO_THREADS) CBN_SDC=$(ECO_INPUTS)/eco/cloudbank_noc_eco.sdc

# One session: script, log stem, variables, the log's last line, the database that it reads. A session is
# not run again while the content of its scripts (its own, the shared loading, rerouting and extraction),
# its constraints, its database and its variables is the one that its log ended with.
define eco_revision_session
sum=$$( { sha256sum $(ECO_INPUTS)/eco/$(1).tcl $(ECO_INPUTS)/eco/load.tcl $(ECO_INPUTS)/eco/cloudbank_noc_eco.sdc \
	    $(ECO_INPUTS)/constraints/cloudbank_noc.sdc $(ECO_INPUTS)/flow/eco_route.tcl $(ECO_INPUTS)/flow/extract.tcl \
	    $(5) | cut -d' ' -f1; echo "$(3)"; } | sha256sum | cut -d' ' -f1 ); \
	  if [ -s $(ECO_LOGS)/$(2).log ] && [ "$$(cat $(ECO_LOGS)/$(2).sum 2>/dev/null)" = "$$sum" ] \
	     && grep -q "^$(4)$$" $(ECO_LOGS)/$(2).log; then \
	    echo "eco revision: session $(2) is up to date"; \
	  else \
	    rm -f $(ECO_LOGS)/$(2).sum; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_INPUTS)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null || true; \
	    grep -q "^$(4)$$" $(ECO_LOGS)/$(2).log || { echo "eco revision: session $(2) did not end, see $(ECO_LOGS)/$(2).log"; exit 1; }; \
	    echo $$sum > $(ECO_LOGS)/$(2).sum; \
	  fi;
endef

.PHONY: eco eco-revision eco-revision-finish eco-checks eco-views

# The ECO revision from the base's final database, to its own database, netlist and GDS in build/eco
eco: finish
	$(MAKE) --no-print-directory eco-revision ECO_START=$(FLOW_BUILD)/final.odb

# Rounds: extract round N's database, time it in both modes, and stop when both are clean; otherwise
# repair it into round N+1. The last round's database is taken as it is, and its misses are printed.
eco-revision:
	@mkdir -p $(ECO_INPUTS) $(ECO_RESULTS)/spef
	@rsync -rc --delete flow constraints eco $(ECO_INPUTS)/
	@cmp -s $(ECO_START) $(ECO_RESULTS)/eco_0.odb || cp $(ECO_START) $(ECO_RESULTS)/eco_0.odb
	@set -e; round=0; \
	while true; do \
	  echo "eco revision: measuring round $$round"; \
	  if [ $$round -eq 0 ] && [ -n "$(ECO_START_SPEF)" ]; then \
	    for corner in slow fast; do \
	      spef=$$(echo '$(ECO_START_SPEF)' | sed "s/%c/$$corner/"); \
	      cmp -s $$spef $(ECO_RESULTS)/spef/eco_0_$$corner.spef || cp $$spef $(ECO_RESULTS)/spef/eco_0_$$corner.spef; \
	    done; \
	  else \
	    $(call eco_revision_session,extract,eco_$${round}_extract,CBN_ECO_DB=$(abspath $(ECO_RESULTS))/eco_$$round.odb \
	      CBN_ECO_TAG=eco_$$round CBN_ECO_SPEF_DIR=$(abspath $(ECO_RESULTS))/spef,extract: done eco_$$round,$(ECO_RESULTS)/eco_$$round.odb) \
	  fi; \
	  for mode in func shift; do \
	    $(call eco_revision_session,measure,eco_$${round}_measure_$$mode,CBN_MODE=$$mode CBN_SCAN_FREE=0 \
	      CBN_ECO_DB=$(abspath $(ECO_RESULTS))/eco_$$round.odb CBN_ECO_TAG=eco_$$round \
	      CBN_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CBN_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	      CBN_ECO_SPEF=$(abspath $(ECO_RESULTS))/spef/eco_$${round}_%c.spef,measure: done eco_$$round $$mode,$(ECO_RESULTS)/eco_$$round.odb) \
	    grep -E "^measure: eco_$$round $$mode( slow| fast)?:" $(ECO_LOGS)/eco_$${round}_measure_$$mode.log; \
	  done; \
	  if grep -q "^measure: eco_$$round func: clean$$" $(ECO_LOGS)/eco_$${round}_measure_func.log \
	     && grep -q "^measure: eco_$$round shift: clean$$" $(ECO_LOGS)/eco_$${round}_measure_shift.log; then \
	    echo "eco revision: round $$round is clean"; break; \
	  fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    echo "eco revision: misses remain after $(ECO_ROUNDS) rounds, taking round $$round"; break; \
	  fi; \
	  next=$$((round + 1)); \
	  echo "eco revision: repairing round $$round into round $$next"; \
	  $(call eco_revision_session,repair,eco_$${next}_repair,CBN_ECO_IN=$(abspath $(ECO_RESULTS))/eco_$$round.odb \
	    CBN_ECO_SPEF=$(abspath $(ECO_RESULTS))/spef/eco_$${round}_%c.spef CBN_ECO_OUT=eco_$$next.odb \
	    CBN_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CBN_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN),repair: done,$(ECO_RESULTS)/eco_$$round.odb) \
	  grep "^repair: " $(ECO_LOGS)/eco_$${next}_repair.log; \
	  round=$$next; \
	done; \
	echo $$round > $(ECO_RESULTS)/last_round
	@$(MAKE) --no-print-directory eco-revision-finish

# Final database, netlist and GDS of the last round, through the stock finishing report and stream-out
eco-revision-finish:
	@round=$$(cat $(ECO_RESULTS)/last_round); \
	sum=$$(sha256sum $(ECO_RESULTS)/eco_$$round.odb $(ECO_RESULTS)/eco_$$round.sdc | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_BUILD)/final.odb ] && [ -s $(ECO_BUILD)/final.gds ] && [ "$$(cat $(ECO_RESULTS)/finish.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco revision: finishing of round $$round is up to date"; \
	else \
	  rm -f $(ECO_RESULTS)/finish.sum; \
	  cp $(ECO_RESULTS)/eco_$$round.odb $(ECO_RESULTS)/6_1_fill.odb; \
	  cp $(ECO_RESULTS)/eco_$$round.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  $(ECO_ORFS) do-6_report > $(ECO_LOGS)/6_report.out && \
	  $(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.out && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb && \
	  cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds && \
	  echo $$sum > $(ECO_RESULTS)/finish.sum || exit 1; \
	  echo "eco revision: $(ECO_BUILD)/final.odb, final.v and final.gds written"; \
	fi

# Hold buffers under 8% of the standard-cell area, and the macros and power grid as in the start
eco-checks:
	scripts/frozen_layout.sh $(ECO_START) $(ECO_BUILD)/final.odb
	CBN_ODB=$(ECO_BUILD)/final.odb CBN_HOLD_AREA_PCT=8 \
	  openroad -no_init -no_splash -threads 1 -exit scripts/hold_area.tcl

# Hand-off views of the ECO revision, with its own constraints, and the views check on them. Its pin order
# must equal the base's line for line, so the base's view files come first, written only if stale.
ECO_VIEWS := $(BUILD)/eco_views
ECO_VIEWS_INPUTS = $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v eco/cloudbank_noc_eco.sdc \
  constraints/cloudbank_noc.sdc scripts/write_views.tcl mk/views.mk
eco-views: eco
	@$(MAKE) --no-print-directory $(VIEWS)/views.done $(ECO_VIEWS)/views.done
	python3 tests/views/check_views.py $(ECO_VIEWS) cloudbank_noc --same-pins $(VIEWS)
	$(call release_views_check,$(ECO_VIEWS),eco)

$(ECO_VIEWS)/inputs.sum: FORCE
	$(call views_inputs_sum,$@,$(ECO_VIEWS_INPUTS))

$(ECO_VIEWS)/views.done: $(ECO_VIEWS)/inputs.sum
	@rm -f $@
	$(call write_views,$(ECO_BUILD)/final.odb,eco/cloudbank_noc_eco.sdc,$(ECO_VIEWS))
	@touch $@
