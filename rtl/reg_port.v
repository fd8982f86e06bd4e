module reg_port (
    input  wire        reg_clk,
    input  wire        port_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    output wire        access_start,
    output reg         access_write,
    output reg  [15:0] access_addr,
    output reg  [15:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    // register port side
    // the outputs are held inverted, for the flops to drive the ports without an inverter
    reg         request;
    reg         reg_ack_n;
    reg  [31:0] reg_rdata_n;
    reg  [31:0] read_hold;
    wire        done_seen;

    assign reg_ack = ~reg_ack_n;
    assign reg_rdata = ~reg_rdata_n;

    // A request that reg_req holds at an edge while reg_rst_n is low is stale until reg_req
    // falls, so that it is never taken after the reset. The synchronized port reset is low at
    // an edge when reg_rst_n was low two edges before or has fallen since, so a request is
    // stale when it was held high over those edges against a low port reset. A request
    // raised in the first cycle after the reset was low at its last edge and stays fresh.
    reg         stale;
    reg  [1:0]  held;

    always @(posedge reg_clk) begin
        held <= {held[0], reg_req};
    end

    always @(posedge reg_clk) begin
        if (!reg_req)
            stale <= 1'b0;
        else if (!port_rst_n && held == 2'b11)
            stale <= 1'b1;
    end

    wire take = reg_req & ~request & ~reg_ack & ~done_seen & ~stale;
    wire finish = request & done_seen;

    // an access whose request falls before its acknowledge ends without one
    reg         withdrawn;

    always @(posedge reg_clk) begin
        if (take)
            withdrawn <= 1'b0;
        else if (request && !reg_req)
            withdrawn <= 1'b1;
    end

    wire answer = finish & reg_req & ~withdrawn;

    always @(posedge reg_clk) begin
        if (!port_rst_n)
            request <= 1'b0;
        else if (take)
            request <= 1'b1;
        else if (finish)
            request <= 1'b0;
    end

    always @(posedge reg_clk) begin
        if (take) begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
        end
    end

    always @(posedge reg_clk) begin
        if (!port_rst_n)
            reg_ack_n <= 1'b1;
        else if (answer)
            reg_ack_n <= 1'b0;
        else if (!reg_req)
            reg_ack_n <= 1'b1;
    end

    always @(posedge reg_clk) begin
        if (!port_rst_n)
            reg_rdata_n <= {32{1'b1}};
        else if (answer)
            reg_rdata_n <= ~read_hold;
        else if (!reg_req)
            reg_rdata_n <= {32{1'b1}};
    end

    // core side
    reg  busy;
    reg  done;
    wire request_seen;

    // the port reset clears the request level at once, without a reg_clk edge, and the
    // core never takes a request from before that reset
    wire request_level = request & port_rst_n;

    sync_cell #(
        .STAGES (3)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level),
        .q     (request_seen)
    );

    // After a core reset the request level can still be up for an access whose acknowledge
    // the port took before the reset, until the port withdraws it three reg_clk cycles later.
    // Requests wait 31 cycles after the reset, so that such an access is not served again.
    reg  [4:0] settle;

    always @(posedge clk) begin
        if (!rst_n)
            settle <= 5'd31;
        else if (settle != 5'd0)
            settle <= settle - 5'd1;
    end

    assign access_start = request_seen & ~busy & ~done & (settle == 5'd0);

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (access_start)
            busy <= 1'b1;
        else if (access_done)
            busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            done <= 1'b0;
        else if (access_done)
            done <= 1'b1;
        else if (!request_seen)
            done <= 1'b0;
    end

    always @(posedge clk) begin
        if (access_done)
            read_hold <= access_rdata;
    end

    sync_cell #(
        .STAGES (2)
    ) u_done_sync (
        .clk   (reg_clk),
        .rst_n (port_rst_n),
        .d     (done),
        .q     (done_seen)
    );

endmodule
