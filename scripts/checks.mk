STAGE ?= gplace
TILE_STAGE ?= $(STAGE)
TILE_BUILD_DIR ?= build/trig_tile
CHECKS_DIR = build/checks/$(LEVEL)
CHECK_TOOL ?= openroad
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_DESIGN = $(if $(filter synth,$(STAGE)),$(BUILD_DIR)/synth.v,$(BUILD_DIR)/$(STAGE).def)
CHECK_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_FILE=$(CHECK_DESIGN) STAGE=$(STAGE)

# a design parameter as synthesis gets it: from SYNTH_PARAMETERS, or else the RTL's default
design_parameter = $(or $(shell set -- $(SYNTH_PARAMETERS); while [ $$# -ge 2 ]; do [ "$$1" = $(1) ] && echo $$2; shift 2; done), \
                        $(shell sed -n 's/^ *parameter *$(1) *= *\([0-9][0-9]*\).*/\1/p' $(2) | head -1))

# targets
FANOUT_LIMIT = 16
RESET_PORTS = rst_n reg_rst_n
SLVT_LIMIT = 28
UTILIZATION_trig_tile = 58
UTILIZATION_trig_top = 52
UTILIZATION_TOLERANCE = 2
STAGE_FRACTION = 0.6
ROUTING_LAYER_LIMIT_trig_tile = M6
ROUTING_LAYER_LIMIT_trig_top = M7
CHANNEL_LIMIT = 10

# coarse path of each level
LATENCY_FROM_trig_tile = band_valid band_data*
LATENCY_TO_trig_tile = hit_valid* hit_index*
LATENCY_LIMIT_trig_tile = 10
LATENCY_FROM_trig_top = trig_tile/hit_valid* trig_tile/hit_index*
LATENCY_TO_trig_top = trig_valid* trig_time*
LATENCY_LIMIT_trig_top = 20
LATENCY_FEED_trig_top = trig_tile/band_*
LATENCY_FEED_FROM_trig_top = band_valid* band_data*
BLOCK_LATENCY_LIMIT = 20

# pins, keep-outs and macros
WEST_PINS_trig_tile = band_* scan_in* scan_out*
WEST_PINS_trig_top = band_*
UPPER_EAST_PINS_trig_top = recon_*
MIDDLE_EAST_PINS_trig_top = clk
KEEPOUT_COLUMNS_trig_top = trig_tile $(SRAM)
MACRO_ORIENTS_trig_top = trig_tile {R0 MX} $(SRAM) {R0 MX}
WEST_PIN_MACROS_trig_top = $(SRAM)

# The top's chain ports serve each of the eight tiles' chains, its own clk chains and one reg_clk chain.
SCAN_CHAINS_trig_tile = $(call design_parameter,SCAN_CHAINS,rtl/trig_tile.v)
SCAN_CHAINS_trig_top = $(shell echo $$((8 * $(call design_parameter,TILE_CHAINS,rtl/trig_top.v) + \
                                        $(call design_parameter,CORE_CHAINS,rtl/trig_top.v) + 1)))

CHECKS_trig_tile = check-fanout check-latency check-stage check-floorplan check-slvt
CHECKS_trig_top = check-fanout check-latency check-floorplan check-slvt

.PHONY: checks check-fanout check-latency check-stage check-util check-slvt check-floorplan

# The tool's own output goes to a log; the report is printed, or the log's end when no report came.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@REPORT_FILE=$(CHECKS_DIR)/$(1)_$(STAGE).rpt $(CHECK_SETTINGS) $(2) \
	    $(CHECK_TOOL) -exit -no_init -no_splash -threads 4 scripts/$(1).tcl > $(CHECKS_DIR)/$(1)_$(STAGE).log 2>&1; \
	status=$$?; \
	if grep -q '^\(PASS\|FAIL\|REPORT\) ' $(CHECKS_DIR)/$(1)_$(STAGE).rpt 2>/dev/null; then \
	    cat $(CHECKS_DIR)/$(1)_$(STAGE).rpt; \
	else \
	    tail -5 $(CHECKS_DIR)/$(1)_$(STAGE).log; echo "FAIL $(1) $(LEVEL): no result, see $(CHECKS_DIR)/$(1)_$(STAGE).log"; status=1; \
	fi; \
	exit $$status
endef

checks:
	@status=0; \
	for check in $(CHECKS_$(BASE_LEVEL)); do \
	    $(CHECK_MAKE) $$check LEVEL=$(LEVEL) STAGE=$(STAGE) || status=1; \
	done; \
	exit $$status

check-fanout:
	$(call run_check,fanout,FANOUT_LIMIT=$(FANOUT_LIMIT) RESET_PORTS='$(RESET_PORTS)')

ifeq ($(BASE_LEVEL),trig_top)
# the tile's check runs without any setting of this level
check-latency:
	@env $(addprefix -u ,$(CONFIG_VARIABLES)) $(CHECK_MAKE) check-latency LEVEL=trig_tile STAGE=$(TILE_STAGE) BUILD_DIR=$(TILE_BUILD_DIR)
	$(call run_check,latency,LATENCY_FROM='$(LATENCY_FROM_trig_top)' LATENCY_TO='$(LATENCY_TO_trig_top)' \
	    LATENCY_LIMIT=$(LATENCY_LIMIT_trig_top) LATENCY_FEED='$(LATENCY_FEED_trig_top)' LATENCY_FEED_FROM='$(LATENCY_FEED_FROM_trig_top)' \
	    BLOCK_LATENCY_LIMIT=$(BLOCK_LATENCY_LIMIT) PART_LATENCY_FILE=build/checks/trig_tile/latency_$(TILE_STAGE).txt)
else
check-latency:
	$(call run_check,latency,LATENCY_FROM='$(LATENCY_FROM_$(BASE_LEVEL))' LATENCY_TO='$(LATENCY_TO_$(BASE_LEVEL))' \
	    LATENCY_LIMIT=$(LATENCY_LIMIT_$(BASE_LEVEL)) LATENCY_FILE=$(CHECKS_DIR)/latency_$(STAGE).txt)
endif

ifeq ($(LEVEL),trig_tile)
check-stage:
	$(call run_check,stage,STAGE_FRACTION=$(STAGE_FRACTION) STAGE_SDC=$(SDC_FILE) \
	    LATENCY_FROM='$(LATENCY_FROM_trig_tile)' LATENCY_TO='$(LATENCY_TO_trig_tile)' \
	    SPEF_FILE=$(wildcard $(BUILD_DIR)/$(STAGE).spef))
else
check-stage:
	@echo "FAIL stage $(LEVEL): the stage check is defined on trig_tile"; exit 1
endif

check-util:
	$(call run_check,utilization,UTILIZATION=$(UTILIZATION_$(BASE_LEVEL)) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE))

check-slvt:
	$(call run_check,slvt,SLVT_LIMIT=$(SLVT_LIMIT))

# The utilization target is a starting value, so it is judged on the same run's floorplan.
check-floorplan:
	@status=0; \
	$(CHECK_MAKE) check-util LEVEL=$(LEVEL) STAGE=floorplan || status=1; \
	$(CHECK_MAKE) check-floorplan-layout LEVEL=$(LEVEL) STAGE=$(STAGE) || status=1; \
	exit $$status

.PHONY: check-floorplan-layout
check-floorplan-layout:
	$(call run_check,floorplan_check,ROUTING_LAYER_LIMIT=$(ROUTING_LAYER_LIMIT_$(BASE_LEVEL)) \
	    WEST_PINS='$(WEST_PINS_$(BASE_LEVEL))' UPPER_EAST_PINS='$(UPPER_EAST_PINS_$(BASE_LEVEL))' \
	    MIDDLE_EAST_PINS='$(MIDDLE_EAST_PINS_$(BASE_LEVEL))' KEEPOUT_COLUMNS='$(KEEPOUT_COLUMNS_$(BASE_LEVEL))' \
	    CHANNEL_MASTER=trig_tile CHANNEL_LIMIT=$(CHANNEL_LIMIT) MACRO_ORIENTS='$(MACRO_ORIENTS_$(BASE_LEVEL))' \
	    WEST_PIN_MACROS='$(WEST_PIN_MACROS_$(BASE_LEVEL))' SCAN_CHAINS=$(SCAN_CHAINS_$(BASE_LEVEL)))
