module reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n
);

    reg [STAGES-1:0] stage;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            stage <= {STAGES{1'b0}};
        else
            stage <= {stage[STAGES-2:0], 1'b1};
    end

    assign rst_n = stage[STAGES-1];

endmodule
