POWER_SIGNOFF_DIR ?= build/signoff
POWER_BUILD_DIR ?= build
POWER_RUN ?= $(LEVEL)
POWER_LIMITS ?= signoff/trig_top.limits.toml
POWER_OUT_DIR ?= build/power
POWER_UNITS = $(POWER_OUT_DIR)/$(LEVEL)_units.txt

# the top adds the tiles at their own run's figure and the SRAMs' configured power
POWER_TOP_ARGS = --tile-report $(POWER_SIGNOFF_DIR)/trig_tile/report.json --limits $(POWER_LIMITS)

.PHONY: power-units

# A failed breakdown is shown and then removed, so that no stale table is left behind.
power-units:
	@mkdir -p $(POWER_OUT_DIR)
	@python3 scripts/power_units.py $(POWER_SIGNOFF_DIR)/$(POWER_RUN)/power/instances.tsv \
	    $(POWER_BUILD_DIR)/$(POWER_RUN)/final.v $(if $(filter trig_top,$(LEVEL)),$(POWER_TOP_ARGS)) \
	    > $(POWER_UNITS); \
	status=$$?; \
	cat $(POWER_UNITS); \
	if [ $$status -ne 0 ]; then rm -f $(POWER_UNITS); fi; \
	exit $$status
