module top_config (
    input  wire         clk,
    input  wire [7:0]   rst_n,
    input  wire         scan_en,

    input  wire         access_start,
    input  wire         access_write,
    input  wire [15:0]  access_addr,
    input  wire [15:0]  access_wdata,
    output wire         access_done,
    output wire [31:0]  access_rdata,

    output reg  [7:0]   cfg_req,
    output wire [7:0]   cfg_write,
    output wire [63:0]  cfg_addr,
    output wire [255:0] cfg_wdata,
    input  wire [7:0]   cfg_rvalid,
    input  wire [255:0] cfg_rdata,

    output wire [3:0]   arm,
    output wire [15:0]  select,
    output wire [31:0]  delay,
    output wire [19:0]  offset,
    output wire [511:0] refine,
    output wire [63:0]  holdoff
);

    localparam BLOCK_ID = 32'h5452_4702;

    // address decode
    wire       is_tile = ~access_addr[15] & (access_addr[11:8] == 4'd0);
    wire       is_channel = (access_addr[15:12] == 4'd8) & (access_addr[11:6] == 6'd0);
    wire       is_id = (access_addr[15:12] == 4'd9) & (access_addr[11:0] == 12'd0);
    wire [2:0] target_row = is_tile ? access_addr[14:12] : {access_addr[5:4], 1'b0};

    // access taken from the register port
    reg        master_valid;
    reg        master_write;
    reg        master_tile;
    reg        master_channel;
    reg        master_id;
    reg [2:0]  master_row;
    reg [7:0]  master_addr;
    reg [15:0] master_wdata;

    always @(posedge clk) begin
        if (!rst_n[0])
            master_valid <= 1'b0;
        else
            master_valid <= access_start;
    end

    always @(posedge clk) begin
        if (access_start) begin
            master_write <= access_write;
            master_tile <= is_tile;
            master_channel <= is_channel;
            master_id <= is_id & ~access_write;
            master_row <= target_row;
            master_addr <= access_addr[7:0];
            master_wdata <= access_wdata;
        end
    end

    // request stages, one a tile row, with 16 data bits
    reg [6:0]   bus_valid;
    reg [7:0]   bus_write;
    reg [6:0]   bus_tile;
    reg [6:0]   bus_channel;
    reg [20:0]  bus_row;
    reg [63:0]  bus_addr;
    reg [127:0] bus_wdata;
    reg [3:0]   channel_req;

    wire [7:0]   up_valid = {bus_valid[6:0], master_valid};
    wire [7:0]   up_write = {bus_write[6:0], master_write};
    wire [7:0]   up_tile = {bus_tile[6:0], master_tile};
    wire [7:0]   up_channel = {bus_channel[6:0], master_channel};
    wire [23:0]  up_row = {bus_row[20:0], master_row};
    wire [63:0]  up_addr = {bus_addr[55:0], master_addr};
    wire [127:0] up_wdata = {bus_wdata[111:0], master_wdata};

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            localparam [2:0] ROW = r;

            always @(posedge clk) begin
                if (!rst_n[r])
                    cfg_req[r] <= 1'b0;
                else
                    cfg_req[r] <= up_valid[r] & up_tile[r] & (up_row[3*r +: 3] == ROW);
            end

            if (r < 7) begin : g_forward
                always @(posedge clk) begin
                    if (!rst_n[r])
                        bus_valid[r] <= 1'b0;
                    else
                        bus_valid[r] <= up_valid[r];
                end
            end

            if (r % 2 == 0) begin : g_channel_req
                always @(posedge clk) begin
                    if (!rst_n[r])
                        channel_req[r/2] <= 1'b0;
                    else
                        channel_req[r/2] <= up_valid[r] & up_channel[r] & (up_row[3*r +: 3] == ROW);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        bus_write <= up_write;
        bus_tile <= up_tile[6:0];
        bus_channel <= up_channel[6:0];
        bus_row <= up_row[20:0];
        bus_addr <= up_addr;
        bus_wdata <= up_wdata;
    end

    assign cfg_write = bus_write;
    assign cfg_addr = bus_addr;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_tile_data
            assign cfg_wdata[32*r +: 32] = {16'd0, bus_wdata[16*r +: 16]};
        end
    endgenerate

    // channel registers at the even rows
    wire [7:0]   row_valid;
    wire [127:0] row_rdata;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire        row_rst_n = rst_n[2*c];
            wire        write = channel_req[c] & bus_write[2*c];
            wire [3:0]  index = bus_addr[16*c +: 4];
            wire [15:0] wdata = bus_wdata[32*c +: 16];

            wire clk_arm;
            wire clk_select;
            wire clk_delay;
            wire clk_offset;
            wire clk_refine;
            wire clk_holdoff;

            // SELECT is held twice and REFINE eight times, each copy serving part of the
            // channel's logic, to keep every register under 16 loads
            reg         arm_q;
            reg [3:0]   select_q;
            reg [7:0]   delay_q;
            reg [4:0]   offset_q;
            reg [127:0] refine_q;
            reg [15:0]  holdoff_q;

            clock_gate u_gate_arm (
                .clk         (clk),
                .enable      ((write & (index == 4'd0)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_arm)
            );

            clock_gate u_gate_select (
                .clk         (clk),
                .enable      ((write & (index == 4'd1)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_select)
            );

            clock_gate u_gate_delay (
                .clk         (clk),
                .enable      ((write & (index == 4'd2)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_delay)
            );

            clock_gate u_gate_offset (
                .clk         (clk),
                .enable      ((write & (index == 4'd3)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_offset)
            );

            clock_gate u_gate_refine (
                .clk         (clk),
                .enable      ((write & (index == 4'd4)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_refine)
            );

            clock_gate u_gate_holdoff (
                .clk         (clk),
                .enable      ((write & (index == 4'd5)) | ~row_rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_holdoff)
            );

            always @(posedge clk_arm) begin
                arm_q <= row_rst_n & wdata[0];
            end

            always @(posedge clk_select) begin
                select_q <= row_rst_n ? {2{wdata[1:0]}} : 4'd0;
            end

            always @(posedge clk_delay) begin
                delay_q <= row_rst_n ? wdata[7:0] : 8'd0;
            end

            always @(posedge clk_offset) begin
                offset_q <= row_rst_n ? wdata[4:0] : 5'd0;
            end

            always @(posedge clk_refine) begin
                refine_q <= row_rst_n ? {8{wdata[15:0]}} : 128'd0;
            end

            always @(posedge clk_holdoff) begin
                holdoff_q <= row_rst_n ? wdata : 16'd0;
            end

            assign arm[c] = arm_q;
            assign select[4*c +: 4] = select_q;
            assign delay[8*c +: 8] = delay_q;
            assign offset[5*c +: 5] = offset_q;
            assign refine[128*c +: 128] = refine_q;
            assign holdoff[16*c +: 16] = holdoff_q;

            // read back
            reg [15:0] read_mux;

            always @(*) begin
                case (index)
                    4'd0:    read_mux = {15'd0, arm_q};
                    4'd1:    read_mux = {14'd0, select_q[1:0]};
                    4'd2:    read_mux = {8'd0, delay_q};
                    4'd3:    read_mux = {11'd0, offset_q};
                    4'd4:    read_mux = refine_q[15:0];
                    4'd5:    read_mux = holdoff_q;
                    default: read_mux = 16'd0;
                endcase
            end

            reg        answer_valid;
            reg [15:0] answer_data;

            always @(posedge clk) begin
                if (!row_rst_n)
                    answer_valid <= 1'b0;
                else
                    answer_valid <= channel_req[c];
            end

            always @(posedge clk) begin
                answer_data <= (channel_req[c] & ~bus_write[2*c]) ? read_mux : 16'd0;
            end

            assign row_valid[2*c] = answer_valid;
            assign row_valid[2*c+1] = 1'b0;
            assign row_rdata[32*c +: 16] = answer_data;
            assign row_rdata[32*c+16 +: 16] = 16'd0;
        end
    endgenerate

    // response stages, back down the rows
    reg [7:0]   resp_valid;
    reg [127:0] resp_data;

    wire [7:0]   down_valid = {1'b0, resp_valid[7:1]};
    wire [127:0] down_data = {16'd0, resp_data[127:16]};

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_answer
            always @(posedge clk) begin
                if (!rst_n[r])
                    resp_valid[r] <= 1'b0;
                else
                    resp_valid[r] <= down_valid[r] | cfg_rvalid[r] | row_valid[r];
            end
        end
    endgenerate

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_answer_data
            always @(posedge clk) begin
                resp_data[16*r +: 16] <= down_data[16*r +: 16] | cfg_rdata[32*r +: 16] | row_rdata[16*r +: 16];
            end
        end
    endgenerate

    // block registers and unused addresses answer at once
    wire local_done = master_valid & ~master_tile & ~master_channel;

    assign access_done = resp_valid[0] | local_done;
    assign access_rdata = {16'd0, resp_data[15:0]} | ((master_valid & master_id) ? BLOCK_ID : 32'd0);

endmodule
