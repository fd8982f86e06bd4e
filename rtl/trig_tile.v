module trig_tile #(
    parameter TAPS = 8,
    parameter SCAN_CHAINS = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   band_valid,
    input  wire [63:0]            band_data,

    output wire [7:0]             hit_valid,
    output wire [23:0]            hit_index,

    input  wire                   cfg_req,
    input  wire                   cfg_write,
    input  wire [7:0]             cfg_addr,
    input  wire [31:0]            cfg_wdata,
    output wire                   cfg_rvalid,
    output wire [31:0]            cfg_rdata,

    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // first capture copy of sample j; copy k of it serves phase j + k
    function integer copy_base;
        input integer sample;
        integer earlier;
        begin
            copy_base = 0;
            for (earlier = 0; earlier < sample; earlier = earlier + 1)
                copy_base = copy_base + ((8 - earlier < TAPS) ? 8 - earlier : TAPS);
        end
    endfunction

    localparam COPIES = TAPS * (TAPS + 1) / 2 + (8 - TAPS) * TAPS;

    // scan chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // configuration
    wire                 enable;
    wire [23:0]          scale;
    wire [63:0]          levels;
    wire [1:0]           glitch_mode;
    wire [3:0]           runt_mode;
    wire [15:0]          glitch_limit;
    wire [31:0]          runt_limit;
    wire [8*TAPS*15-1:0] coefficients;

    tile_config #(
        .TAPS (TAPS)
    ) u_config (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .enable       (enable),
        .scale        (scale),
        .levels       (levels),
        .glitch_mode  (glitch_mode),
        .runt_mode    (runt_mode),
        .glitch_limit (glitch_limit),
        .runt_limit   (runt_limit),
        .coefficients (coefficients)
    );

    // rank 1, one copy of each sample for each phase that reads it
    reg              sample_valid;
    reg [COPIES*8-1:0] sample_copies;

    always @(posedge clk) begin
        sample_valid <= rst_n & band_valid;
    end

    genvar j;
    genvar k;
    generate
        for (j = 0; j < 8; j = j + 1) begin : sample
            for (k = 0; k < TAPS && j + k < 8; k = k + 1) begin : copy
                always @(posedge clk) begin
                    sample_copies[(copy_base(j) + k)*8 +: 8] <= band_data[j*8 +: 8];
                end
            end
        end
    endgenerate

    // ranks 2 and 3
    wire [8*14-1:0] filtered;
    wire            filtered_valid;

    poly_filter #(
        .TAPS (TAPS)
    ) u_filter (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sample_copies  (sample_copies),
        .sample_valid   (sample_valid),
        .coefficients   (coefficients),
        .filtered       (filtered),
        .filtered_valid (filtered_valid)
    );

    // scaling into rank 4
    wire [63:0] scaled;

    generate
        for (j = 0; j < 8; j = j + 1) begin : scaler
            sample_scale u_scale (
                .sum    (filtered[j*14 +: 14]),
                .shift  (scale[j*3 +: 3]),
                .sample (scaled[j*8 +: 8])
            );
        end
    endgenerate

    // ranks 4 and 5
    wire [7:0] high_a;
    wire [7:0] low_a;
    wire [7:0] high_b;
    wire [7:0] low_b;
    wire [4:0] decision_valid;
    wire [7:0] known_a;
    wire [7:0] state_a;
    wire [7:0] known_b;
    wire [7:0] state_b;

    level_compare u_levels (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .samples        (scaled),
        .sample_valid   (filtered_valid),
        .levels         (levels),
        .high_a         (high_a),
        .low_a          (low_a),
        .high_b         (high_b),
        .low_b          (low_b),
        .decision_valid (decision_valid),
        .known_a        (known_a),
        .state_a        (state_a),
        .known_b        (known_b),
        .state_b        (state_b)
    );

    wire [7:0]  hit_valid_next;
    wire [23:0] hit_index_next;

    trig_qualifier u_qualifier (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .high_a         (high_a),
        .low_a          (low_a),
        .high_b         (high_b),
        .low_b          (low_b),
        .decision_valid (decision_valid),
        .known_a        (known_a),
        .state_a        (state_a),
        .known_b        (known_b),
        .state_b        (state_b),
        .glitch_limit   (glitch_limit),
        .runt_limit     (runt_limit),
        .glitch_mode    (glitch_mode),
        .runt_mode      (runt_mode),
        .hit_valid      (hit_valid_next),
        .hit_index      (hit_index_next)
    );

    // rank 6, the hit register at the east edge
    reg [7:0]  hit_valid_q;
    reg [23:0] hit_index_q;

    always @(posedge clk) begin
        hit_valid_q <= hit_valid_next;
        hit_index_q <= hit_index_next;
    end

    assign hit_valid = hit_valid_q;
    assign hit_index = hit_index_q;

endmodule
