`timescale 1ns/1ps

`include "tile_tests.svh"

module trig_tile_tb;

    import tile_plan_pkg::*;

    localparam int MAX_CYCLES = 400000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        band_valid = 1'b0;
    logic [63:0] band_data = 64'd0;
    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [7:0]  cfg_addr = 8'd0;
    logic [31:0] cfg_wdata = 32'd0;

    wire [7:0]  hit_valid;
    wire [23:0] hit_index;
    wire        cfg_rvalid;
    wire [31:0] cfg_rdata;
    wire [7:0]  model_hit_valid;
    wire [23:0] model_hit_index;
    wire        model_cfg_rvalid;
    wire [31:0] model_cfg_rdata;

    trig_tile dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .band_valid (band_valid),
        .band_data  (band_data),
        .hit_valid  (hit_valid),
        .hit_index  (hit_index),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid),
        .cfg_rdata  (cfg_rdata),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   ()
    );

    tile_model #(.TAPS(TAPS)) model (
        .clk        (clk),
        .rst_n      (rst_n),
        .band_valid (band_valid),
        .band_data  (band_data),
        .hit_valid  (model_hit_valid),
        .hit_index  (model_hit_index),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (model_cfg_rvalid),
        .cfg_rdata  (model_cfg_rdata)
    );

    // clock and watchdog
    real period_ns = 0.8889;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        fork
            forever #(period_ns / 2.0) clk = ~clk;
        join_none
        #(2.0 * MAX_CYCLES * period_ns);
        fail("watchdog: no verdict in time");
    end

    // cycle count and first reset
    int cycle = 0;
    bit checking = 1'b0;
    int hits_seen = 0;
    int hits_by_bit[8] = '{default: 0};
    int responses_seen = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n)
            checking <= 1'b1;
        if (cycle > MAX_CYCLES)
            fail("watchdog: run exceeded its cycle budget");
    end

    function automatic void fail(input string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        $error("%s", message);
        $finish;
    endfunction

    // compare every output in every cycle after reset has acted
    always @(negedge clk) begin
        if (checking) begin
            assert (!$isunknown(hit_valid) && !$isunknown(cfg_rvalid))
            else fail($sformatf("unknown control output hit_valid=%b cfg_rvalid=%b", hit_valid, cfg_rvalid));
            if (hit_valid !== model_hit_valid || hit_index !== model_hit_index)
                fail($sformatf("hits expected valid=%b index=%h got valid=%b index=%h",
                               model_hit_valid, model_hit_index, hit_valid, hit_index));
            if (cfg_rvalid !== model_cfg_rvalid || cfg_rdata !== model_cfg_rdata)
                fail($sformatf("response expected rvalid=%b rdata=%h got rvalid=%b rdata=%h",
                               model_cfg_rvalid, model_cfg_rdata, cfg_rvalid, cfg_rdata));
            hits_seen += $countones(model_hit_valid);
            for (int b = 0; b < 8; b++)
                hits_by_bit[b] += int'(model_hit_valid[b]);
            responses_seen += int'(model_cfg_rvalid);
        end
    end

    // coarse latency and accepted samples, measured at the pins
    int step_cycle = -1;
    int latency = -1;
    int window_start = 0;
    int window_cycles = 0;
    int window_valid = 0;
    bit in_window = 1'b0;

    always @(negedge clk)
        if (step_cycle >= 0 && latency < 0 && hit_valid[0] === 1'b1)
            latency = cycle - step_cycle;

    string test = "workload";
    int seed = 1;
    tile_plan stimulus;
    cycle_t entry;

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        stimulus = new;
        stimulus.reset(4);
        case (test)
            "workload": stimulus.test_workload();
            "resets":   stimulus.test_resets();
            "gaps":     stimulus.test_gaps();
            "sums":     stimulus.test_sums();
            "scaling":  stimulus.test_scaling();
            "widths":   stimulus.test_widths();
            "machines": stimulus.test_machines();
            "reconfig": stimulus.test_reconfig();
            "config":   stimulus.test_config();
            "random":   stimulus.test_random();
            default:    fail($sformatf("unknown test %s", test));
        endcase
        stimulus.idle(12);

        foreach (stimulus.plan[i]) begin
            entry = stimulus.plan[i];
            @(negedge clk);
            rst_n = !entry.reset;
            band_valid = entry.valid;
            band_data = entry.data;
            cfg_req = entry.req;
            cfg_write = entry.write;
            cfg_addr = entry.addr;
            cfg_wdata = entry.wdata;
            case (entry.mark)
                LATENCY_STEP: step_cycle = cycle;
                WINDOW_START: begin
                    in_window = 1'b1;
                    window_start = cycle;
                end
                WINDOW_END: begin
                    in_window = 1'b0;
                    window_cycles = cycle - window_start;
                end
                default: ;
            endcase
            window_valid += int'(in_window && band_valid);
        end
        @(negedge clk);

        if (test == "workload") begin
            if (latency < 0 || window_cycles == 0)
                fail("no latency step or workload window");
            $display("FIGURE coarse_latency_cycles %0d", latency);
            $display("FIGURE samples_per_cycle %0d", 8 * window_valid / window_cycles);
            $display("FIGURE cycles %0d", window_cycles);
        end
        $display("%0d cycles, %0d hits, %0d responses compared", cycle, hits_seen, responses_seen);
        $display("hits by bit: %p", hits_by_bit);
        if (hits_seen == 0 && test != "config")
            fail("no hit was compared");
        $display("BENCH PASS");
        $finish;
    end

endmodule
