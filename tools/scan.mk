# scan shift of a level's routed netlist, every chain flushed and checked at scan_out
SIM_EXE ?= /usr/local/bin/poppy
SCAN_NETLIST ?= build/$(LEVEL)/final.v
SCAN_DIR = build/scan/$(LEVEL)
SCAN_CELL_DIR = build/scan/cells
SCAN_VTS = R L SL
SCAN_CELLS = $(foreach vt,$(SCAN_VTS),$(SCAN_CELL_DIR)/asap7_$(vt).v)
SCAN_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# hardened blocks and memories that a level instantiates
SCAN_BLOCKS.trig_top = build/trig_tile/final.v
SCAN_MACROS.trig_top = models/fakeram7_64x256.v
SCAN_DEFINES.trig_top = +define+SCAN_TOP
SCAN_BLOCKS = $(SCAN_BLOCKS.$(BASE_LEVEL))
SCAN_MACROS = $(SCAN_MACROS.$(BASE_LEVEL))

.PHONY: scan-shift

# The kit models only RVT, so each threshold gets a renamed copy. Flop and latch outputs get
# 10 ps, because with no delay a flop behind a deeper branch of the clock tree or a clock gate
# could take its neighbour's new value in the same edge.
$(SCAN_CELL_DIR)/asap7_%.v: $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' > $@

scan-shift: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan shift $(LEVEL): no netlist $(SCAN_NETLIST)"; exit 1; }
	python3 tb/scan/scan_chains.py $(SCAN_NETLIST) --top $(BASE_LEVEL) \
	    $(addprefix --block ,$(SCAN_BLOCKS)) $(addprefix --cells ,$(SCAN_CELLS) $(SCAN_MACROS)) \
	    --table $(SCAN_DIR)/chains.txt --include $(SCAN_DIR)/scan_chains.svh
	@printf '%s\n' -I$(SCAN_DIR) $(SCAN_DEFINES.$(BASE_LEVEL)) $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_BLOCKS) \
	    $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	$(SIM_EXE) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 --threads 4 -nospecify \
	    > $(SCAN_DIR)/sim.log 2>&1; \
	result=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) scan shift' $(SCAN_DIR)/sim.log | tail -1); \
	grep -E '^scan shift: .*expected' $(SCAN_DIR)/sim.log | head -5; \
	echo "$${verdict:-FAIL scan shift: no verdict, see $(SCAN_DIR)/sim.log}, $$(( $$(date +%s) - start )) s" \
	    | sed 's/^\(PASS\|FAIL\) scan shift/& $(LEVEL)/'; \
	[ $$result -eq 0 ] && [ "$${verdict#PASS}" != "$$verdict" ]
