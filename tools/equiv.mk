# equivalence of a stage's netlist with the RTL
EQUIV_EXE = /usr/local/bin/eqcheck
STAGE ?= gplace
EQUIV_BUDGET_S = 600

# scan held off, and the chain outputs left out on both sides
EQUIV_CONSTANTS = scan_en: 0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# eqcheck refuses a path through a symbolic link, and build/ may be one
EQUIV_ROOT := $(shell realpath -m build/equiv)
EQUIV_DIR = $(EQUIV_ROOT)/$(LEVEL)_$(STAGE)
EQUIV_FAULT_DIR = $(EQUIV_DIR)_fault

EQUIV_CLOCKS = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                 AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
             $(if $(SYNTH_MACRO_LIBS),$(shell realpath -m $(SYNTH_MACRO_LIBS)))

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(1))))]
equiv_parameters = $(if $(1),-G $(word 1,$(1))=$(word 2,$(1)) $(call equiv_parameters,$(wordlist 3,$(words $(1)),$(1))))

# one gate of the netlist turned into another, which the check must catch
EQUIV_FAULT_FROM = AND2x2_ASAP7_75t_
EQUIV_FAULT_TO = OR2x2_ASAP7_75t_

.PHONY: equiv equiv-fault

# The inputs lie in in/, one folder below the one that eqcheck runs in, which it requires.
equiv: $(BUILD_DIR)/$(STAGE).odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "$(LEVEL) $(STAGE): equivalence with the RTL in $(EQUIV_DIR)"
	@ODB_FILE=$< NETLIST_FILE=$(EQUIV_DIR)/in/netlist.v REMOVE_PORTS='$(EQUIV_REMOVED_PORTS)' \
	    REMOVE_CELLS='$(EQUIV_PHYSICAL_CELLS)' $(pnr_script) tools/equiv_netlist.tcl \
	    > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(NUM_CORES) \
	    $(call equiv_parameters,$(SYNTH_PARAMETERS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	    $(if $(word 2,$(EQUIV_CLOCKS)),"control_rule: off") \
	    "constants: {$(EQUIV_CONSTANTS)}" \
	    "threads: $(NUM_CORES)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	tail -20 run.log; \
	echo "$(LEVEL) $(STAGE): equivalence check took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Only exit 1 counts here: 0 would mean the fault went unseen, and 2 that no answer came.
equiv-fault: equiv
	@rm -rf $(EQUIV_FAULT_DIR)
	@mkdir -p $(EQUIV_FAULT_DIR)/in
	@cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	@cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	@sed '0,/^ $(EQUIV_FAULT_FROM)/s// $(EQUIV_FAULT_TO)/' $(EQUIV_DIR)/in/netlist.v > $(EQUIV_FAULT_DIR)/in/netlist.v
	@diff $(EQUIV_DIR)/in/netlist.v $(EQUIV_FAULT_DIR)/in/netlist.v | grep '^>' \
	    || { echo "$(LEVEL) $(STAGE): no $(EQUIV_FAULT_FROM) cell to change"; exit 1; }
	@cd $(EQUIV_FAULT_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	tail -20 run.log; \
	if [ $$status -eq 1 ]; then \
	    echo "$(LEVEL) $(STAGE): the changed gate was found"; \
	else \
	    echo "$(LEVEL) $(STAGE): the changed gate was not found, exit $$status"; exit 1; \
	fi
