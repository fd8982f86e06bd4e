# PINS_REFERENCE is the build folder of a rebuild of the release whose pins are kept, laid out as build/ is.
PINS_TOP_LEF = handoff/trig_top.lef
PINS_TILE_LEF = trig_tile/views/trig_tile.lef
PINS_ORDER_DIR = handoff

.PHONY: check-pins

check-pins:
	@if [ -z "$(strip $(PINS_REFERENCE))" ]; then echo "FAIL pins: PINS_REFERENCE is not set"; exit 1; fi
	@python3 scripts/pins_compare.py --lef $(PINS_REFERENCE)/$(PINS_TOP_LEF) build/$(PINS_TOP_LEF) \
	    --lef $(PINS_REFERENCE)/$(PINS_TILE_LEF) build/$(PINS_TILE_LEF) \
	    --order $(PINS_REFERENCE)/$(PINS_ORDER_DIR) build/$(PINS_ORDER_DIR)
