# Cloudbank-NOC flow settings

# FLOW_INPUTS is the run-time copy of rtl/, flow/ and constraints/ under build/flow/inputs
export DESIGN_NAME = cloudbank_noc
export DESIGN_NICKNAME = cloudbank_noc
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Pair the cells' fast corner (1.32 V, -40 C) with the SRAMs' fast view at -55 C, because the kit
# ships no SRAM view at the cells' temperature. SRAM hold figures at that corner are estimates.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Time the scan paths with the functional ones, so that repair fixes their hold too (scan_en free)
export CBN_SCAN_FREE = 1

# Layer RC of the parasitic estimates, fitted by scripts/fit_layer_rc.py to the sign-off extraction of
# a routed database, at each corner's capacitance spread; the platform's figures gave Metal5 less than
# half the extracted capacitance and every metal about six times its resistance
export LAYER_PARASITICS_FILE = $(FLOW_INPUTS)/flow/layer_rc.tcl

# repair_design aims 20% inside the slew and capacitance limits: the fitted estimate still misses single
# nets' extracted capacitance by 9% on average, and sign-off judges every pin (run f02 ended with 206
# slew and 76 capacitance misses at the slow corner)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Leave out the stock metrics reports, which take minutes a stage at this size;
# scripts/place_timing.tcl reports the placed timing
export SKIP_REPORT_METRICS = 1

include $(FLOW_INPUTS)/flow/synth.mk
include $(FLOW_INPUTS)/flow/floorplan.mk
include $(FLOW_INPUTS)/flow/place.mk
include $(FLOW_INPUTS)/flow/cts.mk
include $(FLOW_INPUTS)/flow/route.mk
include $(FLOW_INPUTS)/flow/finish.mk
