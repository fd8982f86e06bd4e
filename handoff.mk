HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_TOP = build/trig_top
HANDOFF_TILE = build/trig_tile
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS FF
HANDOFF_SRAM = fakeram7_64x256
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM = $(HANDOFF_KIT)/lib/NLDM
PYTHON_EXE ?= python3

HANDOFF_FILES = trig_top.gds trig_top.lef trig_top_SS.lib trig_top_FF.lib trig_top.v trig_top.spef trig_tile.spef \
                $(foreach mode,$(HANDOFF_MODES),trig_top.$(mode).sdc) pins_decimators.txt pins_dsp.txt pins_controller.txt

# what the views are made from; the stage targets of both levels keep these current
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/final.,gds def odb v spef) $(addprefix $(HANDOFF_TILE)/final.,gds v spef) \
                 $(HANDOFF_TILE)/views/trig_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/views/trig_tile_$(corner).lib)

# libraries of a corner
HANDOFF_VTS = LVT RVT SLVT
HANDOFF_KINDS = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120
handoff_cells = $(foreach vt,$(HANDOFF_VTS),$(foreach kind,$(HANDOFF_KINDS), \
                    $(HANDOFF_NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(kind)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(kind))).lib.gz))
handoff_kit_sequential = $(foreach vt,$(HANDOFF_VTS),$(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
# Timing sessions read the flat timing's copies of the sequential files, in which an open clock gate
# passes the clock. The models are made with the kit's files, as the tile's were.
handoff_sequential = $(foreach vt,$(HANDOFF_VTS),build/flat/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
handoff_model_libraries = $(call handoff_cells,$(1)) $(call handoff_kit_sequential,$(1)) \
                          $(HANDOFF_TILE)/views/trig_tile_$(1).lib $(HANDOFF_NLDM)/$(HANDOFF_SRAM).lib
handoff_timing_libraries = $(call handoff_cells,$(1)) $(call handoff_sequential,$(1)) $(HANDOFF_NLDM)/$(HANDOFF_SRAM).lib
HANDOFF_LEFS = $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(HANDOFF_TILE)/views/trig_tile.lef $(HANDOFF_KIT)/lef/$(HANDOFF_SRAM).lef

.PHONY: handoff handoff-views handoff-check

handoff:
	$(MAKE) --no-print-directory tile-final tile-views top-final
	$(MAKE) --no-print-directory handoff-views

# abstract and timing models of the top, one session a corner, with the tile's view and the SRAM's
# Liberty as the level's own views rule reads them
define handoff_model
	@echo "handoff: model at $(1)"
	@env DESIGN_NAME=trig_top LEVEL_SDC=constraints/trig_top.func.sdc VIEW_CORNER=$(1) VIEW_LIBRARIES=HANDOFF_$(1) \
	    HANDOFF_$(1)_NLDM_LIB_FILES='$(strip $(call handoff_model_libraries,$(1)))' VIEW_DIR=$(HANDOFF_WORK) VIEW_LEF=$(2) \
	    VIEW_DATABASE=$(HANDOFF_TOP)/final.odb VIEW_SPEF=$(HANDOFF_TOP)/final.spef \
	    $(pnr_script) flow/common/views.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	@cp $(HANDOFF_WORK)/trig_top_$(1).lib $(HANDOFF_DIR)/
endef

# constraints of a mode with every value resolved, written from the routed layout at both corners
define handoff_constraints
	DESIGN_NAME=trig_top MODE=$(1) CORNERS='$(HANDOFF_CORNERS)' \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)_LIBERTY_FILES='$(strip $(call handoff_timing_libraries,$(corner)) \
	        $(HANDOFF_TILE)/views/trig_tile_$(corner).lib)') \
	    LEF_FILES='$(HANDOFF_LEFS)' DEF_FILE=$(HANDOFF_TOP)/final.def SPEF_FILE=$(HANDOFF_TOP)/final.spef \
	    SDC_FILE=constraints/trig_top.$(1).sdc OUT_FILE=$(HANDOFF_DIR)/trig_top.$(1).sdc \
	    openroad -exit -no_init -no_splash -threads 1 flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/constraints_$(1).log 2>&1
endef

handoff-views: $(call handoff_sequential,SS) $(call handoff_sequential,FF)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
# layout with the tiles merged, both levels' netlists in one file, and each level's parasitics
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/trig_top.gds
	cat $(HANDOFF_TILE)/final.v $(HANDOFF_TOP)/final.v > $(HANDOFF_DIR)/trig_top.v
	cp $(HANDOFF_TOP)/final.spef $(HANDOFF_DIR)/trig_top.spef
	cp $(HANDOFF_TILE)/final.spef $(HANDOFF_DIR)/trig_tile.spef
# models
	$(call handoff_model,SS,$(HANDOFF_DIR)/trig_top.lef)
	$(call handoff_model,FF,)
# constraints, both modes side by side
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),( $(call handoff_constraints,$(mode)) ) & ) wait; \
	for mode in $(HANDOFF_MODES); do \
	    if test -s $(HANDOFF_DIR)/trig_top.$$mode.sdc; then tail -4 $(HANDOFF_WORK)/constraints_$$mode.log; \
	    else tail -20 $(HANDOFF_WORK)/constraints_$$mode.log; echo "handoff: no $$mode constraints"; status=1; fi; \
	done; exit $$status
