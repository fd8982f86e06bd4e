module ICGx1_ASAP7_75t_R (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
