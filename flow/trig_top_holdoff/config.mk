# The delivered top: release 1.0's routed top with the holdoff ECO of eco.mk. Every setting is
# release 1.0's, and only the sources and the files of this build differ.
include flow/trig_top/config.mk

export LEVEL_BASE = trig_top
export ECO_NAME = holdoff

# the patched copy of the sources
export ECO_SOURCE = build/trig_top_holdoff/source
export RTL_FILES = $(addprefix $(ECO_SOURCE)/rtl/,trig_top.v hit_qualify.v recon_store.v hit_refine.v \
                     reg_port.v top_config.v sram_64x256.v sync_cell.v reset_sync.v clock_gate.v)
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_NETLIST_FILES = build/trig_top_holdoff/synth.v

export ADDITIONAL_GDS = $(abspath build/trig_top_holdoff/trig_tile_merge.gds)
