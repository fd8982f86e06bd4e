# continuous integration: function checks, the tile's flow through global
# placement with its equivalence, early sign-off of both levels and the
# floorplan check; every step runs, and the summary fails on any miss
CI_DIR = build/ci
CI_STEPS = tile-function top-function tile-flow tile-equiv tile-early top-early tile-fourstate top-fourstate tile-floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	    grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(CI_DIR)/$$step.log | sed 's/^/    /' | head -20; \
	    if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-tile-function:
	signoff run signoff/trig_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/tile_function

ci-top-function:
	signoff run signoff/trig_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/top_function

ci-tile-flow:
	$(MAKE) --no-print-directory gplace LEVEL=trig_tile

ci-tile-equiv: ci-tile-flow
	$(MAKE) --no-print-directory equiv equiv-fault LEVEL=trig_tile STAGE=gplace

ci-tile-early: ci-tile-flow
	signoff run signoff/trig_tile.toml --early build/trig_tile/gplace.def -j 4 --out $(CI_DIR)/tile_early

# the top is synthesized against the tile's own views, so the tile runs to them first
ci-top-early:
	$(MAKE) --no-print-directory final views LEVEL=trig_tile
	$(MAKE) --no-print-directory synth LEVEL=trig_top
	signoff run signoff/trig_top.toml --early build/trig_top/synth.v -j 4 --out $(CI_DIR)/top_early

ci-tile-fourstate:
	$(MAKE) --no-print-directory fourstate LEVEL=trig_tile

ci-top-fourstate:
	$(MAKE) --no-print-directory fourstate LEVEL=trig_top

ci-tile-floorplan: ci-tile-flow
	$(MAKE) --no-print-directory check-floorplan LEVEL=trig_tile STAGE=gplace
