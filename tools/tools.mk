# synthesis
SYNTH_EXE = /usr/local/bin/gatesyn
SYNTH_SCRIPT_FILE = tools/synth.tcl
export SYNTH_EFFORT ?= high
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# place and route, through the stock flow
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# clock tree
# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS replaces the stock options.
CTS_TOOL_ARGS = $(strip $(if $(CTS_BUF_LIST),-buf_list {$(CTS_BUF_LIST)}) \
                        $(if $(CTS_MAX_SKEW),-max_skew $(CTS_MAX_SKEW)) \
                        $(if $(CTS_MAX_SLEW),-max_slew $(CTS_MAX_SLEW)) \
                        $(if $(CTS_LEAF_BUFFER),-sink_clustering_buffer $(CTS_LEAF_BUFFER)) \
                        $(if $(filter 1,$(CTS_BALANCED)),-no_timing))
ORFS_TOOL_ARGS += $(if $(CTS_TOOL_ARGS),CTS_ARGS='$(CTS_TOOL_ARGS)')
