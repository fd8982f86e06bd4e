module trig_qualifier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [7:0]  high_a,
    input  wire [7:0]  low_a,
    input  wire [7:0]  high_b,
    input  wire [7:0]  low_b,
    input  wire [4:0]  decision_valid,
    input  wire [7:0]  known_a,
    input  wire [7:0]  state_a,
    input  wire [7:0]  known_b,
    input  wire [7:0]  state_b,
    input  wire [15:0] glitch_limit,
    input  wire [31:0] runt_limit,
    input  wire [1:0]  glitch_mode,
    input  wire [3:0]  runt_mode,
    output wire [7:0]  hit_valid,
    output wire [23:0] hit_index
);

    // the counter plus k is below the limit when the limit less the counter exceeds k,
    // and saturation at 65535 never changes that answer
    function exceeds;
        input [16:0] margin;
        input [2:0]  k;
        begin
            exceeds = ~margin[16] & ((|margin[15:3]) | (margin[2:0] > k));
        end
    endfunction

    // the last sample is first when no other is set
    function [2:0] first_index;
        input [6:0] hits;
        reg   [2:0] half;
        begin
            first_index[2] = ~(|hits[3:0]);
            half = first_index[2] ? hits[6:4] : hits[2:0];
            first_index[1] = ~(|half[1:0]);
            first_index[0] = first_index[1] ? ~half[2] : ~half[0];
        end
    endfunction

    // events
    wire [7:0] rise_a = high_a & known_a & ~state_a;
    wire [7:0] fall_a = low_a & known_a & state_a;
    wire [7:0] rise_b = high_b & known_b & ~state_b;
    wire [7:0] fall_b = low_b & known_b & state_b;
    wire [7:0] in_window = known_a & ~state_a & known_b & state_b;

    // position of the last event up to each sample
    wire [23:0] position = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    wire [7:0]  seen_a;
    wire [23:0] last_event_a;
    wire [7:0]  seen_b;
    wire [23:0] last_event_b;

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (3)
    ) u_events_a (
        .mark  (rise_a | fall_a),
        .value (position),
        .found (seen_a),
        .last  (last_event_a)
    );

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (3)
    ) u_events_b (
        .mark  (rise_b | fall_b),
        .value (position),
        .found (seen_b),
        .last  (last_event_b)
    );

    // width counters at the end of the cycle
    reg [15:0] width_a;
    // two copies keep each under 16 loads
    reg  [1:0] width_valid_a;
    reg [15:0] width_b;
    reg        width_valid_b;

    wire [16:0] step_a = {1'b0, width_a} + 17'd8;
    wire [16:0] step_b = {1'b0, width_b} + 17'd8;
    wire [3:0]  since_a = 4'd8 - {1'b0, last_event_a[23:21]};
    wire [3:0]  since_b = 4'd8 - {1'b0, last_event_b[23:21]};
    wire [15:0] width_end_a = seen_a[7] ? {12'd0, since_a} : (step_a[16] ? 16'hffff : step_a[15:0]);
    wire [15:0] width_end_b = seen_b[7] ? {12'd0, since_b} : (step_b[16] ? 16'hffff : step_b[15:0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            width_a[7:0] <= 8'd0;
        end else if (decision_valid[1]) begin
            width_a[7:0] <= width_end_a[7:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            width_a[15:8] <= 8'd0;
        end else if (decision_valid[2]) begin
            width_a[15:8] <= width_end_a[15:8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            width_b[7:0] <= 8'd0;
        end else if (decision_valid[3]) begin
            width_b[7:0] <= width_end_b[7:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            width_b[15:8] <= 8'd0;
        end else if (decision_valid[4]) begin
            width_b[15:8] <= width_end_b[15:8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            width_valid_a <= 2'b00;
            width_valid_b <= 1'b0;
        end else if (decision_valid[0]) begin
            width_valid_a <= width_valid_a | {2{seen_a[7]}};
            width_valid_b <= width_valid_b | seen_b[7];
        end
    end

    // widths against the limits, from the counter or from an event in this cycle
    wire [16:0] glitch_margin_a = {1'b0, glitch_limit} - {1'b0, width_a};
    wire [15:0] runt_limit_a = runt_limit[15:0];
    wire [15:0] runt_limit_b = runt_limit[31:16];
    wire [16:0] runt_margin_a = {1'b0, runt_limit_a} - {1'b0, width_a};
    wire [16:0] runt_margin_b = {1'b0, runt_limit_b} - {1'b0, width_b};
    wire [7:0]  glitch_short;
    wire [7:0]  runt_short_a;
    wire [7:0]  runt_short_b;
    wire [7:0]  glitch_ok;
    wire [7:0]  runt_rise_ok;
    wire [7:0]  runt_fall_ok;

    // no event lies zero samples back, so entry 0 only repeats entry 1
    assign glitch_short[0] = glitch_short[1];
    assign glitch_short[7] = |glitch_limit[15:3];
    assign runt_short_a[0] = runt_short_a[1];
    assign runt_short_a[7] = |runt_limit_a[15:3];
    assign runt_short_b[0] = runt_short_b[1];
    assign runt_short_b[7] = |runt_limit_b[15:3];

    genvar k;
    generate
        for (k = 1; k < 7; k = k + 1) begin : short
            localparam [2:0] DISTANCE = k;

            assign glitch_short[k] = (|glitch_limit[15:3]) | (glitch_limit[2:0] > DISTANCE);
            assign runt_short_a[k] = (|runt_limit_a[15:3]) | (runt_limit_a[2:0] > DISTANCE);
            assign runt_short_b[k] = (|runt_limit_b[15:3]) | (runt_limit_b[2:0] > DISTANCE);
        end

        for (k = 0; k < 8; k = k + 1) begin : width
            localparam [2:0] SAMPLE = k;

            wire valid_a;
            wire valid_b;
            wire glitch_below_a;
            wire runt_below_a;
            wire runt_below_b;

            if (k == 0) begin : first
                assign valid_a = width_valid_a[0];
                assign valid_b = width_valid_b;
                assign glitch_below_a = exceeds(glitch_margin_a, 3'd0);
                assign runt_below_a = exceeds(runt_margin_a, 3'd0);
                assign runt_below_b = exceeds(runt_margin_b, 3'd0);
            end else begin : later
                wire [2:0] distance_a = SAMPLE - last_event_a[(k-1)*3 +: 3];
                wire [2:0] distance_b = SAMPLE - last_event_b[(k-1)*3 +: 3];

                assign valid_a = width_valid_a[k/4] | seen_a[k-1];
                assign valid_b = width_valid_b | seen_b[k-1];
                assign glitch_below_a = seen_a[k-1] ? glitch_short[distance_a] : exceeds(glitch_margin_a, SAMPLE);
                assign runt_below_a = seen_a[k-1] ? runt_short_a[distance_a] : exceeds(runt_margin_a, SAMPLE);
                assign runt_below_b = seen_b[k-1] ? runt_short_b[distance_b] : exceeds(runt_margin_b, SAMPLE);
            end

            assign glitch_ok[k] = valid_a & (glitch_below_a ^ glitch_mode[k/4]);
            assign runt_rise_ok[k] = valid_a & (runt_below_a ^ runt_mode[k/4]);
            assign runt_fall_ok[k] = valid_b & (runt_below_b ^ runt_mode[2 + k/4]);
        end
    endgenerate

    // rank 5
    reg [7:0] rise_a_q;
    reg [7:0] fall_a_q;
    reg [7:0] rise_b_q;
    reg [7:0] fall_b_q;
    reg [7:0] high_a_q;
    reg [7:0] low_b_q;
    reg [7:0] in_window_q;
    reg [7:0] glitch_ok_q;
    reg [7:0] runt_rise_ok_q;
    reg [7:0] runt_fall_ok_q;
    reg       event_valid;

    always @(posedge clk) begin
        rise_a_q <= rise_a;
        fall_a_q <= fall_a;
        rise_b_q <= rise_b;
        fall_b_q <= fall_b;
        high_a_q <= high_a;
        low_b_q <= low_b;
        in_window_q <= in_window;
        glitch_ok_q <= glitch_ok;
        runt_rise_ok_q <= runt_rise_ok;
        runt_fall_ok_q <= runt_fall_ok;
        event_valid <= rst_n & decision_valid[0];
    end

    // runt flags, where a clear wins over a set at the same sample
    reg runt_positive;
    reg runt_negative;

    wire [7:0] positive_seen;
    wire [7:0] positive_last;
    wire [7:0] negative_seen;
    wire [7:0] negative_last;

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (1)
    ) u_positive (
        .mark  (rise_b_q | high_a_q | fall_b_q),
        .value (rise_b_q & ~high_a_q),
        .found (positive_seen),
        .last  (positive_last)
    );

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (1)
    ) u_negative (
        .mark  (fall_a_q | low_b_q | rise_a_q),
        .value (fall_a_q & ~low_b_q),
        .found (negative_seen),
        .last  (negative_last)
    );

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            runt_positive <= 1'b0;
            runt_negative <= 1'b0;
        end else if (event_valid) begin
            runt_positive <= positive_seen[7] ? positive_last[7] : runt_positive;
            runt_negative <= negative_seen[7] ? negative_last[7] : runt_negative;
        end
    end

    // runt flags before each sample
    wire [7:0] positive_before;
    wire [7:0] negative_before;

    assign positive_before[0] = runt_positive;
    assign negative_before[0] = runt_negative;

    generate
        for (k = 1; k < 8; k = k + 1) begin : prior
            assign positive_before[k] = positive_seen[k-1] ? positive_last[k-1] : runt_positive;
            assign negative_before[k] = negative_seen[k-1] ? negative_last[k-1] : runt_negative;
        end
    endgenerate

    // hits of each machine and direction
    wire [63:0] hits;

    assign hits[7:0] = rise_a_q;
    assign hits[15:8] = fall_a_q;
    assign hits[23:16] = rise_a_q & in_window_q;
    assign hits[31:24] = fall_b_q & in_window_q;
    assign hits[39:32] = rise_a_q & glitch_ok_q;
    assign hits[47:40] = fall_a_q & glitch_ok_q;
    assign hits[55:48] = rise_a_q & negative_before & runt_rise_ok_q;
    assign hits[63:56] = fall_b_q & positive_before & runt_fall_ok_q;

    // reset clears the hit register at its first edge
    wire report = rst_n & enable & event_valid;

    // first hit of each kind
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : kind
            wire [7:0] kind_hits = hits[b*8 +: 8];
            wire any = report & (|kind_hits);

            assign hit_valid[b] = any;
            assign hit_index[b*3 +: 3] = any ? first_index(kind_hits[6:0]) : 3'd0;
        end
    endgenerate

endmodule
