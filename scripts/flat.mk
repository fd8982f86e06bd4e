FLAT_DIR = build/flat/$(LEVEL)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SDC_DIR ?= constraints
FLAT_TOOL ?= sta
FLAT_PART = trig_tile
FLAT_PART_CLOCK = clk
FLAT_CLOCK = clk
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM

# clock limits
INSERTION_LIMIT_trig_top = 595
SKEW_LIMIT_trig_top = 100
INSERTION_LIMIT_trig_tile = 350
SKEW_LIMIT_trig_tile = 80
PART_INSERTION_LIMIT = $(INSERTION_LIMIT_trig_tile)
PART_SKEW_LIMIT = $(SKEW_LIMIT_trig_tile)

# Clock arrival at the top's port registers, shown beside release 2.0's. The chip team closes its
# interfaces again at 1.25 GHz, so no allowance binds it; set PORT_ARRIVAL_ALLOWANCE_SS and _FF to judge it.
PORT_ARRIVAL_REFERENCE_trig_top = scripts/port_arrival_release_2_0.txt
PORT_ARRIVAL_ALLOWANCE_SS =
PORT_ARRIVAL_ALLOWANCE_FF =

# A level's routed netlist and parasitics: sign-off's export and extraction, unless the routed
# database is newer than they are.
level_file = $(shell if [ -f build/signoff/$(1)/$(2) ] && ! [ build/$(1)/final.odb -nt build/signoff/$(1)/$(2) ]; \
                     then echo build/signoff/$(1)/$(2); else echo build/$(1)/$(3); fi)
flat_netlists = $(call level_file,$(LEVEL),layout/final.v,final.v) \
                $(if $(filter trig_top,$(BASE_LEVEL)),$(call level_file,$(FLAT_PART),layout/final.v,final.v))
flat_spef = $(call level_file,$(LEVEL),parasitics/$(1).spef,final.spef)
flat_part_spef = $(if $(filter trig_top,$(BASE_LEVEL)),$(call level_file,$(FLAT_PART),parasitics/$(1).spef,final.spef))

# Liberty of a corner, every threshold the levels use, and the SRAM's typical view at the top.
# The sequential files are read from run-time copies in which a clock gate held open still passes
# the rising edge, as sign-off reads them. The kit's condition on that arc disables it in OpenSTA.
FLAT_VTS = LVT RVT SLVT
flat_sequential = $(foreach vt,$(FLAT_VTS),build/flat/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_KINDS = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120
flat_libraries = $(foreach vt,$(FLAT_VTS),$(foreach kind,$(FLAT_KINDS), \
                     $(NLDM_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(kind)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(kind))).lib.gz)) \
                 $(call flat_sequential,$(1)) $(if $(filter trig_top,$(BASE_LEVEL)),$(NLDM_DIR)/$(SRAM).lib)

build/flat/liberty/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

FLAT_SETTINGS = DESIGN_NAME=$(BASE_LEVEL) NETLIST_FILES='$(strip $(flat_netlists))' \
                PART_CELL=$(if $(filter trig_top,$(BASE_LEVEL)),$(FLAT_PART))

# One session a mode and corner, side by side.
define flat_session
	MODE=$(1) CORNER=$(2) LIBERTY_FILES='$(strip $(call flat_libraries,$(2)))' \
	    SPEF_FILE=$(call flat_spef,$(2)) PART_SPEF_FILE=$(call flat_part_spef,$(2)) \
	    SDC_FILE=$(FLAT_SDC_DIR)/$(BASE_LEVEL).$(1).sdc REPORT_FILE=$(FLAT_DIR)/$(3)_$(1)_$(2).rpt $(FLAT_SETTINGS) $(4) \
	    $(FLAT_TOOL) -no_init -no_splash -threads 1 -exit scripts/$(3).tcl > $(FLAT_DIR)/$(3)_$(1)_$(2).log 2>&1
endef

# report of a session, or the end of its log when it gave none
define flat_result
	if grep -q '^\(PASS\|FAIL\) ' $(FLAT_DIR)/$(1).rpt 2>/dev/null; then \
	    cat $(FLAT_DIR)/$(1).rpt; grep -q '^PASS ' $(FLAT_DIR)/$(1).rpt || status=1; \
	else \
	    tail -5 $(FLAT_DIR)/$(1).log; echo "FAIL $(1) $(LEVEL): no result, see $(FLAT_DIR)/$(1).log"; status=1; \
	fi
endef

.PHONY: check-flat check-clock

check-flat: $(call flat_sequential,SS) $(call flat_sequential,FF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),( $(call flat_session,$(mode),$(corner),flat_timing) ) & )) wait; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_result,flat_timing_$(mode)_$(corner));)) \
	exit $$status

# the limits bind at every corner; FF gives the insertion that neighbours see on a fast die
check-clock: $(call flat_sequential,SS) $(call flat_sequential,FF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),( $(call flat_session,func,$(corner),clock_report,CLOCK_NAME=$(FLAT_CLOCK) \
	    INSERTION_LIMIT=$(INSERTION_LIMIT_$(BASE_LEVEL)) SKEW_LIMIT=$(SKEW_LIMIT_$(BASE_LEVEL)) PART_CLOCK_PIN=$(FLAT_PART_CLOCK) \
	    PART_INSERTION_LIMIT=$(PART_INSERTION_LIMIT) PART_SKEW_LIMIT=$(PART_SKEW_LIMIT) \
	    PORT_ARRIVAL_REFERENCE=$(PORT_ARRIVAL_REFERENCE_$(BASE_LEVEL)) PORT_ARRIVAL_ALLOWANCE=$(PORT_ARRIVAL_ALLOWANCE_$(corner))) ) & ) wait; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_result,clock_report_func_$(corner));) \
	exit $$status

# Worst path of each group of setup paths at SS, and the cells on the failing ones by threshold and
# drive. It is a report and judges nothing.
.PHONY: report-groups
report-groups: $(call flat_sequential,SS)
	@mkdir -p $(FLAT_DIR)
	@( $(call flat_session,func,SS,path_groups) ); \
	if grep -q '^REPORT ' $(FLAT_DIR)/path_groups_func_SS.rpt 2>/dev/null; then \
	    cat $(FLAT_DIR)/path_groups_func_SS.rpt; \
	else \
	    tail -5 $(FLAT_DIR)/path_groups_func_SS.log; echo "FAIL path_groups $(LEVEL): no result, see $(FLAT_DIR)/path_groups_func_SS.log"; exit 1; \
	fi
