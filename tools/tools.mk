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
