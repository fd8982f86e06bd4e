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

# Repairs see setup at SS and hold at FF in one session. Hold is repaired 10 ps past its
# limit, because timing across the hierarchy reads hold inside a tile a few ps worse.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# synthesis
export SYNTH_VT = $(ASAP7_USE_VT)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
export SYNTH_PARAMETERS =
export SYNTH_NETLIST_FILES = build/trig_tile/synth.v
# Synthesis aims at 888.9 ps, release 2.0's period, and the layout's repairs close the last 89 ps on
# the paths that miss at 800 ps. Synthesis at 800 ps spent size on every cone near the period, and
# the tile drew 9.80 mW on the workload against 9.71 mW this way (runs 035 and 036).
export SYNTH_CLOCK_PERIOD = 888.9

# floorplan
export TILE_UTILIZATION = 58
export TILE_ROWS = 156
# release 2.0's outline, which the top's floorplan and the pin orders hold
export TILE_DIE_WIDTH = 145.530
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
export PRE_CTS_TCL = flow/trig_tile/clock_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# At 800 ps the tree builder filled leaves up to 64 registers and drove them with BUFx12 and
# BUFx16f, which took 0.21 mW a tile more than release 2.0's tree. Leaves of BUFx4, as release
# 2.0's were, bring the tree back to about its size.
export CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
# A balanced tree, built without regard to the data paths. The builder's tree with skew on purpose
# took 226 buffers against 192 and 0.06 mW a tile more, and the repairs close every stage without
# it (run 035).
export CTS_BALANCED = 1
# Skew is held to half the tile's 80 ps, so that the port registers stay within 5% of the period
# of the mean arrival. The slew aim at SS keeps the clock pins under 60 ps at TT.
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/trig_tile/clock_tree.tcl
# Cells are downsized after the tree only where 30 ps of setup slack stays, to leave room for the
# routed wires.
export DOWNSIZE_SETUP_MARGIN = 30

# routing
export POST_GLOBAL_ROUTE_TCL = flow/trig_tile/global_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/trig_tile/detail_route.tcl

# power recovery on the routed tile
export POWER_ECO_SETUP_MARGIN = 10

# final
export POST_FINAL_REPORT_TCL = flow/trig_tile/final_report.tcl
