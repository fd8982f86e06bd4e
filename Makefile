LEVEL ?= trig_tile
LEVELS := trig_tile trig_top
STAGES := synth floorplan gplace place cts groute route final

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/$(LEVEL)/config.mk

BASE_LEVEL := $(LEVEL)
LEVEL_CONFIGS := flow/$(LEVEL)/config.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

BUILD_DIR := build/$(LEVEL)
ORFS_WORK := $(CURDIR)/$(BUILD_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base

# sources, from the design description once there is one; files not yet written are left out
DESIGN_JSON := designs/$(LEVEL).json
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_FILES := $(wildcard $(DESIGN_FILES))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk WORK_HOME=$(ORFS_WORK) $(ORFS_TOOL_ARGS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# what a stage reads: the level's settings, wherever they were given, and the files that they name
CONFIG_VARIABLES := $(shell sed -n 's/^export *\([A-Z0-9_]*\).*/\1/p' $(LEVEL_CONFIGS))
CONFIG_FILES = $(sort $(wildcard $(filter %.tcl %.sdc %.mk,$(foreach name,$(CONFIG_VARIABLES),$($(name))))))
LAYOUT_SCRIPTS = $(LEVEL_CONFIGS) tools/tools.mk $(sort $(wildcard flow/$(BASE_LEVEL)/*.tcl flow/common/*.tcl) $(CONFIG_FILES))
SYNTH_SETTINGS = DESIGN_NAME SYNTH_CLOCK_PERIOD SYNTH_VT SYNTH_DONT_USE SYNTH_PARAMETERS SYNTH_EFFORT SYNTH_VERSION
LAYOUT_SETTINGS = $(CONFIG_VARIABLES) PNR_VERSION FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: FORCE $(STAGES) views image clean clean-all

$(STAGES): %: $(BUILD_DIR)/%.odb

# per level, as tile-place or top-floorplan; the settings of the default level are not passed on
define level_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	env $(addprefix -u ,$(CONFIG_VARIABLES)) $$(MAKE) --no-print-directory $(2) LEVEL=$(3)
endef
$(foreach target,$(STAGES) views image clean,$(eval $(call level_target,tile,$(target),trig_tile)))
$(foreach target,$(STAGES) views image clean,$(eval $(call level_target,top,$(target),trig_top)))

IMAGE_STAGE ?= final
DOC_IMAGE_RESOLUTION ?= $(if $(filter trig_top,$(BASE_LEVEL)),0.5,0.25)
image: $(BUILD_DIR)/$(IMAGE_STAGE).png

# A stage runs again when its key changes: the hash of what its inputs hold and of its settings.
# The key file is rewritten only then, so make sees its date move only on a change of content.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name));)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $(basename $(@F)): inputs changed"; fi
endef

# database to DEF
define write_def
	ODB_FILE=$(BUILD_DIR)/$(1).odb DEF_FILE=$(BUILD_DIR)/$(1).def $(pnr_script) flow/common/write_def.tcl \
	    > $(BUILD_DIR)/$(1).def.log 2>&1
endef

# inputs of a stage put back where the stock flow looks for them; the constraints may go by another name
define restore
	@mkdir -p $(RESULTS)
	cp $(BUILD_DIR)/$(1).odb $(RESULTS)/$(2).odb
	cp $(BUILD_DIR)/$(1).sdc $(RESULTS)/$(or $(3),$(2)).sdc
endef

# synthesis
$(BUILD_DIR)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(LEVEL_SDC) $(SYNTH_SCRIPT_FILE) $(SYNTH_MACRO_LIBS) $(SYNTH_MACRO_LEFS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/synth.odb: $(BUILD_DIR)/synth.key
	@mkdir -p $(RESULTS)
	@echo "$(LEVEL) synthesis of $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	SYNTH_DIR=$(BUILD_DIR) SYNTH_SDC=$(LEVEL_SDC) SYNTH_FILES='$(RTL_FILES)' $(synthesize) \
	    > $(BUILD_DIR)/synth.log 2>&1 || { tail -30 $(BUILD_DIR)/synth.log; exit 1; }; \
	echo "$(LEVEL) synthesis took $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/synth_cells.txt
	cp $(BUILD_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $@
	cp $(RESULTS)/1_synth.sdc $(BUILD_DIR)/synth.sdc
	$(call write_def,synth)

# floorplan, pins, scan flops and power grid
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.odb FORCE
	$(call stage_key,$(BUILD_DIR)/synth.v $(BUILD_DIR)/synth.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key | $(BUILD_DIR)/synth.odb
	$(call restore,synth,1_synth)
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(BUILD_DIR)/floorplan.sdc
	$(call write_def,floorplan)

# global placement, scan chains and the checks of the setup
$(BUILD_DIR)/gplace.key: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stage_key,$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/gplace.key | $(BUILD_DIR)/floorplan.odb
	$(call restore,floorplan,2_floorplan)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(BUILD_DIR)/gplace.sdc
	$(call write_def,gplace)

# repair and detailed placement
$(BUILD_DIR)/place.key: $(BUILD_DIR)/gplace.odb FORCE
	$(call stage_key,$(BUILD_DIR)/gplace.odb $(BUILD_DIR)/gplace.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key | $(BUILD_DIR)/gplace.odb
	$(call restore,gplace,3_3_place_gp)
	cp $(BUILD_DIR)/gplace.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@
	cp $(RESULTS)/3_place.sdc $(BUILD_DIR)/place.sdc
	$(call write_def,place)

# clock tree, then timing repair against the propagated clock
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/place.odb FORCE
	$(call stage_key,$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key | $(BUILD_DIR)/place.odb
	$(call restore,place,3_place)
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(BUILD_DIR)/cts.sdc
	$(call write_def,cts)

# global routing and the repair on its wires
$(BUILD_DIR)/groute.key: $(BUILD_DIR)/cts.odb FORCE
	$(call stage_key,$(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.key | $(BUILD_DIR)/cts.odb
	$(call restore,cts,4_cts)
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(BUILD_DIR)/groute.sdc
	$(call write_def,groute)

# detailed routing
$(BUILD_DIR)/route.key: $(BUILD_DIR)/groute.odb FORCE
	$(call stage_key,$(BUILD_DIR)/groute.odb $(BUILD_DIR)/groute.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.key | $(BUILD_DIR)/groute.odb
	$(call restore,groute,5_1_grt)
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@
	cp $(BUILD_DIR)/groute.sdc $(BUILD_DIR)/route.sdc
	$(call write_def,route)

# the blocks' layouts as the GDS merge reads them, with the kit's cells left to the kit
MERGE_GDS = $(filter $(CURDIR)/$(BUILD_DIR)/%,$(ADDITIONAL_GDS))
KIT_GDS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CURDIR)/$(BUILD_DIR)/%_merge.gds: build/%/final.gds flow/common/block_gds.py
	klayout -zz -r flow/common/block_gds.py -rd input=$< -rd output=$@ -rd top=$* -rd library='$(KIT_GDS)' > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }
	@cat $@.log

# fill, final report with extracted parasitics, and the GDS merged from the final DEF
$(BUILD_DIR)/final.key: $(BUILD_DIR)/power.odb $(MERGE_GDS) FORCE
	$(call stage_key,$(BUILD_DIR)/power.odb $(BUILD_DIR)/power.sdc $(MERGE_GDS) $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.key | $(BUILD_DIR)/power.odb
	$(call restore,power,5_2_route,5_1_grt)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for kind in sdc def gds spef v; do cp $(RESULTS)/6_final.$$kind $(BUILD_DIR)/final.$$kind; done
	cp $(RESULTS)/6_final.odb $@

$(BUILD_DIR)/final.gds $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb ;

# abstract and timing models, one session a corner, with the corner's libraries of the platform
VIEW_CORNERS = SS:WC TT:TC FF:BC
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(firstword $(subst :, ,$(corner))).lib)

views: $(VIEWS_DIR)/$(DESIGN_NAME).lef

$(BUILD_DIR)/views.key: $(BUILD_DIR)/final.odb FORCE
	$(call stage_key,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(LEVEL_SDC) flow/common/views.tcl,$(LAYOUT_SETTINGS))

# The top's models also read the tile's view and the SRAM's Liberty, as the hand-off's do.
view_libraries = $(if $(filter trig_top,$(BASE_LEVEL)),VIEW_LIBRARIES=MODEL_$(1) \
                     MODEL_$(1)_NLDM_LIB_FILES='$(strip $(call handoff_model_libraries,$(1)))',VIEW_LIBRARIES=$(2))

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/views.key | $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))))
	@ls $(VIEW_FILES) > /dev/null

# one corner's session; the first writes the abstract too
define view_session
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	    VIEW_CORNER=$(1) $(call view_libraries,$(1),$(2)) VIEW_DIR=$(CURDIR)/$(VIEWS_DIR) \
	    VIEW_LEF=$(if $(filter $(1):%,$(firstword $(VIEW_CORNERS))),$(CURDIR)/$@) \
	    VIEW_DATABASE=$(CURDIR)/$(BUILD_DIR)/final.odb VIEW_SPEF=$(CURDIR)/$(BUILD_DIR)/final.spef \
	    > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

endef

$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;

# picture of a stage, as build/trig_tile/place.png
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/common/image.tcl > $@.log 2>&1

# small picture of the final layout for the documents, committed
doc/images/$(LEVEL).png: $(BUILD_DIR)/final.def
	@mkdir -p $(@D)
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION) IMAGE_LEFS='$(ADDITIONAL_LEFS)' \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) doc/images/layout_picture.tcl \
	    > $(BUILD_DIR)/doc_image.log 2>&1

clean:
	rm -rf $(BUILD_DIR)

clean-all:
	rm -rf $(addprefix build/,$(LEVELS))

include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
include ci.mk
include scripts/checks.mk
include flow/power.mk

# Sign-off from RTL: the tile and the top, each layout with the sign-off command's run on it, and
# the own checks on both layouts, as steps that run side by side once the steps that they need have
# passed. Each step leaves its log and its verdict in build/signoff/logs.
SIGNOFF_DIR = build/signoff
SIGNOFF_LOGS = $(SIGNOFF_DIR)/logs
SIGNOFF_CORES = 4
SIGNOFF_JOBS = 3
SIGNOFF_FLAGS =
SIGNOFF_STEPS = tile-layout tile-signoff tile-checks top-layout top-signoff top-checks block-checks

# A level's make, without the settings of the default level. It runs with -j 1, because the
# steps run side by side and the stock flow's stage targets must never run at once.
level_make = env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory -j 1

.PHONY: signoff release $(addprefix signoff-,$(SIGNOFF_STEPS))

define signoff_step
	@for need in $(2); do \
	    grep -qs '^PASS' $(SIGNOFF_LOGS)/$$need.status \
	        || { echo "FAIL $(1): not run, $$need did not pass" | tee $(SIGNOFF_LOGS)/$(1).status; exit 0; }; \
	done; \
	start=$$(date +%s); \
	if { $(3); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee $(SIGNOFF_LOGS)/$(1).status
endef

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_STEPS)) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo "FAIL $$step: no verdict"; \
	    grep -hE '^(PASS|FAIL|SIGNOFF) ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | sed 's/^/    /'; \
	    if grep -qs '^PASS' $(SIGNOFF_LOGS)/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "sign-off: $$passed steps passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

signoff-tile-layout:
	$(call signoff_step,tile-layout,,$(level_make) final views LEVEL=trig_tile)

signoff-tile-signoff: signoff-tile-layout
	$(call signoff_step,tile-signoff,tile-layout,signoff run signoff/trig_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/trig_tile)

# The clock report reads sign-off's extraction where it is newer than the layout, so the
# own checks of a level wait for that level's run.
signoff-tile-checks: signoff-tile-layout signoff-tile-signoff
	$(call signoff_step,tile-checks,tile-layout,$(level_make) -k checks fourstate scan-shift check-clock LEVEL=trig_tile STAGE=final)

signoff-top-layout: signoff-tile-layout
	$(call signoff_step,top-layout,tile-layout,$(level_make) final views LEVEL=trig_top)

# A top's level check reads the tile's own verdict, so the tile's run must have ended.
signoff-top-signoff: signoff-top-layout signoff-tile-signoff
	$(call signoff_step,top-signoff,top-layout,signoff run signoff/trig_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/trig_top)

signoff-top-checks: signoff-top-layout signoff-top-signoff
	$(call signoff_step,top-checks,top-layout,$(level_make) -k checks fourstate scan-shift check-clock LEVEL=trig_top STAGE=final)

signoff-block-checks: signoff-top-layout signoff-top-signoff
	$(call signoff_step,block-checks,top-layout,$(level_make) check-flat LEVEL=trig_top)

# release: the sign-off command's release bars on every configuration, then the hand-off views
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff handoff-check

include scripts/flat.mk
include scripts/power.mk
include scripts/pins.mk
include handoff.mk
