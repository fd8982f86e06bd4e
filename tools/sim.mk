# four-state simulation of a level's bench: no control output may be unknown after reset
FOURSTATE_TESTS ?= +test=resets +test=workload
FOURSTATE_DIR = build/fourstate/$(LEVEL)
SIM_EXE = /usr/local/bin/poppy

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(["-I " + i for i in d["bench"]["inc"]] + ["tb/models/asap7_icg.v"] + d["files"] + d["bench"]["files"]))' \
	    designs/$(LEVEL).json > $(FOURSTATE_DIR)/files.f
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(LEVEL).json); \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/$(LEVEL).json); \
	status=0; \
	for test in $(FOURSTATE_TESTS); do \
	    name=$${test#+test=}; \
	    $(SIM_EXE) sim -f $(FOURSTATE_DIR)/files.f --top $$top --seed 1 --threads 4 $$test +period_ns=$$period \
	        > $(FOURSTATE_DIR)/$$name.log 2>&1; \
	    result=$$?; \
	    last=$$(grep -E 'BENCH (PASS|FAIL)' $(FOURSTATE_DIR)/$$name.log | tail -1); \
	    if [ $$result -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        echo "$(LEVEL) four-state $$name: FAIL (exit $$result, $${last:-no verdict})"; status=1; \
	    else \
	        echo "$(LEVEL) four-state $$name: PASS"; \
	    fi; \
	done; \
	exit $$status
