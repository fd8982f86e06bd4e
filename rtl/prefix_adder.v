module prefix_adder #(
    parameter WIDTH = 14
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        begin
            level_count = 0;
            while ((1 << level_count) < width)
                level_count = level_count + 1;
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    // generate and propagate, then a Kogge-Stone prefix over them
    wire [WIDTH-1:0] generate_bit = a & b;
    wire [WIDTH-1:0] propagate_bit = a ^ b;
    wire [(LEVELS+1)*WIDTH-1:0] group_generate;
    wire [(LEVELS+1)*WIDTH-1:0] group_propagate;

    assign group_generate[WIDTH-1:0] = generate_bit;
    assign group_propagate[WIDTH-1:0] = propagate_bit;

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            localparam SPAN = 1 << level;

            for (position = 0; position < WIDTH; position = position + 1) begin : node
                wire g_here = group_generate[level*WIDTH + position];
                wire p_here = group_propagate[level*WIDTH + position];

                if (position >= SPAN) begin : combine
                    wire g_below = group_generate[level*WIDTH + position - SPAN];
                    wire p_below = group_propagate[level*WIDTH + position - SPAN];

                    assign group_generate[(level+1)*WIDTH + position] = g_here | (p_here & g_below);
                    assign group_propagate[(level+1)*WIDTH + position] = p_here & p_below;
                end else begin : pass
                    assign group_generate[(level+1)*WIDTH + position] = g_here;
                    assign group_propagate[(level+1)*WIDTH + position] = p_here;
                end
            end
        end
    endgenerate

    // carry into each position
    wire [WIDTH-1:0] carry = {group_generate[LEVELS*WIDTH +: WIDTH-1], 1'b0};

    assign sum = propagate_bit ^ carry;

endmodule
