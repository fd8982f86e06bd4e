# design
export DESIGN_NAME = trig_top
export PLATFORM = asap7
export RTL_FILES = $(wildcard $(addprefix rtl/,trig_top.v hit_qualify.v recon_store.v hit_refine.v \
                     reg_port.v top_config.v sram_64x256.v sync_cell.v reset_sync.v clock_gate.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/trig_top.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export MODE_SDC_FILES = constraints/trig_top.func.sdc constraints/trig_top.shift.sdc

# threads and corner
export NUM_CORES = 4
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros: the placed tile's abstract and the SRAM
export TILE_VIEWS ?= build/trig_tile/views
export SRAM = fakeram7_64x256
export ADDITIONAL_LEFS = $(TILE_VIEWS)/trig_tile.lef $(FLOW_HOME)/platforms/asap7/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/trig_tile_SS.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM).lib

# synthesis
export SYNTH_VT = $(ASAP7_USE_VT)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*
export SYNTH_MACRO_LIBS = $(ADDITIONAL_LIBS)
export SYNTH_MACRO_LEFS = $(ADDITIONAL_LEFS)
export SYNTH_KEEP_MODULES =
export SYNTH_PARAMETERS =
export SYNTH_NETLIST_FILES = build/trig_top/synth.v

# floorplan
export TOP_UTILIZATION = 52
export PORT_COLUMN_WIDTH = 3.0
export SRAM_GAP = 0.5
export MACRO_ROWS_HALO_X = 0.54
# the halos are hard blockages of their own, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
# over half a tile channel, so that no row is left between the tiles
export MACRO_ROWS_HALO_Y = 3.0
export PRE_FLOORPLAN_TCL = flow/trig_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/trig_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/trig_top/macros.tcl
export PDN_TCL = flow/trig_top/pdn.tcl
# pins after the grid, so that the east ones keep clear of its M6 straps
export POST_PDN_TCL = flow/trig_top/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.70
export DONT_BUFFER_PORTS = 1
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/trig_top/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/trig_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/trig_top/detail_place.tcl
export SCAN_CHAIN_LIMIT = 300
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 16

# final report
export PRE_FINAL_REPORT_TCL = flow/trig_top/final_report.tcl
