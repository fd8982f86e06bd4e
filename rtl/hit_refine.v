module hit_refine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         out_rst_n,
    input  wire         scan_en,

    input  wire         hit_valid,
    input  wire         hit_falling,
    input  wire [2:0]   hit_index,
    input  wire         read_late,

    input  wire         word_valid,
    input  wire [255:0] word,

    input  wire         arm,
    input  wire [7:0]   delay,
    input  wire [4:0]   offset,
    input  wire [127:0] refine,
    input  wire [10:0]  time_clear,
    input  wire [15:0]  holdoff,

    output wire         trig_valid,
    output wire [47:0]  trig_time
);

    // levels of each sample as the word leaves the bank
    // refine holds eight copies of the levels, each serving four samples
    wire [31:0] above_rise;
    wire [31:0] below_fall;

    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : g_sample
            wire signed [7:0] level_rise = refine[16*(s/4) +: 8];
            wire signed [7:0] level_fall = refine[16*(s/4)+8 +: 8];
            wire signed [7:0] sample = word[8*s +: 8];
            assign above_rise[s] = (sample >= level_rise);
            assign below_fall[s] = (sample < level_fall);
        end
    endgenerate

    // odd delays take one word more
    wire odd_delay = delay[0] & (delay[7:1] != 7'd0) & ~delay[7];

    // wait for the words
    // the direction is held twice, for the rising and the falling byte selects
    reg       wait_valid;
    reg [1:0] wait_falling;
    reg [2:0] wait_index;

    always @(posedge clk) begin
        if (!rst_n)
            wait_valid <= 1'b0;
        else
            wait_valid <= hit_valid;
    end

    always @(posedge clk) begin
        wait_falling <= {2{hit_falling}};
        wait_index <= hit_index;
    end

    // the late and previous words are held inverted, to save an inverter after each flop
    reg [63:0] late_levels_n;
    reg [63:0] current_levels;
    reg [63:0] previous_levels_n;
    reg        late_valid;
    reg        current_valid;
    reg        previous_valid;

    // The level registers load only at the edges whose words a hit searches: for a hit arriving
    // in cycle n, late at n and n+1 (odd delays alone), current at n+1 and n+2, previous at n+2.
    // They hold stale words otherwise, and no search reads them then. The search and pick
    // registers below load only behind a valid hit in the same way.
    wire late_clk;
    wire current_clk;
    wire search_clk;

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (odd_delay & (read_late | hit_valid)),
        .test_enable (scan_en),
        .gated_clk   (late_clk)
    );

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (hit_valid | wait_valid),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    // the previous word and the search registers load in the same cycles
    clock_gate u_search_gate (
        .clk         (clk),
        .enable      (wait_valid),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always @(posedge late_clk) begin
        late_levels_n <= ~{below_fall, above_rise};
    end

    always @(posedge current_clk) begin
        current_levels <= odd_delay ? ~late_levels_n : {below_fall, above_rise};
    end

    always @(posedge search_clk) begin
        previous_levels_n <= ~current_levels;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            late_valid <= 1'b0;
            current_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            late_valid <= word_valid;
            current_valid <= odd_delay ? late_valid : word_valid;
            previous_valid <= current_valid;
        end
    end

    // window start, as a sample of {current, previous}
    wire [4:0] offset_clipped = (offset > 5'd28) ? 5'd28 : offset;
    wire [5:0] window_base = {1'b0, wait_index, 2'b00} + (6'd28 - {1'b0, offset_clipped});

    // The coarse shift and the rising or falling choice are held as one-hot byte selects,
    // twice, one copy for the lower six window bits and one for the upper five, so that no
    // select register drives more than 16 loads.
    reg        search_valid;
    reg [15:0] search_rise_byte;
    reg [15:0] search_fall_byte;
    reg [5:0] search_base;
    reg       search_current;
    reg       search_previous;

    wire [7:0] window_byte = 8'd1 << window_base[5:3];

    always @(posedge clk) begin
        if (!rst_n)
            search_valid <= 1'b0;
        else
            search_valid <= wait_valid;
    end

    always @(posedge search_clk) begin
        search_rise_byte <= wait_falling[0] ? 16'd0 : {2{window_byte}};
        search_fall_byte <= wait_falling[1] ? {2{window_byte}} : 16'd0;
        search_base <= window_base;
        search_current <= (window_base >= 6'd28);
        search_previous <= (window_base < 6'd32);
    end

    // window levels, first to the nearest eight samples
    wire [71:0] rise_levels = {8'd0, current_levels[31:0], ~previous_levels_n[31:0]};
    wire [71:0] fall_levels = {8'd0, current_levels[63:32], ~previous_levels_n[63:32]};
    wire [10:0] levels_coarse;
    wire        words_valid = (~search_current | current_valid) & (~search_previous | previous_valid);

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 11; b = b + 1) begin : g_coarse
            wire [7:0] rise_column;
            wire [7:0] fall_column;

            for (k = 0; k < 8; k = k + 1) begin : g_byte
                assign rise_column[k] = rise_levels[8*k + b];
                assign fall_column[k] = fall_levels[8*k + b];
            end

            wire [7:0] rise_byte = search_rise_byte[8*(b/6) +: 8];
            wire [7:0] fall_byte = search_fall_byte[8*(b/6) +: 8];

            assign levels_coarse[b] = |(rise_byte & rise_column) | |(fall_byte & fall_column);
        end
    endgenerate

    reg        pick_valid;
    reg [10:0] pick_levels;
    reg [7:0]  pick_fine;
    reg [5:0]  pick_base;
    reg        pick_words_valid;

    always @(posedge clk) begin
        if (!rst_n)
            pick_valid <= 1'b0;
        else
            pick_valid <= search_valid;
    end

    wire pick_clk;

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (search_valid),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge pick_clk) begin
        pick_levels <= levels_coarse;
        pick_fine <= 8'd1 << search_base[2:0];
        pick_base <= search_base;
        pick_words_valid <= words_valid;
    end

    // then to the window start and the three samples after it
    wire [3:0] pick_window;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_fine
            assign pick_window[b] = |(pick_fine & pick_levels[b +: 8]);
        end
    endgenerate

    // first crossing
    // a crossing at the last sample of the window gives the coarse position, and only
    // the first three are searched
    wire [2:0] crossing = ~pick_window[2:0] & pick_window[3:1];
    reg  [5:0] position_step;

    always @(*) begin
        if (!pick_words_valid)
            position_step = 6'd36;
        else if (crossing[0])
            position_step = 6'd33;
        else if (crossing[1])
            position_step = 6'd34;
        else if (crossing[2])
            position_step = 6'd35;
        else
            position_step = 6'd36;
    end

    // base less 31 to 28, modulo 64
    wire [5:0] position = pick_base + position_step;

    reg       place_valid;
    reg [5:0] place_position;

    always @(posedge clk) begin
        if (!rst_n)
            place_valid <= 1'b0;
        else
            place_valid <= pick_valid;
    end

    always @(posedge clk) begin
        place_position <= position;
    end

    // cycle count of the samples now in the place stage, and the count one less
    localparam [42:0] COUNT_RESET = 43'h7FF_FFFF_FFF4;
    localparam [42:0] BEFORE_RESET = 43'h7FF_FFFF_FFF3;

    reg [42:0] cycle_count;
    reg [42:0] cycle_before;

    // reset starts the count at -12, so that the first samples after reset are cycle 0
    // time_clear comes as eleven copies, one for four bits of each count
    wire [42:0] count_next = cycle_count + 43'd1;

    generate
        for (b = 0; b < 11; b = b + 1) begin : g_count
            localparam LOW = 4 * b;
            localparam WIDTH = (b == 10) ? 3 : 4;

            always @(posedge clk) begin
                if (!rst_n) begin
                    cycle_count[LOW +: WIDTH] <= COUNT_RESET[LOW +: WIDTH];
                    cycle_before[LOW +: WIDTH] <= BEFORE_RESET[LOW +: WIDTH];
                end else if (time_clear[b]) begin
                    cycle_count[LOW +: WIDTH] <= {WIDTH{1'b0}};
                    cycle_before[LOW +: WIDTH] <= {WIDTH{1'b1}};
                end else begin
                    cycle_count[LOW +: WIDTH] <= count_next[LOW +: WIDTH];
                    cycle_before[LOW +: WIDTH] <= cycle_count[LOW +: WIDTH];
                end
            end
        end
    endgenerate

    // trigger holdoff
    // the zero flag has a flop of its own, so that the issue gate waits on no 16-bit compare
    reg [15:0] holdoff_count;
    reg        holdoff_zero;

    wire holdoff_run = out_rst_n & arm;

    // timestamp
    // arm gates the output too, for disarming to act in the next cycle
    // the output registers take the reset straight from the synchronizer, one cycle ahead
    // of the row registers, to hold trig_valid low from the second cycle of reset
    wire        issue = holdoff_run & place_valid & holdoff_zero;
    wire [42:0] time_high = place_position[5] ? cycle_before : cycle_count;

    // held inverted, for the flops to drive the ports without an inverter
    reg        trig_valid_n;
    reg [47:0] trig_time_n;

    always @(posedge clk) begin
        trig_valid_n <= ~issue;
        trig_time_n <= issue ? ~{time_high, place_position[4:0]} : {48{1'b1}};
    end

    // the count loads H in the issuing cycle and blocks the H cycles after it
    always @(posedge clk) begin
        if (!holdoff_run) begin
            holdoff_count <= 16'd0;
            holdoff_zero <= 1'b1;
        end else if (issue) begin
            holdoff_count <= holdoff;
            holdoff_zero <= (holdoff == 16'd0);
        end else begin
            holdoff_count <= holdoff_count - {15'd0, ~holdoff_zero};
            holdoff_zero <= holdoff_zero | (holdoff_count == 16'd1);
        end
    end

    assign trig_valid = ~trig_valid_n;
    assign trig_time = ~trig_time_n;

endmodule
