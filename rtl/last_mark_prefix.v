module last_mark_prefix #(
    parameter COUNT = 8,
    parameter WIDTH = 1
) (
    input  wire [COUNT-1:0]       mark,
    input  wire [COUNT*WIDTH-1:0] value,
    output wire [COUNT-1:0]       found,
    output wire [COUNT*WIDTH-1:0] last
);

    function integer level_count;
        input integer count;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < count; span = span * 2)
                level_count = level_count + 1;
        end
    endfunction

    localparam LEVELS = level_count(COUNT);

    // level l holds, for each position, the last mark among the 2^l positions ending there
    wire [(LEVELS+1)*COUNT-1:0]       level_found;
    wire [(LEVELS+1)*COUNT*WIDTH-1:0] level_value;

    assign level_found[COUNT-1:0] = mark;
    assign level_value[COUNT*WIDTH-1:0] = value;

    genvar l;
    genvar k;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : level
            for (k = 0; k < COUNT; k = k + 1) begin : position
                localparam HERE = l * COUNT + k;
                localparam NEXT = (l + 1) * COUNT + k;
                if (k >= (1 << l)) begin : merge
                    localparam EARLIER = HERE - (1 << l);
                    assign level_found[NEXT] = level_found[HERE] | level_found[EARLIER];
                    assign level_value[NEXT*WIDTH +: WIDTH] = level_found[HERE] ? level_value[HERE*WIDTH +: WIDTH] : level_value[EARLIER*WIDTH +: WIDTH];
                end else begin : carry
                    assign level_found[NEXT] = level_found[HERE];
                    assign level_value[NEXT*WIDTH +: WIDTH] = level_value[HERE*WIDTH +: WIDTH];
                end
            end
        end
    endgenerate

    assign found = level_found[LEVELS*COUNT +: COUNT];
    assign last = level_value[LEVELS*COUNT*WIDTH +: COUNT*WIDTH];

endmodule
