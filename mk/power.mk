# Workload power estimate and breakdown

POWER_ODB ?= $(FLOW_BUILD)/final.odb
POWER_NETLIST ?= $(FLOW_BUILD)/final.v
POWER_SPEF ?=
POWER_OUT ?= $(BUILD)/power
POWER_TITLE ?= $(notdir $(abspath $(dir $(POWER_ODB))))

POWER_RUN = openroad -no_init -no_splash -threads 4 -exit
POWER_SAIF = $(POWER_OUT)/activity/activity.saif
POWER_INSTANCES = $(POWER_OUT)/estimate/instances.tsv
POWER_TREE = $(POWER_OUT)/tree/clock_tree.tsv

.PHONY: power power-activity power-estimate power-tree power-breakdown power-cases

# estimate, clock tree table and breakdown of POWER_ODB under the workload
power: power-breakdown

# gate-level workload activity of POWER_NETLIST
power-activity: $(POWER_SAIF)

$(POWER_SAIF): $(POWER_NETLIST) scripts/workload_activity.sh
	scripts/workload_activity.sh $(POWER_NETLIST) $(POWER_OUT)/activity

# power of POWER_ODB with that activity, on POWER_SPEF or placement parasitics
power-estimate: $(POWER_INSTANCES)

$(POWER_INSTANCES): $(POWER_SAIF) $(POWER_ODB) $(POWER_SPEF) scripts/power_estimate.tcl
	@mkdir -p $(POWER_OUT)/estimate
	set -o pipefail; CBN_ODB=$(abspath $(POWER_ODB)) CBN_SAIF=$(abspath $(POWER_SAIF)) \
	  CBN_OUT=$(abspath $(POWER_OUT))/estimate $(if $(POWER_SPEF),CBN_SPEF=$(abspath $(POWER_SPEF))) \
	  $(POWER_RUN) scripts/power_estimate.tcl 2>&1 | tee $(POWER_OUT)/estimate/estimate.log

# clock network of POWER_ODB, one row per cell
power-tree: $(POWER_TREE)

$(POWER_TREE): $(POWER_ODB) $(POWER_SPEF) scripts/clock_tree_table.tcl
	@mkdir -p $(POWER_OUT)/tree
	set -o pipefail; CBN_ODB=$(abspath $(POWER_ODB)) CBN_OUT=$(abspath $(POWER_OUT))/tree \
	  $(if $(POWER_SPEF),CBN_SPEF=$(abspath $(POWER_SPEF))) \
	  $(POWER_RUN) scripts/clock_tree_table.tcl 2>&1 | tee $(POWER_OUT)/tree/tree.log

# tables by kind, unit and tree level
power-breakdown: $(POWER_INSTANCES) $(POWER_TREE)
	python3 scripts/power_breakdown.py $(POWER_INSTANCES) $(POWER_TREE) \
	  --report $(POWER_OUT)/estimate/power.json --title "$(POWER_TITLE), estimate" \
	  --json $(POWER_OUT)/breakdown.json > $(POWER_OUT)/breakdown.rst
	cat $(POWER_OUT)/breakdown.rst

# the breakdown's checks on a small good pair and on broken copies
power-cases:
	tests/cases/power_cases.sh
