module carry_save_level #(
    parameter WORDS = 3,
    parameter WIDTH = 14
) (
    input  wire [WORDS*WIDTH-1:0]                   in_words,
    input  wire [WORDS/3-1:0]                       carry_in,
    output wire [(2*(WORDS/3)+WORDS%3)*WIDTH-1:0]   out_words
);

    genvar i;
    generate
        for (i = 0; i < WORDS / 3; i = i + 1) begin : adder
            wire [WIDTH-1:0] a = in_words[(3*i)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = in_words[(3*i+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = in_words[(3*i+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

            // the carry word's free low bit takes one term's +1
            assign out_words[(2*i)*WIDTH +: WIDTH] = a ^ b ^ c;
            assign out_words[(2*i+1)*WIDTH +: WIDTH] = {majority, carry_in[i]};
        end

        if (WORDS % 3 != 0) begin : pass
            assign out_words[(2*(WORDS/3))*WIDTH +: (WORDS%3)*WIDTH] = in_words[(3*(WORDS/3))*WIDTH +: (WORDS%3)*WIDTH];
        end
    endgenerate

endmodule
