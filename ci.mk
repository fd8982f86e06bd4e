# continuous integration: every step runs, and the summary fails on any miss
CI_DIR = build/ci
CI_STEPS = tile-function top-bench top-coverage top-mutants tile-flow tile-equiv tile-early tile-views top-early \
           tile-fourstate top-fourstate tile-floorplan

# cores and threads
# The top's function check runs as three sign-off runs (bench, coverage, mutants) side by side, so
# that the mutant check, which sets the CI's time, never waits for slots held by the other two.
# Each bench build holds 4 of the sign-off command's slots but compiles one large file on one
# thread for most of its time. The mutant check therefore gets every core and the coverage check
# 8, enough for its two builds at once. The other steps share one lane of 4 threads for every 8
# cores, and below 8 cores they wait until one of the three has ended.
CI_CORES ?= $(shell nproc)
CI_LANES := $(shell echo $$(( $(CI_CORES) >= 8 ? $(CI_CORES) / 8 : 0 )))
CI_STEP_CORES := $(shell echo $$(( $(CI_CORES) < 4 ? $(CI_CORES) : 4 )))
CI_COVERAGE_CORES := $(shell echo $$(( $(CI_CORES) < 8 ? $(CI_CORES) : 8 )))
CI_MUTANT_CORES := $(CI_CORES)
CI_JOBS := $(shell echo $$(( 3 + $(CI_LANES) )))

# the order in which the steps start, the top's function first and the tile's flow early since
# four steps wait for it
CI_START_ORDER = top-mutants top-coverage top-bench tile-flow tile-views top-early tile-equiv tile-early \
                 tile-floorplan tile-function top-fourstate tile-fourstate

# The tile is laid out through global placement. The top is synthesized and checked early against
# views of that placed tile, which are kept apart from the signed-off views, as is the top's netlist.
CI_TILE_STAGE = gplace
CI_TILE_DIR = $(CI_DIR)/trig_tile
CI_TILE_VIEWS = $(CI_TILE_DIR)/views
CI_TOP_DIR = $(CI_DIR)/trig_top
# the routed tile's clock insertion a corner in ps, midway between the min and max tree paths of
# its signed-off views at a 40 ps clock slew
CI_TILE_INSERTION = SS:151 TT:113 FF:91

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@echo "$(CI_CORES) cores: $(CI_JOBS) steps at a time, $(CI_STEP_CORES) threads a step, $(CI_COVERAGE_CORES) for top-coverage, $(CI_MUTANT_CORES) for top-mutants"
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    verdict=$$(cut -d' ' -f1 $(CI_DIR)/$$step.result 2>/dev/null); \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); verdict=FAIL; fi; \
	    echo "$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo "FAIL $$step (no result)")"; \
	    grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(CI_DIR)/$$step.log 2>/dev/null | sed 's/^/    /' | head -20; \
	    if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$$step.log 2>/dev/null | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(patsubst %,$(CI_DIR)/%.result,$(CI_START_ORDER))

# A step's sub-make runs with -j 1, so that flow targets named together never run at once.
$(CI_DIR)/%.result:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 ci-$* CI_RUN=1 > $(CI_DIR)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* ($$(( $$(date +%s) - start )) s)" > $@; \
	echo "$$(date +%T) $$(cat $@)"

$(patsubst %,$(CI_DIR)/%.result,tile-equiv tile-early tile-views tile-floorplan): $(CI_DIR)/tile-flow.result
$(CI_DIR)/top-early.result: $(CI_DIR)/tile-views.result

# within make ci, a step that waits for another fails when that one did
ci_needs = $(if $(CI_RUN),@grep -q '^PASS' $(CI_DIR)/$(1).result || { echo "FAIL: $(1) failed and left nothing to check"; exit 1; })

# function
ci-tile-function:
	signoff run signoff/trig_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_STEP_CORES) --out $(CI_DIR)/tile_function

ci-top-bench:
	signoff run signoff/trig_top.toml --only lock,design,bench -j $(CI_STEP_CORES) --out $(CI_DIR)/top_bench

ci-top-coverage:
	signoff run signoff/trig_top.toml --only coverage -j $(CI_COVERAGE_CORES) --out $(CI_DIR)/top_coverage

ci-top-mutants:
	signoff run signoff/trig_top.toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_DIR)/top_mutants

