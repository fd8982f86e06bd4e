module sample_scale (
    input  wire [13:0] sum,
    input  wire [2:0]  shift,
    output wire [7:0]  sample
);

    // rounding half up adds the highest bit shifted out
    wire [20:0] sum_extended = {{7{sum[13]}}, sum};
    (* keep *)
    wire [7:0] select = 8'd1 << shift;
    reg  [13:0] shifted;
    reg         round;
    integer     amount;

    // the decoded shift is kept as nets so that each bit of it sees few loads
    always @* begin
        shifted = {14{select[0]}} & sum;
        round = 1'b0;
        for (amount = 1; amount < 8; amount = amount + 1) begin
            shifted = shifted | ({14{select[amount]}} & sum_extended[amount +: 14]);
            round = round | (select[amount] & sum[amount - 1]);
        end
    end

    // saturation to 8 bits
    wire above = ~shifted[13] & ((|shifted[12:7]) | ((&shifted[6:0]) & round));
    wire below = shifted[13] & ~(&shifted[12:7]);
    wire [7:0] rounded = shifted[7:0] + {7'd0, round};

    assign sample = above ? 8'h7f : (below ? 8'h80 : rounded);

endmodule