# pin orders
	@echo "handoff: pin orders"
	@DEF_FILE=$(HANDOFF_TOP)/final.def OUT_DIR=$(HANDOFF_DIR) \
	    EXTRA_LEFS="$(HANDOFF_TILE)/views/trig_tile.lef $(HANDOFF_KIT)/lef/$(HANDOFF_SRAM).lef" \
	    openroad -exit -no_init -no_splash -threads 1 flow/common/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/pin_order.log; exit 1; }
	@ls -l $(HANDOFF_DIR)

# Read-back of the views as the chip would open them: the netlist linked with the libraries, each
# level's parasitics and each mode's constraints; then the abstract, the models and pin orders; then
# the layout. Every session prints what the tool said and ends in a PASS or FAIL line.
HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/check

define handoff_read_netlist
	DESIGN_NAME=trig_top MODE=$(1) CORNER=SS PART_CELL=trig_tile LIBERTY_FILES='$(strip $(call handoff_timing_libraries,SS))' \
	    NETLIST_FILE=$(HANDOFF_DIR)/trig_top.v SPEF_FILE=$(HANDOFF_DIR)/trig_top.spef PART_SPEF_FILE=$(HANDOFF_DIR)/trig_tile.spef \
	    SDC_FILE=$(HANDOFF_DIR)/trig_top.$(1).sdc PORTS_FILE=$(HANDOFF_CHECK_DIR)/ports_$(1).txt \
	    REPORT_FILE=$(HANDOFF_CHECK_DIR)/netlist_$(1).rpt \
	    sta -no_init -no_splash -threads 1 -exit flow/handoff/read_netlist.tcl > $(HANDOFF_CHECK_DIR)/netlist_$(1).log 2>&1
endef

# a session's log, then its result, or a failure where it gave none
define handoff_result
	echo "== $(1)"; cat $(HANDOFF_CHECK_DIR)/$(1).log; \
	if grep -q '^\(PASS\|FAIL\) ' $(HANDOFF_CHECK_DIR)/$(1).rpt 2>/dev/null; then \
	    cat $(HANDOFF_CHECK_DIR)/$(1).rpt; grep -q '^PASS ' $(HANDOFF_CHECK_DIR)/$(1).rpt || status=1; \
	else \
	    echo "FAIL handoff-check $(1): no result"; status=1; \
	fi
endef

handoff-check: $(call handoff_sequential,SS)
	@rm -rf $(HANDOFF_CHECK_DIR); mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "FAIL handoff-check: $(HANDOFF_DIR)/$$file is missing or empty"; status=1; }; \
	done; \
	$(foreach mode,$(HANDOFF_MODES),( $(call handoff_read_netlist,$(mode)) ) & ) wait; \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_result,netlist_$(mode));) \
	DESIGN_NAME=trig_top HANDOFF_DIR=$(HANDOFF_DIR) CORNERS='$(HANDOFF_CORNERS)' NEIGHBOURS='decimators dsp controller' \
	    TECH_LEF=$(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef PORTS_FILE=$(HANDOFF_CHECK_DIR)/ports_$(firstword $(HANDOFF_MODES)).txt \
	    REPORT_FILE=$(HANDOFF_CHECK_DIR)/views.rpt \
	    openroad -exit -no_init -no_splash -threads 1 flow/handoff/read_views.tcl > $(HANDOFF_CHECK_DIR)/views.log 2>&1; \
	$(call handoff_result,views); \
	if grep -q '^\[\(ERROR\|WARNING\)' $(HANDOFF_CHECK_DIR)/views.log; then \
	    echo "FAIL handoff-check views: the reader warned"; status=1; \
	fi; \
	DESIGN_NAME=trig_top HANDOFF_DIR=$(HANDOFF_DIR) PART_CELL=trig_tile MEMORY_CELL=$(HANDOFF_SRAM) \
	    PART_GDS=$(HANDOFF_TILE)/final.gds REPORT_FILE=$(HANDOFF_CHECK_DIR)/gds.rpt \
	    $(PYTHON_EXE) flow/handoff/read_gds.py > $(HANDOFF_CHECK_DIR)/gds.log 2>&1; \
	$(call handoff_result,gds); \
	if [ $$status = 0 ]; then echo "PASS handoff-check: every view of $(HANDOFF_DIR) read back"; \
	else echo "FAIL handoff-check: see $(HANDOFF_CHECK_DIR)"; fi; \
	exit $$status
