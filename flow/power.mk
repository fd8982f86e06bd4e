# power at TT under the workload of the last sign-off run
POWER_ACTIVITY ?= build/signoff/$(BASE_LEVEL)/activity/activity.tcl
POWER_LIBRARIES = TC
POWER_STAGES = cts groute route power final

# parasitics of a stage: placement estimates at the tree, global routes after it, extraction at final
power_parasitics = $(strip $(if $(filter cts,$(1)),placement,\
                       $(if $(filter final,$(1)),$(CURDIR)/$(BUILD_DIR)/final.spef,global_routing)))

.PHONY: power-report
power-report:
	@if [ -z "$(filter $(POWER_STAGES),$(STAGE))" ]; then \
	    echo "FAIL power-report $(LEVEL): STAGE must be one of $(POWER_STAGES), not '$(STAGE)'"; exit 1; fi
	@for file in $(BUILD_DIR)/$(STAGE).odb $(POWER_ACTIVITY) $(LEVEL_SDC); do \
	    [ -f $$file ] || { echo "FAIL power-report $(LEVEL): no $$file"; exit 1; }; done
	@rm -f $(BUILD_DIR)/power_$(STAGE).rpt
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/power_report.tcl RUN_LOG_NAME_STEM=power_$(STAGE) \
	    POWER_STAGE=$(STAGE) POWER_DATABASE=$(CURDIR)/$(BUILD_DIR)/$(STAGE).odb POWER_SDC=$(CURDIR)/$(LEVEL_SDC) \
	    POWER_PARASITICS=$(call power_parasitics,$(STAGE)) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	    POWER_LIBRARIES=$(POWER_LIBRARIES) POWER_REPORT=$(CURDIR)/$(BUILD_DIR)/power_$(STAGE).rpt \
	    > $(BUILD_DIR)/power_$(STAGE).log 2>&1 \
	    || { grep -v 'STA-1212\|^read ' $(BUILD_DIR)/power_$(STAGE).log | tail -20; \
	         echo "FAIL power-report $(LEVEL) $(STAGE)"; exit 1; }
	@cat $(BUILD_DIR)/power_$(STAGE).rpt

# post-route power recovery: downsizing on the routed wires, the changed nets routed again
.PHONY: power
power: $(BUILD_DIR)/power.odb
$(eval $(call level_target,tile,power,trig_tile))
$(eval $(call level_target,top,power,trig_top))

$(BUILD_DIR)/power.key: $(BUILD_DIR)/route.odb FORCE
	$(call stage_key,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.sdc $(LAYOUT_SCRIPTS) $(MODE_SDC_FILES),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/power.odb: $(BUILD_DIR)/power.key | $(BUILD_DIR)/route.odb
	@mkdir -p $(RESULTS)
	cp $(BUILD_DIR)/route.odb $(RESULTS)/power_input.odb
	cp $(BUILD_DIR)/route.sdc $(RESULTS)/power_input.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/power_eco.tcl RUN_LOG_NAME_STEM=5_3_power \
	    POWER_ECO_OUTPUT=$(CURDIR)/$@ > $(BUILD_DIR)/power.log 2>&1 \
	    || { grep -v 'STA-1212\|^read ' $(BUILD_DIR)/power.log | tail -20; exit 1; }
	@grep '^power eco' $(BUILD_DIR)/power.log
	cp $(BUILD_DIR)/route.sdc $(BUILD_DIR)/power.sdc
	$(call write_def,power)
