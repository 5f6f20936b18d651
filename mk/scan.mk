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
