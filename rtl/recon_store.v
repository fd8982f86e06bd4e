module recon_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         recon_valid,
    input  wire [255:0] recon_data,
    input  wire [7:0]   delay,

    input  wire         read_early,
    input  wire         read_late,
    input  wire         hit_valid,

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

    // The lag is registered for the read address, for each eighth of the valid taps
    // and for the choice of eighth, so that each copy selects in one 8-way multiplexer
    // at most. A DELAY write thus acts one cycle later, inside the 8 cycles in which a
    // channel's triggers are not defined after a write.
    reg [5:0]  read_lag;
    reg [23:0] tap_lag;
    reg [2:0]  group_lag;

    always @(posedge clk) begin
        read_lag <= lag_half;
        tap_lag <= {8{lag_half[2:0]}};
        group_lag <= lag_half[5:3];
    end

    // word counter, bit 0 picks the bank that is written
    reg [6:0] write_count;
    reg [5:0] read_addr;

    always @(posedge clk) begin
        if (!rst_n)
            write_count <= 7'd0;
        else
            write_count <= write_count + 7'd1;
    end

    always @(posedge clk) begin
        read_addr <= write_count[6:1] - read_lag;
    end

    // Bit 0 of the count toggles every cycle, so each bank and each read multiplexer
    // group has a toggle register of its own that equals it. The read select is one
    // register for four bits of the word, which keeps every copy under 16 loads.
    reg [1:0]  write_phase;
    reg [63:0] read_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_phase <= 2'b00;
            read_bank <= 64'd0;
        end else begin
            write_phase <= ~write_phase;
            read_bank <= ~read_bank;
        end
    end

    // Read clocks. A hit leaving the qualifier in cycle n compares the words read at edges n and
    // n+1, or n-1 and n for an odd delay, whose words are held a cycle longer in the refinement.
    // A bank is clocked at every edge that writes it and at those reads alone, so that a bank
    // read that no hit uses costs no clock. Its read data are then stale, and no window reads them.
    wire odd_delay = delay[0] & (delay[7:1] != 7'd0) & ~delay[7];
    wire read_wanted = odd_delay ? (read_early | read_late) : (read_late | hit_valid);

    // banks
    wire [5:0]   write_addr = write_count[6:1];
    wire [5:0]   bank0_addr = write_phase[0] ? read_addr : write_addr;
    wire [5:0]   bank1_addr = write_phase[1] ? write_addr : read_addr;
    wire [255:0] bank0_rdata;
    wire [255:0] bank1_rdata;
    wire         bank0_clk;
    wire         bank1_clk;

    clock_gate u_bank0_gate (
        .clk         (clk),
        .enable      (~write_phase[0] | read_wanted),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );

    clock_gate u_bank1_gate (
        .clk         (clk),
        .enable      (write_phase[1] | read_wanted),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    sram_64x256 u_bank0 (
        .clk   (bank0_clk),
        .ce    (1'b1),
        .we    (~write_phase[0]),
        .addr  (bank0_addr),
        .wdata (~data_near_n),
        .rdata (bank0_rdata)
    );

    sram_64x256 u_bank1 (
        .clk   (bank1_clk),
        .ce    (1'b1),
        .we    (write_phase[1]),
        .addr  (bank1_addr),
        .wdata (~data_near_n),
        .rdata (bank1_rdata)
    );

    // the bank read at the last edge is the one written now
    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : g_read
            assign word[4*g +: 4] = read_bank[g] ? bank1_rdata[4*g +: 4] : bank0_rdata[4*g +: 4];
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

    wire [7:0] group_valid_n;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_tap
            wire [7:0] group_taps = valid_odd_n[8*g +: 8];

            assign group_valid_n[g] = group_taps[tap_lag[3*g +: 3]];
        end
    endgenerate

    assign word_valid = ~group_valid_n[group_lag];

endmodule
