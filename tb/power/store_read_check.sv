`timescale 1ns/1ps

package store_read_counts;
    longint words_checked = 0;
    longint words_skipped = 0;
    longint previous_windows = 0;
    longint current_windows = 0;
    longint previous_only_even = 0;
    longint previous_only_odd = 0;
    longint printed_total = 0;
    bit     empty_reported = 1'b0;

    function automatic longint total();
        return words_checked + words_skipped + previous_windows + current_windows;
    endfunction
endpackage

// Banks of the store as release 1.2 ran them, read at every edge of the ungated clock, and
// the store's word compared with them wherever a hit uses it.
module store_read_check (
    input wire         clk,
    input wire [7:0]   delay,
    input wire         hit_valid,
    input wire [63:0]  read_bank,
    input wire         bank0_we,
    input wire [5:0]   bank0_addr,
    input wire [255:0] bank0_wdata,
    input wire         bank1_we,
    input wire [5:0]   bank1_addr,
    input wire [255:0] bank1_wdata,
    input wire [255:0] word
);

    import store_read_counts::*;

    // shadow banks
    // every entry starts unknown, because the simulator fills the two copies of a bank with
    // different random values, and a word read from an entry never written is not compared
    logic [255:0] shadow0 [64];
    logic [255:0] shadow1 [64];
    bit   [63:0]  written0 = '0;
    bit   [63:0]  written1 = '0;
    logic [255:0] shadow0_rdata;
    logic [255:0] shadow1_rdata;
    bit           shadow0_known = 1'b0;
    bit           shadow1_known = 1'b0;

    always @(posedge clk) begin
        shadow0_rdata <= shadow0[bank0_addr];
        shadow0_known <= written0[bank0_addr];
        if (bank0_we === 1'b1) begin
            shadow0[bank0_addr] <= bank0_wdata;
            written0[bank0_addr] <= 1'b1;
        end
        shadow1_rdata <= shadow1[bank1_addr];
        shadow1_known <= written1[bank1_addr];
        if (bank1_we === 1'b1) begin
            shadow1[bank1_addr] <= bank1_wdata;
            written1[bank1_addr] <= 1'b1;
        end
    end

    // word of the ungated store
    logic [255:0] shadow_word;
    bit           shadow_known;

    always @(*) begin
        shadow_known = 1'b1;
        for (int g = 0; g < 64; g++) begin
            shadow_word[4*g +: 4] = read_bank[g] ? shadow1_rdata[4*g +: 4] : shadow0_rdata[4*g +: 4];
            if (!(read_bank[g] ? shadow1_known : shadow0_known))
                shadow_known = 1'b0;
        end
    end

    // delay parity from the clipped value, apart from the store's own decode
    wire [7:0] delay_clipped = (delay < 8'd2) ? 8'd2 : (delay > 8'd128) ? 8'd128 : delay;
    wire       odd_delay = delay_clipped[0];

    // A hit in cycle n uses the words of cycles n and n+1 for an even delay, n-1 and n for an
    // odd one. Each check runs at the end of cycle n+1, so the two words before are kept.
    // Hits less than 12 cycles after a delay change are left out, because their triggers
    // are not defined.
    logic [255:0] word_before [2];
    logic [255:0] shadow_before [2];
    bit           known_before [2];
    bit           hit_before = 1'b0;
    bit           odd_before = 1'b0;
    realtime      hit_time = 0.0;
    logic [7:0]   delay_before = 8'd0;
    int           settled = 0;

    task automatic compare(input logic [255:0] seen, input logic [255:0] expected, input bit known,
                           input string which);
        if (!known) begin
            words_skipped++;
        end else begin
            words_checked++;
            if (seen !== expected)
                $error("stale bank read: the %s word of a hit at %0.3f ns is %h, the ungated banks give %h",
                       which, hit_time, seen, expected);
        end
    endtask

    always @(posedge clk) begin
        if (hit_before && settled >= 12) begin
            if (odd_before) begin
                compare(word_before[1], shadow_before[1], known_before[1], "previous");
                compare(word_before[0], shadow_before[0], known_before[0], "current");
            end else begin
                compare(word_before[0], shadow_before[0], known_before[0], "previous");
                compare(word, shadow_word, shadow_known, "current");
            end
        end

        word_before[1] <= word_before[0];
        shadow_before[1] <= shadow_before[0];
        known_before[1] <= known_before[0];
        word_before[0] <= word;
        shadow_before[0] <= shadow_word;
        known_before[0] <= shadow_known;
        hit_before <= hit_valid === 1'b1;
        hit_time <= $realtime;
        odd_before <= odd_delay;
        delay_before <= delay;
        settled <= (delay !== delay_before) ? 0 : (settled < 1000 ? settled + 1 : settled);
    end

    // a run in which no hit used the store has compared nothing, so it must not pass
    final begin
        if (words_checked == 0 && !empty_reported) begin
            empty_reported = 1'b1;
            $error("no hit used a word of the store, so no bank read was compared");
        end
    end

endmodule

// windows of the refinement's search stage, by the words that they reach
module refine_window_count (
    input wire clk,
    input wire hit_valid,
    input wire odd_delay,
    input wire search_valid,
    input wire search_previous,
    input wire search_current
);

    import store_read_counts::*;

    // hits of the three cycles before, so that a search knows whether its hit had one before it
    bit [2:0] hits_before = 3'd0;
    int       quiet = 0;
    longint   seen_total = 0;

    always @(posedge clk) begin
        hits_before <= {hits_before[1:0], hit_valid === 1'b1};
        if (search_valid === 1'b1) begin
            if (search_previous)
                previous_windows++;
            if (search_current)
                current_windows++;
            if (search_previous && !search_current && !hits_before[2]) begin
                if (odd_delay)
                    previous_only_odd++;
                else
                    previous_only_even++;
            end
        end
    end

    // The bench prints its verdict last, so the counts go out once the hits have stopped for
    // 16 cycles, before the run winds down. Each instance watches the shared totals and the
    // first to find them quiet and unprinted prints them.
    always @(posedge clk) begin
        if (total() != seen_total) begin
            seen_total = total();
            quiet = 0;
        end else if (quiet < 16) begin
            quiet++;
        end else if (printed_total != seen_total) begin
            printed_total = seen_total;
            $display("refine windows: %0d reach the previous word, %0d the current word", previous_windows,
                     current_windows);
            $display("refine windows wholly in the previous word, with no hit the cycle before: %0d at even delays, %0d at odd",
                     previous_only_even, previous_only_odd);
            $display("store words compared with the ungated banks: %0d, %0d never written and skipped",
                     words_checked, words_skipped);
        end
    end

endmodule

bind recon_store store_read_check u_read_check (
    .clk         (clk),
    .delay       (delay),
    .hit_valid   (hit_valid),
    .read_bank   (read_bank),
    .bank0_we    (u_bank0.we),
    .bank0_addr  (u_bank0.addr),
    .bank0_wdata (u_bank0.wdata),
    .bank1_we    (u_bank1.we),
    .bank1_addr  (u_bank1.addr),
    .bank1_wdata (u_bank1.wdata),
    .word        (word)
);

bind hit_refine refine_window_count u_window_count (
    .clk             (clk),
    .hit_valid       (hit_valid),
    .odd_delay       (odd_delay),
    .search_valid    (search_valid),
    .search_previous (search_previous),
    .search_current  (search_current)
);
