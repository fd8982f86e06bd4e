# The holdoff of release 1.1 is an ECO on release 1.0's routed top. build/trig_top holds release
# 1.0, built by the stages of the Makefile from the frozen sources in rtl/ and flow/trig_top/. The
# ECO's level, trig_top_holdoff, synthesizes a patched copy of the sources and takes release 1.0's
# routed database through the ECO steps below to its own routed database in build/trig_top_holdoff,
# where the stock flow's fill, final report and GDS run on it as on any routed database.
ECO_START_LEVEL = trig_top
ECO_START_DIR = build/$(ECO_START_LEVEL)
ECO_START_DEF_MD5 = 38caa11288c9f05f7728c4f7af8c6872
ECO_BUILD = build/trig_top_holdoff
ECO_DIR = $(ECO_BUILD)/eco
ECO_STEPS = patch place clock scan repair route

.PHONY: eco eco-source $(addprefix eco-,$(ECO_STEPS))
eco:
	env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory $(ECO_BUILD)/route.odb LEVEL=trig_top_holdoff
eco-source:
	env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory $(ECO_BUILD)/source/patched LEVEL=trig_top_holdoff
$(foreach step,$(ECO_STEPS),$(eval eco-$(step): ; env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory $(ECO_DIR)/$(step).odb LEVEL=trig_top_holdoff))

ifneq ($(ECO_SOURCE),)
# the patched copy: rtl/ and tb/ with the change's patches applied, none of which may need fuzz
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/model/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$file || { echo "FAIL: $$file does not apply"; exit 1; }; \
	done
	touch $@

$(RTL_FILES): $(ECO_SOURCE)/patched ;
$(BUILD_DIR)/synth.key: $(ECO_SOURCE)/patched

# release 1.0's routed top, which must be the released layout
$(ECO_DIR)/start.key: FORCE
	@env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory -j 1 final LEVEL=$(ECO_START_LEVEL)
	@sum=$$(md5sum < $(ECO_START_DIR)/final.def | cut -d' ' -f1); \
	echo "release 1.0 top final DEF md5 $$sum, released $(ECO_START_DEF_MD5)"; \
	[ "$$sum" = $(ECO_START_DEF_MD5) ] || { echo "FAIL: build/trig_top is not release 1.0's layout"; exit 1; }
	$(call stage_key,$(addprefix $(ECO_START_DIR)/,route.odb route.def route.sdc floorplan.odb floorplan.def synth.v),)
endif

# the steps, each from the database of the one before; the stage key holds what a step reads
ECO_SNAPSHOT = $(ECO_DIR)/start_snapshot.txt
ECO_SCRIPTS = flow/trig_top_holdoff/eco.tcl flow/common/scan.tcl $(LAYOUT_SCRIPTS)
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS)
ECO_LIBERTY = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

$(ECO_DIR)/patch.key: $(ECO_DIR)/start.key $(BUILD_DIR)/synth.odb FORCE
	$(call stage_key,$(ECO_START_DIR)/route.odb $(ECO_START_DIR)/synth.v $(BUILD_DIR)/synth.v \
	    flow/trig_top_holdoff/eco_patch.py flow/trig_top_holdoff/eco_patch.tcl $(ECO_SCRIPTS),$(LAYOUT_SETTINGS))

# the patch: the new RTL's changed cones into release 1.0's routed database
$(ECO_DIR)/patch.odb: $(ECO_DIR)/patch.key
	python3 flow/trig_top_holdoff/eco_patch.py --old $(ECO_START_DIR)/synth.v --new $(BUILD_DIR)/synth.v \
	    --start-def $(ECO_START_DIR)/route.def --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	    --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.txt
	ECO_START=$(ECO_START_DIR)/route.odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_SNAPSHOT=$(ECO_SNAPSHOT) \
	    ECO_REMOVED=$(ECO_DIR)/removed.txt ECO_OUTPUT=$@ $(pnr_script) flow/trig_top_holdoff/eco_patch.tcl \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@grep '^eco' $(ECO_DIR)/patch.log
	cp $(ECO_START_DIR)/route.sdc $(ECO_DIR)/patch.sdc
	$(call write_def,eco/patch)

