module hit_qualify (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  low_valid,
    input  wire [23:0] low_index,
    input  wire [1:0]  high_edge,

    input  wire        arm,
    input  wire [3:0]  select,

    output reg         trig_valid,
    output reg         trig_falling,
    output reg  [2:0]  trig_index,

    output wire        read_early,
    output wire        read_late
);

    // hit registers beside the tiles
    reg [7:0]  low_valid_q;
    reg [23:0] low_index_q;
    reg [1:0]  high_edge_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            low_valid_q <= 8'd0;
            high_edge_q <= 2'd0;
        end else begin
            low_valid_q <= low_valid;
            high_edge_q <= high_edge;
        end
    end

    always @(posedge clk) begin
        low_index_q <= low_index;
    end

    // high-band windows
    reg [3:0] rise_window;
    reg [3:0] fall_window;

    wire rise_open = high_edge_q[0] | (rise_window != 4'd0);
    wire fall_open = high_edge_q[1] | (fall_window != 4'd0);

    always @(posedge clk) begin
        if (!rst_n || !arm)
            rise_window <= 4'd0;
        else if (high_edge_q[0])
            rise_window <= 4'd15;
        else if (rise_window != 4'd0)
            rise_window <= rise_window - 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || !arm)
            fall_window <= 4'd0;
        else if (high_edge_q[1])
            fall_window <= 4'd15;
        else if (fall_window != 4'd0)
            fall_window <= fall_window - 4'd1;
    end

    // selected machine, from two copies of the select
    wire [1:0] select_valid = select[1:0];
    wire [1:0] select_index = select[3:2];
    wire [1:0] machine_valid = low_valid_q[{select_valid, 1'b0} +: 2];
    wire [5:0] machine_index = low_index_q[6*select_index +: 6];
    wire [2:0] rise_index = machine_index[2:0];
    wire [2:0] fall_index = machine_index[5:3];
    wire       edge_machine = (select_valid == 2'd0);

    // bank reads that a hit of the selected machine may need, two and one cycles before the hit
    // leaves this unit; either may be a hit that the high band then fails to qualify
    wire [1:0] machine_valid_early = low_valid[{select_valid, 1'b0} +: 2];

    assign read_early = |machine_valid_early;
    assign read_late = |machine_valid;

    wire rise_pass = machine_valid[0] & (~edge_machine | rise_open);
    wire fall_pass = machine_valid[1] & (~edge_machine | fall_open);
    wire fall_first = fall_pass & (~rise_pass | (fall_index < rise_index));

    always @(posedge clk) begin
        if (!rst_n)
            trig_valid <= 1'b0;
        else
            trig_valid <= arm & (rise_pass | fall_pass);
    end

    always @(posedge clk) begin
        trig_falling <= fall_first;
        trig_index <= fall_first ? fall_index : rise_index;
    end

endmodule
