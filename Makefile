# Cloudbank-NOC build

SHELL := /bin/bash
DESIGN := cloudbank_noc
CONFIG := signoff/$(DESIGN).toml
BUILD := build

.PHONY: all ci ci-signoff ci-flow bench early early-ci xprop apb-reset load-rates views-cases scan-inputs-cases layer-rc-cases eco-checks-cases liberty-arcs-cases load-rates-cases power-feeds power-feeds-check signoff signoff-base-revision signoff-eco-revision signoff-base clean

all: views scan-sim scan-func

# unit fragments
include mk/model.mk
include mk/flow.mk
include mk/scan.mk
include mk/views.mk
include mk/eco_revision.mk
include mk/power.mk

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# four-state reset check
xprop:
	tests/xprop/run_xprop.sh

# APB access cut by a skewed NoC reset
apb-reset:
	tests/apb_reset/run_apb_reset.sh

# register load rates of the workload on the RTL
load-rates:
	LOAD_RATES_BUILD=$(BUILD)/load_rates scripts/load_rates.sh

# the load-rate computation, on a small known dump and a broken one
load-rates-cases:
	tests/cases/load_rates_cases.sh

# the hand-off views check, on a small consistent set and on broken copies of it
views-cases:
	tests/cases/views_cases.sh

# the scan input structure check, on a good and a bad small netlist
scan-inputs-cases:
	tests/cases/scan_inputs_cases.sh

# the layer RC fit, on exact figures and on broken copies
layer-rc-cases:
	tests/cases/layer_rc_cases.sh

# the ECO revision's hold area and frozen layout checks, on small good and broken databases
eco-checks-cases:
	tests/cases/eco_checks_cases.sh

# the Liberty arc comparison of the fixed revisions' views, on small equal, moved and broken models
liberty-arcs-cases:
	tests/cases/liberty_arcs_cases.sh

# IR feed points of both sign-off configurations, on the fixed core of flow/floorplan.mk (4,611.84 x 1,152.90 um
# inside margins of 4.8 and 7.56 um)
POWER_FEEDS ?= signoff/cloudbank_noc.power.toml
POWER_CORE := $(shell sed -n 's/^export CBN_CORE = //p' flow/floorplan.mk)
power-feeds:
	scripts/power_feeds.py --core $(POWER_CORE) --out $(POWER_FEEDS)

# the committed feed points against a fresh generation
power-feeds-check:
	scripts/power_feeds.py --core $(POWER_CORE) --check $(POWER_FEEDS)

# constraints and placement judged before routing
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

# continuous integration: sign-off's function checks beside the flow through placement
ci:
	$(MAKE) -j3 ci-signoff ci-flow

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci

ci-flow: xprop apb-reset views-cases scan-inputs-cases layer-rc-cases eco-checks-cases liberty-arcs-cases load-rates-cases power-cases \
  power-feeds-check early-ci

# constraints and the legalized global placement, as continuous integration judges them
early-ci: place-ci
	signoff run $(CONFIG) --early $(BUILD)/flow/global_placed.odb --out $(BUILD)/signoff/early-ci

# Sign-off of both revisions: the base from the RTL through the flow, and the ECO revision from the base's
# final database. The ECO revision and the base's views and sign-off both start from the base's final
# database, so they run side by side (ECO_THREADS beside sign-off's own), and the base is signed off while
# the ECO revision is still being built. Each revision's sign-off and own checks end in a verdict
# (scripts/signoff_revisions.sh), and the last step fails unless both are signed off. SIGNOFF_ARGS goes to
# each signoff run, e.g. SIGNOFF_ARGS="-j 8 --record".
SIGNOFF_ARGS ?= -j 8
signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory -j2 eco signoff-base-revision
	$(MAKE) --no-print-directory signoff-eco-revision
	scripts/signoff_revisions.sh --verdicts $(BUILD) base eco

# one revision's views, sign-off and own checks; the verdict is judged by make signoff
signoff-base-revision: all
	-scripts/signoff_revisions.sh $(BUILD) base -- $(SIGNOFF_ARGS)

signoff-eco-revision: eco-views
	-ECO_BUILD=$(ECO_BUILD) scripts/signoff_revisions.sh $(BUILD) eco -- $(SIGNOFF_ARGS)

# whole sign-off of the base revision alone, on what is built
signoff-base:
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
