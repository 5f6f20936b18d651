# Scan shift simulation of the final netlist

SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/ihp-sg13g2/cloudbank_noc/base/scan_chains.txt
SCAN_SIM_BUILD ?= $(BUILD)/scan_sim

.PHONY: scan-sim scan-cut

# shift a pattern through the eight chains
scan-sim:
	tests/scan/run_scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_BUILD)

# the same netlist with one link cut, which the simulation must catch
scan-cut:
	tests/cases/scan_cut_link.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

.PHONY: scan-func scan-func-control

# scan_in is ignored in func: two copies of the final netlist, one with random scan_in, end equal
scan-func:
	tests/scan/run_scan_func.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_func

# the same bench with scan_in loaded in one copy, which it must catch
scan-func-control:
	tests/scan/run_scan_func.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_func_control --control
