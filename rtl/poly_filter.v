module poly_filter #(
    parameter TAPS = 8
) (
    input  wire                                              clk,
    input  wire                                              rst_n,
    input  wire                                              scan_en,
    input  wire [(TAPS*(TAPS+1)/2+(8-TAPS)*TAPS)*8-1:0]      sample_copies,
    input  wire                                              sample_valid,
    input  wire [8*TAPS*15-1:0]                              coefficients,
    output wire [8*14-1:0]                                   filtered,
    output reg                                               filtered_valid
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

    // first history copy of sample -age; copy p of it serves phase p
    function integer history_base;
        input integer age;
        integer younger;
        begin
            history_base = 0;
            for (younger = 1; younger < age; younger = younger + 1)
                history_base = history_base + TAPS - younger;
        end
    endfunction

    // words left after a number of carry-save levels
    function integer word_count;
        input integer level;
        integer step;
        begin
            word_count = 3 * TAPS + 1;
            for (step = 0; step < level; step = step + 1)
                word_count = 2 * (word_count / 3) + word_count % 3;
        end
    endfunction

    function integer slot_offset;
        input integer level;
        integer step;
        begin
            slot_offset = 0;
            for (step = 0; step < level; step = step + 1)
                slot_offset = slot_offset + word_count(step) / 3;
        end
    endfunction

    function integer level_total;
        input integer leaves;
        integer words;
        begin
            level_total = 0;
            for (words = leaves; words > 2; words = 2 * (words / 3) + words % 3)
                level_total = level_total + 1;
        end
    endfunction

    localparam HISTORY_COPIES = TAPS * (TAPS - 1) / 2;
    localparam LEAVES = 3 * TAPS + 1;
    localparam TREE_LEVELS = level_total(LEAVES);
    localparam EARLY_LEVELS = TREE_LEVELS - 3;
    localparam PARTIAL_WORDS = word_count(EARLY_LEVELS);

    // history, advanced in valid cycles and cleared by reset
    wire history_clk;
    wire [HISTORY_COPIES*8-1:0] history_next;
    reg  [HISTORY_COPIES*8-1:0] history;

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (sample_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    genvar age;
    genvar p;
    genvar k;
    genvar u;
    genvar l;
    generate
        for (age = 1; age < TAPS; age = age + 1) begin : history_age
            for (p = 0; p + age < TAPS; p = p + 1) begin : copy
                assign history_next[(history_base(age) + p)*8 +: 8] = sample_copies[copy_base(8 - age)*8 +: 8];
            end
        end
    endgenerate

    always @(posedge history_clk) begin
        history <= history_next & {HISTORY_COPIES*8{rst_n}};
    end

    // valid bits of ranks 2 and 3
    reg partial_valid;

    always @(posedge clk) begin
        partial_valid <= rst_n & sample_valid;
        filtered_valid <= rst_n & partial_valid;
    end

    generate
        for (p = 0; p < 8; p = p + 1) begin : phase
            wire [LEAVES*14-1:0] leaves;
            wire [3*TAPS-1:0] plus_one;

            // signed shifted terms
            for (k = 0; k < TAPS; k = k + 1) begin : tap
                wire [7:0] sample;

                if (p >= k) begin : current
                    assign sample = sample_copies[(copy_base(p - k) + k)*8 +: 8];
                end else begin : previous
                    assign sample = history[(history_base(k - p) + p)*8 +: 8];
                end

                for (u = 0; u < 3; u = u + 1) begin : term
                    wire [4:0]  field = coefficients[(p*TAPS + k)*15 + 5*u +: 5];
                    (* keep *)
                    wire        negative = field[4] & field[3];
                    (* keep *)
                    wire [7:0]  enabled = sample & {8{field[4]}};
                    (* keep *)
                    wire [7:0]  gated = enabled ^ {8{negative}};
                    (* keep *)
                    wire [7:0]  select = 8'd1 << field[2:0];
                    wire [20:0] extended = {{6{gated[7]}}, gated, {7{negative}}};
                    reg  [13:0] shifted;
                    integer     shift;

                    // the decoded shift, the sign and both gated forms of the sample are kept as
                    // nets so that each field bit sees few loads, and the inversion comes before the shift
                    always @* begin
                        shifted = 14'd0;
                        for (shift = 0; shift < 8; shift = shift + 1)
                            shifted = shifted | ({14{select[shift]}} & extended[7 - shift +: 14]);
                    end

                    assign plus_one[3*k + u] = negative;
                    assign leaves[(3*k + u)*14 +: 14] = shifted;
                end
            end

            // the carry words offer one free bit fewer than there are terms
            assign leaves[3*TAPS*14 +: 14] = {13'd0, plus_one[3*TAPS-1]};

            // first carry-save levels
            for (l = 0; l < EARLY_LEVELS; l = l + 1) begin : early_level
                localparam WORDS = word_count(l);

                wire [WORDS*14-1:0] in_words;
                wire [word_count(l + 1)*14-1:0] words;

                if (l == 0) begin : leaf
                    assign in_words = leaves;
                end else begin : inner
                    assign in_words = early_level[l - 1].words;
                end

                carry_save_level #(
                    .WORDS (WORDS),
                    .WIDTH (14)
                ) u_level (
                    .in_words  (in_words),
                    .carry_in  (plus_one[slot_offset(l) +: WORDS/3]),
                    .out_words (words)
                );
            end

            reg [PARTIAL_WORDS*14-1:0] partial;

            always @(posedge clk) begin
                partial <= early_level[EARLY_LEVELS - 1].words;
            end

            // rest of the tree and the 14-bit adder
            for (l = EARLY_LEVELS; l < TREE_LEVELS; l = l + 1) begin : late_level
                localparam WORDS = word_count(l);

                wire [WORDS*14-1:0] in_words;
                wire [word_count(l + 1)*14-1:0] words;

                if (l == EARLY_LEVELS) begin : registered
                    assign in_words = partial;
                end else begin : inner
                    assign in_words = late_level[l - 1].words;
                end

                carry_save_level #(
                    .WORDS (WORDS),
                    .WIDTH (14)
                ) u_level (
                    .in_words  (in_words),
                    .carry_in  (plus_one[slot_offset(l) +: WORDS/3]),
                    .out_words (words)
                );
            end

            wire [13:0] sum_word = late_level[TREE_LEVELS - 1].words[13:0];
            wire [13:0] carry_word = late_level[TREE_LEVELS - 1].words[27:14];
            wire [13:0] total;
            reg  [13:0] result;

            // a ripple adder here would not fit the stage beside three tree levels
            prefix_adder #(
                .WIDTH (14)
            ) u_adder (
                .a   (sum_word),
                .b   (carry_word),
                .sum (total)
            );

            always @(posedge clk) begin
                result <= total;
            end

            assign filtered[p*14 +: 14] = result;
        end
    endgenerate

endmodule