# a step in the stock flow's setting, with its libraries and corners
define eco_step
$(ECO_DIR)/$(1).key: $(ECO_DIR)/$(2).odb FORCE
	$$(call stage_key,$(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2).sdc $(ECO_SNAPSHOT) flow/trig_top_holdoff/eco_$(1).tcl $$(ECO_SCRIPTS),$$(LAYOUT_SETTINGS))

$(3): $(ECO_DIR)/$(1).key | $(ECO_DIR)/$(2).odb
	@mkdir -p $$(RESULTS)
	rm -f $$@
	cp $(ECO_DIR)/$(2).odb $$(RESULTS)/eco_input.odb
	cp $(ECO_DIR)/$(2).sdc $$(RESULTS)/eco.sdc
	$$(ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/trig_top_holdoff/eco_$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) \
	    ECO_SNAPSHOT=$$(CURDIR)/$$(ECO_SNAPSHOT) ECO_REPORT=$$(CURDIR)/$(ECO_DIR)/$(1).txt \
	    ECO_OUTPUT=$$(CURDIR)/$$@ > $(ECO_DIR)/$(1).log 2>&1
	@grep '^eco' $(ECO_DIR)/$(1).log || true
	@test -f $$@ || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }
	cp $(ECO_DIR)/$(2).sdc $$(basename $$@).sdc
	ODB_FILE=$$@ DEF_FILE=$$(basename $$@).def $$(pnr_script) flow/common/write_def.tcl > $$(basename $$@).def.log 2>&1
endef

ifeq ($(LEVEL),trig_top_holdoff)
$(eval $(call eco_step,place,patch,$(ECO_DIR)/place.odb))
$(eval $(call eco_step,clock,place,$(ECO_DIR)/clock.odb))
$(eval $(call eco_step,scan,clock,$(ECO_DIR)/scan.odb))
$(eval $(call eco_step,repair,scan,$(ECO_DIR)/repair.odb))
$(eval $(call eco_step,route,repair,$(ECO_DIR)/route.odb))
$(eval $(call eco_step,fix,route,$(BUILD_DIR)/route.odb))
endif

# The utilization check judges the floorplan, so the same patch is also put into release 1.0's
# floorplan: the new cells then count as synthesis gives them, against the released outline.
ifeq ($(LEVEL),trig_top_holdoff)
$(BUILD_DIR)/floorplan.key: $(ECO_DIR)/start.key $(BUILD_DIR)/synth.odb FORCE
	$(call stage_key,$(ECO_START_DIR)/floorplan.odb $(ECO_START_DIR)/synth.v $(BUILD_DIR)/synth.v \
	    flow/trig_top_holdoff/eco_patch.py flow/trig_top_holdoff/eco_patch.tcl $(ECO_SCRIPTS),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	@mkdir -p $(ECO_DIR)/floorplan
	python3 flow/trig_top_holdoff/eco_patch.py --old $(ECO_START_DIR)/synth.v --new $(BUILD_DIR)/synth.v \
	    --start-def $(ECO_START_DIR)/floorplan.def --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	    --tcl $(ECO_DIR)/floorplan/patch.tcl --report $(ECO_DIR)/floorplan/patch.txt
	ECO_START=$(ECO_START_DIR)/floorplan.odb ECO_PATCH=$(ECO_DIR)/floorplan/patch.tcl \
	    ECO_SNAPSHOT=$(ECO_DIR)/floorplan/start_snapshot.txt ECO_REMOVED=$(ECO_DIR)/floorplan/removed.txt \
	    ECO_OUTPUT=$@ $(pnr_script) flow/trig_top_holdoff/eco_patch.tcl > $(ECO_DIR)/floorplan/patch.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/floorplan/patch.log; exit 1; }
	@grep '^eco' $(ECO_DIR)/floorplan/patch.log
	$(call write_def,floorplan)
endif