ci-tile-fourstate:
	$(MAKE) --no-print-directory fourstate LEVEL=trig_tile

ci-top-fourstate:
	$(MAKE) --no-print-directory fourstate LEVEL=trig_top

# tile layout
ci-tile-flow:
	$(MAKE) --no-print-directory $(CI_TILE_STAGE) LEVEL=trig_tile NUM_CORES=$(CI_STEP_CORES)

ci-tile-equiv:
	$(call ci_needs,tile-flow)
	$(MAKE) --no-print-directory equiv equiv-fault LEVEL=trig_tile STAGE=$(CI_TILE_STAGE) NUM_CORES=$(CI_STEP_CORES)

ci-tile-early:
	$(call ci_needs,tile-flow)
	signoff run signoff/trig_tile.toml --early build/trig_tile/$(CI_TILE_STAGE).def -j $(CI_STEP_CORES) --out $(CI_DIR)/tile_early

ci-tile-floorplan:
	$(call ci_needs,tile-flow)
	$(MAKE) --no-print-directory check-floorplan LEVEL=trig_tile STAGE=$(CI_TILE_STAGE)

# placed views of the tile, one session a corner, the LEF from the SS session
CI_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/trig_tile/config.mk \
               WORK_HOME=$(CURDIR)/$(CI_TILE_DIR)/orfs $(ORFS_TOOL_ARGS) NUM_CORES=1

ci-tile-views:
	$(call ci_needs,tile-flow)
	@mkdir -p $(CI_TILE_VIEWS)
	$(MAKE) --no-print-directory -j 3 $(foreach corner,$(VIEW_CORNERS),$(CI_TILE_VIEWS)/trig_tile_$(firstword $(subst :, ,$(corner))).lib)
	@ls $(CI_TILE_VIEWS)/trig_tile.lef $(foreach corner,$(VIEW_CORNERS),$(CI_TILE_VIEWS)/trig_tile_$(firstword $(subst :, ,$(corner))).lib)

$(CI_TILE_VIEWS)/trig_tile_%.lib: build/trig_tile/$(CI_TILE_STAGE).odb flow/ci/placed_views.tcl
	@mkdir -p $(@D)
	$(CI_VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci/placed_views.tcl RUN_LOG_NAME_STEM=views_$* \
	    VIEW_CORNER=$* VIEW_LIBRARIES=$(lastword $(subst :, ,$(filter $*:%,$(VIEW_CORNERS)))) \
	    VIEW_DIR=$(CURDIR)/$(CI_TILE_VIEWS) VIEW_LEF=$(if $(filter SS,$*),$(CURDIR)/$(CI_TILE_VIEWS)/trig_tile.lef) \
	    VIEW_DATABASE=$(CURDIR)/$< VIEW_CLOCK_LATENCY=$(lastword $(subst :, ,$(filter $*:%,$(CI_TILE_INSERTION)))) \
	    > $(CI_TILE_VIEWS)/$*.log 2>&1 || { tail -20 $(CI_TILE_VIEWS)/$*.log; exit 1; }

# The top is synthesized against the placed views, then early-checked. The early check finds the
# tile's views where signoff/trig_top.common.toml names them. Without a [vars] entry tile_views there
# to point at the placed views, it would leave the tile's paths unjudged, so the step fails.
CI_TILE_VIEWS_VAR := $(shell grep -s '^tile_views *=' signoff/trig_top.common.toml)

define ci_top_early
	$(call ci_needs,tile-views)
	$(MAKE) --no-print-directory $(1)-synth BUILD_DIR=$(2) TILE_VIEWS=$(CI_TILE_VIEWS) \
	    SYNTH_NETLIST_FILES=$(2)/synth.v NUM_CORES=$(CI_STEP_CORES)
	signoff run signoff/$(3).toml --early $(2)/synth.v $(if $(CI_TILE_VIEWS_VAR),-D tile_views=$(CI_TILE_VIEWS)) \
	    -j $(CI_STEP_CORES) --out $(CI_DIR)/$(1)_early
	@$(if $(CI_TILE_VIEWS_VAR),true,echo "FAIL $(1)-early: signoff/trig_top.common.toml has no tile_views under [vars], so the tile's views were not read"; exit 1)
endef

ci-top-early:
	$(call ci_top_early,top,$(CI_TOP_DIR),trig_top)
