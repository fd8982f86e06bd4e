`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam int REPORT_LIMIT = 20;

    // each pattern runs through the longest chain and past it by the chain count
    localparam int SEGMENT = LONGEST_CHAIN + CHAINS + 1;
    localparam int CYCLES = 3 * SEGMENT + LONGEST_CHAIN;

    logic clk = 0;
    logic reg_clk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) reg_clk = ~reg_clk;

`ifdef SCAN_TOP
    trig_top dut (
        .clk(clk),
        .rst_n(1'b1),
        .time_clear(1'b0),
        .band_valid('0),
        .band_data('0),
        .recon_valid('0),
        .recon_data('0),
        .trig_valid(),
        .trig_time(),
        .reg_clk(reg_clk),
        .reg_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(),
        .reg_rdata(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    trig_tile dut (
        .clk(clk),
        .rst_n(1'b1),
        .band_valid(1'b0),
        .band_data('0),
        .hit_valid(),
        .hit_index(),
        .cfg_req(1'b0),
        .cfg_write(1'b0),
        .cfg_addr('0),
        .cfg_wdata('0),
        .cfg_rvalid(),
        .cfg_rdata(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    // walking one, alternating bits and a pseudo-random run, each different from chain to chain
    function automatic bit pattern(int chain, int cycle);
        int step;
        logic [31:0] state;
        if (cycle < SEGMENT)
            return cycle == chain;
        if (cycle < 2 * SEGMENT)
            return (cycle + chain) % 2 == 1;
        if (cycle < 3 * SEGMENT) begin
            step = cycle - 2 * SEGMENT;
            state = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15 * step;
            state = state ^ (state >> 15);
            state = state * 32'h2c1b3c6d;
            return state[17] ^ state[3];
        end
        return 0;
    endfunction

    int checked [CHAINS];
    int failed [CHAINS];
    int total_checked;
    int total_failed;
    int traced;
    bit expected;
    bit missing;

    initial begin
        if (CHAINS != $bits(scan_in))
            $fatal(1, "scan shift: %0d chains traced, %0d scan ports", CHAINS, $bits(scan_in));

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            // scan_out before this edge holds the bit driven CHAIN_FLOPS edges earlier
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < CHAIN_FLOPS[chain])
                    continue;
                expected = pattern(chain, cycle - CHAIN_FLOPS[chain]) ^ CHAIN_INVERTED[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    failed[chain]++;
                    if (total_failed++ < REPORT_LIMIT)
                        $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                end
            end

            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, cycle);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            traced += CHAIN_FLOPS[chain];
            total_checked += checked[chain];
            $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong",
                     chain, CHAIN_FLOPS[chain], CHAIN_INVERTED[chain] ? "inverted" : "true",
                     checked[chain], failed[chain]);
        end

        // a flop left out of every chain shortens one, which the shift alone would not notice
        missing = traced != SCAN_FLOPS;

        if (total_failed == 0 && !missing) begin
            $display("PASS scan shift: %0d chains, %0d flops, %0d bits checked", CHAINS, traced, total_checked);
            $finish;
        end else begin
            $display("FAIL scan shift: %0d of %0d bits wrong, %0d of %0d scan flops on chains",
                     total_failed, total_checked, traced, SCAN_FLOPS);
            $fatal(1, "scan shift failed");
        end
    end

endmodule