# The sign-off's [frozen] section names what the ECO removed and added. It is committed, and
# eco-frozen-check fails where it no longer matches the ECO's own lists.
ECO_FROZEN = signoff/trig_top_holdoff.frozen.toml
ECO_FROZEN_ARGS = --start $(ECO_START_DIR)/route.def --removed $(ECO_DIR)/removed.txt \
                  --patch $(ECO_DIR)/patch.txt --clock $(ECO_DIR)/clock.txt

.PHONY: eco-frozen eco-frozen-check
eco-frozen:
	env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory $(ECO_DIR)/clock.odb LEVEL=trig_top_holdoff
	python3 flow/trig_top_holdoff/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_FROZEN)

eco-frozen-check:
	@env $(addprefix -u ,$(CONFIG_VARIABLES)) $(MAKE) --no-print-directory $(ECO_DIR)/clock.odb LEVEL=trig_top_holdoff
	@python3 flow/trig_top_holdoff/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_DIR)/frozen.toml
	@if cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN); then \
	    echo "PASS eco-frozen: $(ECO_FROZEN) names what the ECO removed and added"; \
	else \
	    diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml | head -10; \
	    echo "FAIL eco-frozen: $(ECO_FROZEN) differs from the ECO's lists (make eco-frozen writes it)"; exit 1; \
	fi

# Worst slack at SS and FF of the endpoints outside the change and of those in it, on release
# 1.0's routed top and on the ECO's, each read with its own netlist and extraction.
ECO_SLACK_DIR = build/checks/trig_top_holdoff
eco_slack_libraries = $(call flat_libraries,$(1)) build/trig_tile/views/trig_tile_$(1).lib

.PHONY: eco-slack
eco-slack: $(foreach corner,SS FF,$(foreach vt,$(FLAT_VTS),build/flat/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@mkdir -p $(ECO_SLACK_DIR)
	@for layout in release_1.0:$(ECO_START_DIR) eco:$(ECO_BUILD); do \
	    name=$${layout%%:*}; folder=$${layout#*:}; \
	    for corner in SS FF; do \
	        libraries="$(call eco_slack_libraries,SS)"; [ $$corner = FF ] && libraries="$(call eco_slack_libraries,FF)"; \
	        DESIGN_NAME=trig_top CORNER=$$corner LIBERTY_FILES="$$libraries" NETLIST_FILE=$$folder/final.v \
	            SPEF_FILE=$$folder/final.spef SDC_FILE=constraints/trig_top.func.sdc CHANGE_FILE=$(ECO_DIR)/patch.txt \
	            REPORT_FILE=$(ECO_SLACK_DIR)/eco_slack_$${name}_$$corner.rpt \
	            $(FLAT_TOOL) -no_init -no_splash -threads 4 -exit scripts/eco_slack.tcl \
	            > $(ECO_SLACK_DIR)/eco_slack_$${name}_$$corner.log 2>&1 & \
	    done; \
	done; wait; \
	status=0; \
	for name in release_1.0 eco; do for corner in SS FF; do \
	    report=$(ECO_SLACK_DIR)/eco_slack_$${name}_$$corner.rpt; \
	    if grep -q '^REPORT' $$report 2>/dev/null; then sed "s/^REPORT eco_slack trig_top/$$name/" $$report; \
	    else cat $$report 2>/dev/null; echo "FAIL eco-slack: no report for $$name at $$corner"; status=1; fi; \
	done; done; exit $$status

# picture of the changed region for the documents, committed
doc/images/trig_top_eco.png: $(ECO_BUILD)/final.def doc/images/eco_picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$< IMAGE_FILE=$@ IMAGE_AREA='140 0 197.694 379.62' \
	    IMAGE_RESOLUTION=0.15 IMAGE_LEFS='build/trig_tile/views/trig_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef' \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init doc/images/eco_picture.tcl > $(ECO_BUILD)/eco_image.log 2>&1
	@test -s $@ || { tail -5 $(ECO_BUILD)/eco_image.log; exit 1; }
