# Synthesis settings

export VERILOG_FILES = $(FLOW_INPUTS)/rtl/cbn_pkg.sv \
                       $(filter-out %/cbn_pkg.sv,$(wildcard $(FLOW_INPUTS)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_INPUTS)/constraints/cloudbank_noc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Keep the module hierarchy through mapping, then flatten in OpenROAD
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Skip the generic ABC pass inside synth: it folds the time base's Kogge-Stone adder into a
# 94-cell carry chain before the mapping ABC pass sees it
export SYNTH_ARGS = -noabc
