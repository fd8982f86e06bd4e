# design
export DESIGN_NAME = trig_tile
export PLATFORM = asap7
export RTL_FILES = $(wildcard $(addprefix rtl/,clock_gate.v carry_save_level.v last_mark_prefix.v tile_config.v \
                     poly_filter.v sample_scale.v level_compare.v trig_qualifier.v trig_tile.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/trig_tile.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export MODE_SDC_FILES = constraints/trig_tile.func.sdc constraints/trig_tile.shift.sdc

# threads and corner
export NUM_CORES = 4
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# synthesis
export SYNTH_VT = $(ASAP7_USE_VT)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
export SYNTH_PARAMETERS =
export SYNTH_NETLIST_FILES = build/trig_tile/synth.v

# floorplan
export TILE_UTILIZATION = 58
export TILE_ROWS = 156
export PRE_FLOORPLAN_TCL = flow/trig_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/trig_tile/scan_swap.tcl
export IO_CONSTRAINTS = flow/trig_tile/pins.tcl
export PDN_TCL = flow/trig_tile/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/trig_tile/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/trig_tile/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/trig_tile/detail_place.tcl
export SCAN_CHAIN_LIMIT = 300
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 16

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/trig_tile/clock_tree.tcl
