module tile_config #(
    parameter TAPS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 cfg_req,
    input  wire                 cfg_write,
    input  wire [7:0]           cfg_addr,
    input  wire [31:0]          cfg_wdata,
    output reg                  cfg_rvalid,
    output wire [31:0]          cfg_rdata,
    output wire                 enable,
    output wire [23:0]          scale,
    output wire [63:0]          levels,
    output wire [1:0]           glitch_mode,
    output wire [3:0]           runt_mode,
    output wire [15:0]          glitch_limit,
    output wire [31:0]          runt_limit,
    output wire [8*TAPS*15-1:0] coefficients
);

    // request
    reg        request_valid;
    reg        request_write;
    reg [7:0]  request_address;
    reg [15:0] request_data;

    always @(posedge clk) begin
        request_valid <= rst_n & cfg_req;
        request_write <= cfg_write;
        request_address <= cfg_addr;
        request_data <= cfg_wdata[15:0];
    end

    // address decode
    wire [7:0] low_select = 8'd1 << request_address[2:0];
    wire [7:0] phase_select = 8'd1 << request_address[5:3];
    wire       misc_page = request_address[7:3] == 5'd0;
    wire       coefficient_page = request_address[7:6] == 2'b01;
    wire       write = request_valid & request_write;
    wire       read = request_valid & ~request_write;

    // reset loads zero through the same gates as a write
    wire [15:0] write_data = request_data & {16{rst_n}};

    // registers behind clock gates
    wire [6:0] misc_clk;

    genvar r;
    generate
        for (r = 0; r < 7; r = r + 1) begin : misc_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & misc_page & low_select[r]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (misc_clk[r])
            );
        end
    endgenerate

    reg        control;
    reg [23:0] scale_copies;
    reg [31:0] level_a_copies;
    reg [31:0] level_b_copies;
    reg [1:0]  glitch_mode_copies;
    reg [3:0]  runt_mode_copies;
    reg [15:0] glitch_limit_bits;
    reg [31:0] runt_limit_copies;

    always @(posedge misc_clk[0]) begin
        control <= write_data[0];
    end

    // copies are written together, one beside each group of loads
    always @(posedge misc_clk[1]) begin
        scale_copies <= {8{write_data[2:0]}};
    end

    always @(posedge misc_clk[2]) begin
        level_a_copies <= {2{write_data[15:0]}};
    end

    always @(posedge misc_clk[3]) begin
        level_b_copies <= {2{write_data[15:0]}};
    end

    always @(posedge misc_clk[4]) begin
        glitch_mode_copies <= {2{write_data[0]}};
        runt_mode_copies <= {4{write_data[1]}};
    end

    always @(posedge misc_clk[5]) begin
        glitch_limit_bits <= write_data[15:0];
    end

    always @(posedge misc_clk[6]) begin
        runt_limit_copies <= {2{write_data[15:0]}};
    end

    assign enable = control;
    assign scale = scale_copies;
    assign levels = {level_b_copies[31:16], level_a_copies[31:16], level_b_copies[15:0], level_a_copies[15:0]};
    assign glitch_mode = glitch_mode_copies;
    assign runt_mode = runt_mode_copies;
    assign glitch_limit = glitch_limit_bits;
    assign runt_limit = runt_limit_copies;

    // coefficients, one clock gate each
    wire [8*TAPS*15-1:0] coefficient_read_terms;

    genvar p;
    genvar k;
    generate
        for (p = 0; p < 8; p = p + 1) begin : phase
            for (k = 0; k < TAPS; k = k + 1) begin : tap
                localparam INDEX = p * TAPS + k;

                wire selected = coefficient_page & phase_select[p] & low_select[k];
                wire coefficient_clk;
                reg [14:0] value;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((write & selected) | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (coefficient_clk)
                );

                always @(posedge coefficient_clk) begin
                    value <= write_data[14:0];
                end

                assign coefficients[INDEX*15 +: 15] = value;
                assign coefficient_read_terms[INDEX*15 +: 15] = value & {15{selected}};
            end
        end
    endgenerate

    // read-back
    localparam integer TAP_COUNT = TAPS;

    reg  [15:0] misc_read;
    reg  [14:0] coefficient_read;
    integer     index;

    always @* begin
        case (request_address[2:0])
            3'd0: misc_read = {15'd0, control};
            3'd1: misc_read = {13'd0, scale_copies[2:0]};
            3'd2: misc_read = level_a_copies[15:0];
            3'd3: misc_read = level_b_copies[15:0];
            3'd4: misc_read = {14'd0, runt_mode_copies[0], glitch_mode_copies[0]};
            3'd5: misc_read = glitch_limit_bits;
            3'd6: misc_read = runt_limit_copies[15:0];
            default: misc_read = TAP_COUNT[15:0];
        endcase
    end

    always @* begin
        coefficient_read = 15'd0;
        for (index = 0; index < 8 * TAPS; index = index + 1)
            coefficient_read = coefficient_read | coefficient_read_terms[index*15 +: 15];
    end

    wire [15:0] read_value = misc_page ? misc_read : {1'b0, coefficient_read};

    // response, three cycles after the request
    reg        response_valid;
    reg [15:0] response_data;
    reg [15:0] read_data;

    // read data is zero outside a read, so only reset clears it on the way out
    always @(posedge clk) begin
        response_valid <= rst_n & request_valid;
        response_data <= (rst_n & read) ? read_value : 16'd0;
    end

    always @(posedge clk) begin
        cfg_rvalid <= rst_n & response_valid;
        read_data <= response_data & {16{rst_n}};
    end

    assign cfg_rdata = {16'd0, read_data};

endmodule
