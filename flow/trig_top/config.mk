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

# Repairs see setup at SS and hold at FF in one session, the macros by their views at each.
export CORNERS = slow fast

# macros: the placed tile's abstract and the SRAM
export TILE_VIEWS ?= build/trig_tile/views
export SRAM = fakeram7_64x256
export ADDITIONAL_LEFS = $(TILE_VIEWS)/trig_tile.lef $(FLOW_HOME)/platforms/asap7/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/trig_tile_SS.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/trig_tile_FF.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM).lib

# synthesis
export SYNTH_VT = $(ASAP7_USE_VT)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*
export SYNTH_MACRO_LIBS = $(ADDITIONAL_LIBS)
export SYNTH_MACRO_LEFS = $(ADDITIONAL_LEFS)
export SYNTH_KEEP_MODULES =
export SYNTH_PARAMETERS =
export SYNTH_NETLIST_FILES = build/trig_top/synth.v
# as in the tile: synthesis at 888.9 ps and the repairs close the paths that miss at 800 ps.
# Synthesized at 800 ps, u_config.g_channel[1].refine_q[14] drove 17 loads (run 036).
export SYNTH_CLOCK_PERIOD = 888.9

# floorplan
export TOP_UTILIZATION = 52
# release 1.2's die width, which the chip team's floorplan holds
export TOP_DIE_WIDTH = 197.694
export PORT_COLUMN_WIDTH = 3.0
export SRAM_GAP = 0.5
export MACRO_ROWS_HALO_X = 0.54
# placement keep-out between the strip and the SRAM halo, for the escapes of the SRAM pins
export SRAM_PIN_KEEPOUT = 0.54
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
# Sign-off's extracted wires read slews up to 8% over the estimates that the repairs go by.
export SLEW_MARGIN = 15
export BUFFER_PORTS_ARGS = -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/trig_top/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/trig_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/trig_top/detail_place.tcl
export SCAN_CHAIN_LIMIT = 300
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 16

# clock tree
# The trunk and ladders are built by PRE_CTS_TCL, and the tree builder works below them alone.
export PRE_CTS_TCL = flow/trig_top/clock_setup.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_LADDER_BUFFER = BUFx4_ASAP7_75t_L
# A top laid out anew reached its rows' drivers 6 to 7 ps earlier than release 1.2's at SS, and
# the neighbours stay matched to release 1.2's arrival. The row buffers are one size down, which
# adds about 10 ps at SS and 6 ps at FF for their load. A buffer ahead of the trunk's root added
# 27 ps.
export CLOCK_ROW_BUFFER = BUFx8_ASAP7_75t_L
# register heads of rows that land more than this off their target are tried one size down
export CLOCK_HEAD_TRIM = 5
export CLOCK_HEAD_SLOW_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_LADDER_STEPS = 8
export SRAM_CLOCK_LEAD = 40
# each SRAM's clock gate, beside its clock pin and clear of the halo and pin keep-out
export SRAM_GATE_CELL = ICGx2_ASAP7_75t_L
export SRAM_GATE_SPACE = 1.5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/trig_top/clock_tree.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export FASTROUTE_TCL = flow/trig_top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = flow/trig_top/global_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/trig_top/detail_route.tcl
# markers above which their nets are not routed again one by one
export ROUTE_REPAIR_MARKERS = 200

# power recovery on the routed top
export POWER_ECO_SETUP_MARGIN = 10

# final
export ADDITIONAL_GDS = $(abspath build/trig_top/trig_tile_merge.gds)
export PRE_FINAL_REPORT_TCL = flow/trig_top/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/trig_top/final_timing.tcl
