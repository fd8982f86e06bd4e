module trig_top #(
    parameter TILE_CHAINS = 9,
    parameter CORE_CHAINS = 23
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   time_clear,

    input  wire [7:0]             band_valid,
    input  wire [511:0]           band_data,

    input  wire [3:0]             recon_valid,
    input  wire [1023:0]          recon_data,

    output wire [3:0]             trig_valid,
    output wire [191:0]           trig_time,

    input  wire                   reg_clk,
    input  wire                   reg_rst_n,
    input  wire                   reg_req,
    input  wire                   reg_write,
    input  wire [15:0]            reg_addr,
    input  wire [31:0]            reg_wdata,
    output wire                   reg_ack,
    output wire [31:0]            reg_rdata,

    input  wire                   scan_en,
    input  wire [8*TILE_CHAINS+CORE_CHAINS:0] scan_in,
    output wire [8*TILE_CHAINS+CORE_CHAINS:0] scan_out
);

    // resets
    wire core_rst_n;
    wire port_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n       (core_rst_n)
    );

    reset_sync u_port_reset (
        .clk         (reg_clk),
        .async_rst_n (reg_rst_n),
        .rst_n       (port_rst_n)
    );

    // one reset register a tile row, to release every tile in the same cycle
    reg [7:0] row_rst_n;

    always @(posedge clk) begin
        row_rst_n <= {8{core_rst_n}};
    end

    // time_clear, delayed to the stage that adds the cycle count
    // the last two stages fan out, one copy a channel and then eleven a channel, because
    // each copy clears four bits of the two cycle counts of a channel
    reg [8:0]  clear_line;
    reg [3:0]  clear_channel;
    reg [43:0] clear_count;

    always @(posedge clk) begin
        if (!row_rst_n[0]) begin
            clear_line <= 9'd0;
            clear_channel <= 4'd0;
            clear_count <= 44'd0;
        end else begin
            clear_line <= {clear_line[7:0], time_clear};
            clear_channel <= {4{clear_line[8]}};
            clear_count <= {{11{clear_channel[3]}}, {11{clear_channel[2]}}, {11{clear_channel[1]}}, {11{clear_channel[0]}}};
        end
    end

    // register port and configuration bus
    // register fields are at most 16 bits wide, and bits 31:16 of a write are dropped
    wire         access_start;
    wire         access_write;
    wire [15:0]  access_addr;
    wire [15:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;

    wire [7:0]   cfg_req;
    wire [7:0]   cfg_write;
    wire [63:0]  cfg_addr;
    wire [255:0] cfg_wdata;
    wire [7:0]   cfg_rvalid;
    wire [255:0] cfg_rdata;

    wire [3:0]   arm;
    wire [15:0]  select;
    wire [31:0]  delay;
    wire [19:0]  offset;
    wire [511:0] refine;
    wire [63:0]  holdoff;

    reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .port_rst_n   (port_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata[15:0]),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .rst_n        (row_rst_n[0]),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    top_config u_config (
        .clk          (clk),
        .rst_n        (row_rst_n),
        .scan_en      (scan_en),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .arm          (arm),
        .select       (select),
        .delay        (delay),
        .offset       (offset),
        .refine       (refine),
        .holdoff      (holdoff)
    );

    // tiles, tile 0 at the south
    wire [63:0]  hit_valid;
    wire [191:0] hit_index;
    wire [8*TILE_CHAINS-1:0] tile_scan_out;

    trig_tile u_tile0 (
        .clk        (clk),
        .rst_n      (row_rst_n[0]),
        .band_valid (band_valid[0]),
        .band_data  (band_data[63:0]),
        .hit_valid  (hit_valid[7:0]),
        .hit_index  (hit_index[23:0]),
        .cfg_req    (cfg_req[0]),
        .cfg_write  (cfg_write[0]),
        .cfg_addr   (cfg_addr[7:0]),
        .cfg_wdata  (cfg_wdata[31:0]),
        .cfg_rvalid (cfg_rvalid[0]),
        .cfg_rdata  (cfg_rdata[31:0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*0 +: TILE_CHAINS])
    );

    trig_tile u_tile1 (
        .clk        (clk),
        .rst_n      (row_rst_n[1]),
        .band_valid (band_valid[1]),
        .band_data  (band_data[127:64]),
        .hit_valid  (hit_valid[15:8]),
        .hit_index  (hit_index[47:24]),
        .cfg_req    (cfg_req[1]),
        .cfg_write  (cfg_write[1]),
        .cfg_addr   (cfg_addr[15:8]),
        .cfg_wdata  (cfg_wdata[63:32]),
        .cfg_rvalid (cfg_rvalid[1]),
        .cfg_rdata  (cfg_rdata[63:32]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*1 +: TILE_CHAINS])
    );

    trig_tile u_tile2 (
        .clk        (clk),
        .rst_n      (row_rst_n[2]),
        .band_valid (band_valid[2]),
        .band_data  (band_data[191:128]),
        .hit_valid  (hit_valid[23:16]),
        .hit_index  (hit_index[71:48]),
        .cfg_req    (cfg_req[2]),
        .cfg_write  (cfg_write[2]),
        .cfg_addr   (cfg_addr[23:16]),
        .cfg_wdata  (cfg_wdata[95:64]),
        .cfg_rvalid (cfg_rvalid[2]),
        .cfg_rdata  (cfg_rdata[95:64]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*2 +: TILE_CHAINS])
    );

    trig_tile u_tile3 (
        .clk        (clk),
        .rst_n      (row_rst_n[3]),
        .band_valid (band_valid[3]),
        .band_data  (band_data[255:192]),
        .hit_valid  (hit_valid[31:24]),
        .hit_index  (hit_index[95:72]),
        .cfg_req    (cfg_req[3]),
        .cfg_write  (cfg_write[3]),
        .cfg_addr   (cfg_addr[31:24]),
        .cfg_wdata  (cfg_wdata[127:96]),
        .cfg_rvalid (cfg_rvalid[3]),
        .cfg_rdata  (cfg_rdata[127:96]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*3 +: TILE_CHAINS])
    );

    trig_tile u_tile4 (
        .clk        (clk),
        .rst_n      (row_rst_n[4]),
        .band_valid (band_valid[4]),
        .band_data  (band_data[319:256]),
        .hit_valid  (hit_valid[39:32]),
        .hit_index  (hit_index[119:96]),
        .cfg_req    (cfg_req[4]),
        .cfg_write  (cfg_write[4]),
        .cfg_addr   (cfg_addr[39:32]),
        .cfg_wdata  (cfg_wdata[159:128]),
        .cfg_rvalid (cfg_rvalid[4]),
        .cfg_rdata  (cfg_rdata[159:128]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*4 +: TILE_CHAINS])
    );

    trig_tile u_tile5 (
        .clk        (clk),
        .rst_n      (row_rst_n[5]),
        .band_valid (band_valid[5]),
        .band_data  (band_data[383:320]),
        .hit_valid  (hit_valid[47:40]),
        .hit_index  (hit_index[143:120]),
        .cfg_req    (cfg_req[5]),
        .cfg_write  (cfg_write[5]),
        .cfg_addr   (cfg_addr[47:40]),
        .cfg_wdata  (cfg_wdata[191:160]),
        .cfg_rvalid (cfg_rvalid[5]),
        .cfg_rdata  (cfg_rdata[191:160]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*5 +: TILE_CHAINS])
    );

    trig_tile u_tile6 (
        .clk        (clk),
        .rst_n      (row_rst_n[6]),
        .band_valid (band_valid[6]),
        .band_data  (band_data[447:384]),
        .hit_valid  (hit_valid[55:48]),
        .hit_index  (hit_index[167:144]),
        .cfg_req    (cfg_req[6]),
        .cfg_write  (cfg_write[6]),
        .cfg_addr   (cfg_addr[55:48]),
        .cfg_wdata  (cfg_wdata[223:192]),
        .cfg_rvalid (cfg_rvalid[6]),
        .cfg_rdata  (cfg_rdata[223:192]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*6 +: TILE_CHAINS])
    );

    trig_tile u_tile7 (
        .clk        (clk),
        .rst_n      (row_rst_n[7]),
        .band_valid (band_valid[7]),
        .band_data  (band_data[511:448]),
        .hit_valid  (hit_valid[63:56]),
        .hit_index  (hit_index[191:168]),
        .cfg_req    (cfg_req[7]),
        .cfg_write  (cfg_write[7]),
        .cfg_addr   (cfg_addr[63:56]),
        .cfg_wdata  (cfg_wdata[255:224]),
        .cfg_rvalid (cfg_rvalid[7]),
        .cfg_rdata  (cfg_rdata[255:224]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
        .scan_out   (tile_scan_out[TILE_CHAINS*7 +: TILE_CHAINS])
    );

    // channels
    wire [3:0]    qualified_valid;
    wire [3:0]    qualified_falling;
    wire [11:0]   qualified_index;
    wire [3:0]    read_early;
    wire [3:0]    read_late;
    wire [3:0]    word_valid;
    wire [1023:0] word;

    hit_qualify u_qualify0 (
        .clk          (clk),
        .rst_n        (row_rst_n[0]),
        .low_valid    (hit_valid[7:0]),
        .low_index    (hit_index[23:0]),
        .high_edge    (hit_valid[9:8]),
        .arm          (arm[0]),
        .select       (select[3:0]),
        .trig_valid   (qualified_valid[0]),
        .trig_falling (qualified_falling[0]),
        .trig_index   (qualified_index[2:0]),
        .read_early   (read_early[0]),
        .read_late    (read_late[0])
    );

    recon_store u_store0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[1]),
        .recon_valid (recon_valid[0]),
        .recon_data  (recon_data[255:0]),
        .delay       (delay[7:0]),
        .read_early  (read_early[0]),
        .read_late   (read_late[0]),
        .hit_valid   (qualified_valid[0]),
        .word_valid  (word_valid[0]),
        .word        (word[255:0])
    );

    hit_refine u_refine0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[0]),
        .out_rst_n   (core_rst_n),
        .hit_valid   (qualified_valid[0]),
        .hit_falling (qualified_falling[0]),
        .hit_index   (qualified_index[2:0]),
        .read_late   (read_late[0]),
        .word_valid  (word_valid[0]),
        .word        (word[255:0]),
        .arm         (arm[0]),
        .delay       (delay[7:0]),
        .offset      (offset[4:0]),
        .refine      (refine[127:0]),
        .time_clear  (clear_count[10:0]),
        .holdoff     (holdoff[15:0]),
        .trig_valid  (trig_valid[0]),
        .trig_time   (trig_time[47:0])
    );

    hit_qualify u_qualify1 (
        .clk          (clk),
        .rst_n        (row_rst_n[2]),
        .low_valid    (hit_valid[23:16]),
        .low_index    (hit_index[71:48]),
        .high_edge    (hit_valid[25:24]),
        .arm          (arm[1]),
        .select       (select[7:4]),
        .trig_valid   (qualified_valid[1]),
        .trig_falling (qualified_falling[1]),
        .trig_index   (qualified_index[5:3]),
        .read_early   (read_early[1]),
        .read_late    (read_late[1])
    );

    recon_store u_store1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[3]),
        .recon_valid (recon_valid[1]),
        .recon_data  (recon_data[511:256]),
        .delay       (delay[15:8]),
        .read_early  (read_early[1]),
        .read_late   (read_late[1]),
        .hit_valid   (qualified_valid[1]),
        .word_valid  (word_valid[1]),
        .word        (word[511:256])
    );

    hit_refine u_refine1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[2]),
        .out_rst_n   (core_rst_n),
        .hit_valid   (qualified_valid[1]),
        .hit_falling (qualified_falling[1]),
        .hit_index   (qualified_index[5:3]),
        .read_late   (read_late[1]),
        .word_valid  (word_valid[1]),
        .word        (word[511:256]),
        .arm         (arm[1]),
        .delay       (delay[15:8]),
        .offset      (offset[9:5]),
        .refine      (refine[255:128]),
        .time_clear  (clear_count[21:11]),
        .holdoff     (holdoff[31:16]),
        .trig_valid  (trig_valid[1]),
        .trig_time   (trig_time[95:48])
    );

    hit_qualify u_qualify2 (
        .clk          (clk),
        .rst_n        (row_rst_n[4]),
        .low_valid    (hit_valid[39:32]),
        .low_index    (hit_index[119:96]),
        .high_edge    (hit_valid[41:40]),
        .arm          (arm[2]),
        .select       (select[11:8]),
        .trig_valid   (qualified_valid[2]),
        .trig_falling (qualified_falling[2]),
        .trig_index   (qualified_index[8:6]),
        .read_early   (read_early[2]),
        .read_late    (read_late[2])
    );

    recon_store u_store2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[5]),
        .recon_valid (recon_valid[2]),
        .recon_data  (recon_data[767:512]),
        .delay       (delay[23:16]),
        .read_early  (read_early[2]),
        .read_late   (read_late[2]),
        .hit_valid   (qualified_valid[2]),
        .word_valid  (word_valid[2]),
        .word        (word[767:512])
    );

    hit_refine u_refine2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[4]),
        .out_rst_n   (core_rst_n),
        .hit_valid   (qualified_valid[2]),
        .hit_falling (qualified_falling[2]),
        .hit_index   (qualified_index[8:6]),
        .read_late   (read_late[2]),
        .word_valid  (word_valid[2]),
        .word        (word[767:512]),
        .arm         (arm[2]),
        .delay       (delay[23:16]),
        .offset      (offset[14:10]),
        .refine      (refine[383:256]),
        .time_clear  (clear_count[32:22]),
        .holdoff     (holdoff[47:32]),
        .trig_valid  (trig_valid[2]),
        .trig_time   (trig_time[143:96])
    );

    hit_qualify u_qualify3 (
        .clk          (clk),
        .rst_n        (row_rst_n[6]),
        .low_valid    (hit_valid[55:48]),
        .low_index    (hit_index[167:144]),
        .high_edge    (hit_valid[57:56]),
        .arm          (arm[3]),
        .select       (select[15:12]),
        .trig_valid   (qualified_valid[3]),
        .trig_falling (qualified_falling[3]),
        .trig_index   (qualified_index[11:9]),
        .read_early   (read_early[3]),
        .read_late    (read_late[3])
    );

    recon_store u_store3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[7]),
        .recon_valid (recon_valid[3]),
        .recon_data  (recon_data[1023:768]),
        .delay       (delay[31:24]),
        .read_early  (read_early[3]),
        .read_late   (read_late[3]),
        .hit_valid   (qualified_valid[3]),
        .word_valid  (word_valid[3]),
        .word        (word[1023:768])
    );

    hit_refine u_refine3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (row_rst_n[6]),
        .out_rst_n   (core_rst_n),
        .hit_valid   (qualified_valid[3]),
        .hit_falling (qualified_falling[3]),
        .hit_index   (qualified_index[11:9]),
        .read_late   (read_late[3]),
        .word_valid  (word_valid[3]),
        .word        (word[1023:768]),
        .arm         (arm[3]),
        .delay       (delay[31:24]),
        .offset      (offset[19:15]),
        .refine      (refine[511:384]),
        .time_clear  (clear_count[43:33]),
        .holdoff     (holdoff[63:48]),
        .trig_valid  (trig_valid[3]),
        .trig_time   (trig_time[191:144])
    );

    // the top's own chains are stitched after placement
    assign scan_out = {{(CORE_CHAINS+1){1'b0}}, tile_scan_out};

endmodule
