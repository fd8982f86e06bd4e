module recon_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         recon_valid,
    input  wire [255:0] recon_data,
    input  wire [7:0]   delay,

    output wire         word_valid,
    output wire [255:0] word
);

    // input register and the stage beside the banks
    // the second stage holds the word inverted, because the flops have only an inverting
    // output and neither stage then needs an inverter after it
    reg [255:0] data_in;
    reg [255:0] data_near_n;
    reg         valid_in;
    reg         valid_near;

    always @(posedge clk) begin
        data_in <= recon_data;
        data_near_n <= ~data_in;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            valid_near <= 1'b0;
        end else begin
            valid_in <= recon_valid;
            valid_near <= valid_in;
        end
    end

    // read lag, odd, from 1 to 127 words
    wire [7:0] delay_clipped = (delay < 8'd2) ? 8'd2 : (delay > 8'd128) ? 8'd128 : delay;
    wire [7:0] lag_even = delay_clipped - 8'd2;
    wire [5:0] lag_half = lag_even[6:1];

    // word counter, bit 0 picks the bank that is written
    reg [6:0] write_count;
    reg [5:0] read_addr;
    reg [7:0] read_bank;

    always @(posedge clk) begin
        if (!rst_n)
            write_count <= 7'd0;
        else
            write_count <= write_count + 7'd1;
    end

    // copies of the bank bit for the read multiplexer, one for four samples
    always @(posedge clk) begin
        if (!rst_n)
            read_bank <= 8'd0;
        else
            read_bank <= {8{~write_count[0]}};
    end

    always @(posedge clk) begin
        read_addr <= write_count[6:1] - lag_half;
    end

    // banks
    wire         write_odd = write_count[0];
    wire [5:0]   write_addr = write_count[6:1];
    wire [5:0]   bank0_addr = write_odd ? read_addr : write_addr;
    wire [5:0]   bank1_addr = write_odd ? write_addr : read_addr;
    wire [255:0] bank0_rdata;
    wire [255:0] bank1_rdata;

    sram_64x256 u_bank0 (
        .clk   (clk),
        .ce    (1'b1),
        .we    (~write_odd),
        .addr  (bank0_addr),
        .wdata (~data_near_n),
        .rdata (bank0_rdata)
    );

    sram_64x256 u_bank1 (
        .clk   (clk),
        .ce    (1'b1),
        .we    (write_odd),
        .addr  (bank1_addr),
        .wdata (~data_near_n),
        .rdata (bank1_rdata)
    );

    // the bank read at the last edge is the one written now
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_read
            assign word[32*g +: 32] = read_bank[g] ? bank1_rdata[32*g +: 32] : bank0_rdata[32*g +: 32];
        end
    endgenerate

    // recon_valid delay, tapped at the read lag
    // entry 2j is valid_even[j] and entry 2j+1 the inverse of valid_odd_n[j], to save an
    // inverter after each flop
    reg [63:0] valid_even;
    reg [63:0] valid_odd_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_even <= 64'd0;
            valid_odd_n <= {64{1'b1}};
        end else begin
            valid_even <= {~valid_odd_n[62:0], valid_near};
            valid_odd_n <= ~valid_even;
        end
    end

    assign word_valid = ~valid_odd_n[lag_half];

endmodule
