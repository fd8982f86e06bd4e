`timescale 1ns/1ps

// Registers of the refinement as release 1.2 clocked them, in every cycle, and the gated ones
// compared with them wherever the search, pick or place stage reads them.
module refine_registers_check (
    input wire         clk,
    input wire [7:0]   delay,
    input wire         odd_delay,
    input wire [63:0]  levels,
    input wire [63:0]  current_levels,
    input wire [63:0]  previous_levels_n,
    input wire [1:0]   wait_falling,
    input wire [7:0]   window_byte,
    input wire [5:0]   window_base,
    input wire         search_valid,
    input wire [15:0]  search_rise_byte,
    input wire [15:0]  search_fall_byte,
    input wire [5:0]   search_base,
    input wire         search_current,
    input wire         search_previous,
    input wire [10:0]  levels_coarse,
    input wire         words_valid,
    input wire         pick_valid,
    input wire [10:0]  pick_levels,
    input wire [7:0]   pick_fine,
    input wire [5:0]   pick_base,
    input wire         pick_words_valid
);

    // ungated copies
    logic [63:0] late_n;
    logic [63:0] current;
    logic [63:0] previous_n;
    logic [15:0] rise_byte;
    logic [15:0] fall_byte;
    logic [5:0]  base;
    logic        reaches_current;
    logic        reaches_previous;
    logic [10:0] coarse;
    logic [7:0]  fine;
    logic [5:0]  fine_base;
    logic        fine_words_valid;

    always @(posedge clk) begin
        late_n <= ~levels;
        current <= odd_delay ? ~late_n : levels;
        previous_n <= ~current;
        rise_byte <= wait_falling[0] ? 16'd0 : {2{window_byte}};
        fall_byte <= wait_falling[1] ? {2{window_byte}} : 16'd0;
        base <= window_base;
        reaches_current <= (window_base >= 6'd28);
        reaches_previous <= (window_base < 6'd32);
        coarse <= levels_coarse;
        fine <= 8'd1 << search_base[2:0];
        fine_base <= search_base;
        fine_words_valid <= words_valid;
    end

    // Triggers are not defined for 12 cycles after a delay change, so no compare runs then.
    logic [7:0] delay_before = 8'd0;
    int         settled = 0;

    always @(posedge clk) begin
        if (settled >= 12 && search_valid === 1'b1) begin
            if (search_current && current_levels !== current)
                $error("gated refinement: current levels %h, ungated %h", current_levels, current);
            if (search_previous && previous_levels_n !== previous_n)
                $error("gated refinement: previous levels %h, ungated %h", ~previous_levels_n, ~previous_n);
            if ({search_rise_byte, search_fall_byte, search_base, search_current, search_previous} !==
                {rise_byte, fall_byte, base, reaches_current, reaches_previous})
                $error("gated refinement: search registers differ from the ungated ones");
        end
        if (settled >= 12 && pick_valid === 1'b1) begin
            if ({pick_levels, pick_fine, pick_base, pick_words_valid} !== {coarse, fine, fine_base, fine_words_valid})
                $error("gated refinement: pick registers differ from the ungated ones");
        end
        delay_before <= delay;
        settled <= (delay !== delay_before) ? 0 : (settled < 1000 ? settled + 1 : settled);
    end

endmodule

bind hit_refine refine_registers_check u_registers_check (
    .clk               (clk),
    .delay             (delay),
    .odd_delay         (odd_delay),
    .levels            ({below_fall, above_rise}),
    .current_levels    (current_levels),
    .previous_levels_n (previous_levels_n),
    .wait_falling      (wait_falling),
    .window_byte       (window_byte),
    .window_base       (window_base),
    .search_valid      (search_valid),
    .search_rise_byte  (search_rise_byte),
    .search_fall_byte  (search_fall_byte),
    .search_base       (search_base),
    .search_current    (search_current),
    .search_previous   (search_previous),
    .levels_coarse     (levels_coarse),
    .words_valid       (words_valid),
    .pick_valid        (pick_valid),
    .pick_levels       (pick_levels),
    .pick_fine         (pick_fine),
    .pick_base         (pick_base),
    .pick_words_valid  (pick_words_valid)
);
