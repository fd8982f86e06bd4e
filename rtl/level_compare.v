module level_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [63:0] samples,
    input  wire        sample_valid,
    input  wire [63:0] levels,
    output reg  [7:0]  high_a,
    output reg  [7:0]  low_a,
    output reg  [7:0]  high_b,
    output reg  [7:0]  low_b,
    output reg  [4:0]  decision_valid,
    output wire [7:0]  known_a,
    output wire [7:0]  state_a,
    output wire [7:0]  known_b,
    output wire [7:0]  state_b
);

    // threshold comparisons, one copy of the levels for each half of the word
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : compare
            wire signed [7:0] sample = samples[k*8 +: 8];
            wire [31:0] copy = levels[(k/4)*32 +: 32];
            wire signed [7:0] upper_a = copy[7:0];
            wire signed [7:0] lower_a = copy[15:8];
            wire signed [7:0] upper_b = copy[23:16];
            wire signed [7:0] lower_b = copy[31:24];
            wire reach_a = sample >= upper_a;
            wire reach_b = sample >= upper_b;

            always @(posedge clk) begin
                high_a[k] <= reach_a;
                low_a[k] <= ~reach_a & (sample < lower_a);
                high_b[k] <= reach_b;
                low_b[k] <= ~reach_b & (sample < lower_b);
            end
        end
    endgenerate

    // copies of the valid bit for each half of the two width counters
    always @(posedge clk) begin
        decision_valid <= {5{rst_n & sample_valid}};
    end

    // level states, unknown while known is low
    reg level_known_a;
    reg level_high_a;
    reg level_known_b;
    reg level_high_b;

    wire [7:0] decided_a;
    wire [7:0] last_a;
    wire [7:0] decided_b;
    wire [7:0] last_b;

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (1)
    ) u_prefix_a (
        .mark  (high_a | low_a),
        .value (high_a),
        .found (decided_a),
        .last  (last_a)
    );

    last_mark_prefix #(
        .COUNT (8),
        .WIDTH (1)
    ) u_prefix_b (
        .mark  (high_b | low_b),
        .value (high_b),
        .found (decided_b),
        .last  (last_b)
    );

    // state before each sample
    assign known_a[0] = level_known_a;
    assign state_a[0] = level_high_a;
    assign known_b[0] = level_known_b;
    assign state_b[0] = level_high_b;

    generate
        for (k = 1; k < 8; k = k + 1) begin : prior
            assign known_a[k] = decided_a[k-1] | level_known_a;
            assign state_a[k] = decided_a[k-1] ? last_a[k-1] : level_high_a;
            assign known_b[k] = decided_b[k-1] | level_known_b;
            assign state_b[k] = decided_b[k-1] ? last_b[k-1] : level_high_b;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            level_known_a <= 1'b0;
            level_high_a <= 1'b0;
            level_known_b <= 1'b0;
            level_high_b <= 1'b0;
        end else if (decision_valid[0]) begin
            level_known_a <= level_known_a | decided_a[7];
            level_high_a <= decided_a[7] ? last_a[7] : level_high_a;
            level_known_b <= level_known_b | decided_b[7];
            level_high_b <= decided_b[7] ? last_b[7] : level_high_b;
        end
    end

endmodule
