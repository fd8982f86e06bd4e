`timescale 1ns/1ps

module reg_port_reset_tb;

    localparam logic [15:0] HOLDOFF_ADDRESS = 16'h8005;
    localparam logic [15:0] ID_ADDRESS = 16'h9000;
    localparam logic [31:0] ID_VALUE = 32'h5452_4702;
    localparam int ACK_TIMEOUT = 60;
    localparam int RELEASE_TIMEOUT = 10;
    localparam real DRIVE_NS = 1.0;

    // reg_rst_n falls 2 ns after e0 and rises 3 ns after e4, so that it is low at e1 to e4 and
    // lasts 41 ns, more than the four reg_clk cycles a port reset needs
    localparam real RESET_NS = 2.0;
    localparam real RELEASE_NS = 3.0;

    // clocks
    real period_ns = 0.8;
    real reg_period_ns = 10.0;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // reg_clk starts off the core clock's grid, so that no crossing samples an edge of the
    // same time step and the result does not depend on the simulator's order of events
    initial begin
        void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
        #3.3007;
        forever begin
            #(reg_period_ns / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // design
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = 16'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    trig_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .time_clear(1'b0),
        .band_valid(8'd0),
        .band_data(512'd0),
        .recon_valid(4'd0),
        .recon_data(1024'd0),
        .trig_valid(),
        .trig_time(),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out()
    );

    // failures
    int    failures = 0;
    int    case_failures = 0;
    string case_name = "power-up";
    string access_name = "";

    // Each failure prints a verdict line ahead of its $error, because one simulator stops at
    // the first $error unless told otherwise.
    task automatic fail(input string message);
        failures++;
        case_failures++;
        $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, case_name, message);
        $error("%s: %s", case_name, message);
    endtask

    task automatic begin_case(input string name);
        case_name = name;
        case_failures = 0;
    endtask

    task automatic end_case();
        $display("%s: %s", case_name, case_failures == 0 ? "pass" : "fail");
    endtask

    // no acknowledge from the fall of reg_rst_n to the next request
    bit   quiet = 1'b0;
    logic ack_before = 1'b0;

    always @(negedge reg_clk) begin
        if (quiet && reg_ack !== 1'b0 && ack_before !== 1'b1)
            fail($sformatf("reg_ack rose before the next request, reg_rdata 0x%08h", reg_rdata));
        ack_before = reg_ack;
    end

    // watchdog
    initial begin
        #200000;
        $display("BENCH FAIL");
        $fatal(1, "watchdog: %s did not finish", case_name);
    end

    // handshake
    function automatic string kind(input bit write);
        if (write)
            return "write";
        return "read";
    endfunction

    task automatic await_idle();
        int cycles = 0;
        while (reg_ack !== 1'b0 && cycles < RELEASE_TIMEOUT) begin
            @(posedge reg_clk);
            #(DRIVE_NS);
            cycles++;
        end
        if (reg_ack !== 1'b0)
            fail("reg_ack stuck high ahead of a request");
    endtask

    task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
        await_idle();
        access_name = $sformatf("%s of 0x%04h", kind(write), address);
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'd0;
        reg_req = 1'b1;
    endtask

    // An acknowledge that rises on the edge before the next request is still caught, because
    // the window closes only once reg_ack is low and the request rises.
    task automatic next_request(input bit write, input logic [15:0] address, input logic [31:0] data);
        await_idle();
        quiet = 1'b0;
        raise(write, address, data);
    endtask

    task automatic complete(input logic [31:0] expected);
        int cycles = 0;
        logic [31:0] answer;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
        if (reg_ack !== 1'b1)
            fail($sformatf("no reg_ack for the %s in %0d cycles", access_name, ACK_TIMEOUT));
        else if (reg_rdata !== expected)
            fail($sformatf("%s acknowledged with reg_rdata 0x%08h, expected 0x%08h",
                           access_name, reg_rdata, expected));
        answer = reg_rdata;

        // hold the request a cycle with reg_ack high
        @(negedge reg_clk);
        if (cycles < ACK_TIMEOUT && reg_ack !== 1'b1)
            fail($sformatf("reg_ack fell under the held request for the %s", access_name));
        else if (cycles < ACK_TIMEOUT && reg_rdata !== answer)
            fail($sformatf("reg_rdata 0x%08h not held for the %s", reg_rdata, access_name));

        @(posedge reg_clk);
        #(DRIVE_NS);
        reg_req = 1'b0;
        cycles = 0;
        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < RELEASE_TIMEOUT);
        if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack did not fall after the %s", access_name));
        else if (reg_rdata !== 32'd0)
            fail($sformatf("reg_rdata 0x%08h after the %s", reg_rdata, access_name));
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        @(posedge reg_clk);
        #(DRIVE_NS);
        raise(1'b1, address, data);
        complete(32'd0);
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
        @(posedge reg_clk);
        #(DRIVE_NS);
        raise(1'b0, address, 32'd0);
        complete(expected);
    endtask

    // reg_clk edges of a case, counted from e0
    int      edge_now = 0;
    realtime edge_time = 0.0;

    task automatic origin();
        @(posedge reg_clk);
        edge_now = 0;
        edge_time = $realtime;
    endtask

    task automatic step_to(input int index, input real offset_ns);
        while (edge_now < index) begin
            @(posedge reg_clk);
            edge_now++;
            edge_time = $realtime;
        end
        #(offset_ns - ($realtime - edge_time));
    endtask

    // port reset
    task automatic reset_on();
        reg_rst_n = 1'b0;
        quiet = 1'b1;
        ack_before = reg_ack;
    endtask

    task automatic reset_off();
        if (reg_ack !== 1'b0)
            fail("reg_ack still high at the end of the port reset");
        reg_rst_n = 1'b1;
    endtask

    // an ID read raised after e0 and held for count edges after a reset over e1 to e4
    task automatic held_case(input int count, input bit write_after);
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = 32'h1231 + count;
        new_value = 32'h5a10 + count;
        begin_case($sformatf("held %0d, %s", count, kind(write_after)));
        write_reg(HOLDOFF_ADDRESS, old_value);

        origin();
        step_to(0, DRIVE_NS);
        raise(1'b0, ID_ADDRESS, 32'd0);
        step_to(0, RESET_NS);
        reset_on();
        step_to(4, RELEASE_NS);
        reset_off();
        step_to(4 + count, count == 0 ? RELEASE_NS : DRIVE_NS);
        reg_req = 1'b0;

        step_to(6 + count, DRIVE_NS);
        if (write_after) begin
            next_request(1'b1, HOLDOFF_ADDRESS, new_value);
            complete(32'd0);
            read_expect(HOLDOFF_ADDRESS, new_value);
        end else begin
            next_request(1'b0, HOLDOFF_ADDRESS, 32'd0);
            complete(old_value);
        end
        end_case();
    endtask

    // A write of HOLDOFF raised after e1, inside the reset, never reaches the core, so the
    // read that follows must return the value from before the reset.
    task automatic during_case(input int count);
        logic [31:0] old_value;
        old_value = 32'h3310 + count;
        begin_case($sformatf("during %0d", count));
        write_reg(HOLDOFF_ADDRESS, old_value);

        origin();
        step_to(0, RESET_NS);
        reset_on();
        step_to(1, DRIVE_NS);
        raise(1'b1, HOLDOFF_ADDRESS, 32'hc0d0 + count);
        step_to(4, RELEASE_NS);
        reset_off();
        step_to(4 + count, count == 0 ? RELEASE_NS : DRIVE_NS);
        reg_req = 1'b0;

        step_to(6 + count, DRIVE_NS);
        next_request(1'b0, HOLDOFF_ADDRESS, 32'd0);
        complete(old_value);
        end_case();
    endtask

    // A write of HOLDOFF raised after e0 is taken at e1 and reaches the core within a few core
    // cycles, well before the reset after e2, so the read that follows must return it.
    task automatic taken_case(input int count, input bit acknowledged);
        logic [31:0] value;
        int reset_edge;
        value = 32'h7710 + count + (acknowledged ? 32'h100 : 32'h0);
        begin_case($sformatf("%s %0d", acknowledged ? "acked" : "taken", count));
        write_reg(HOLDOFF_ADDRESS, 32'h4400 + count);

        origin();
        step_to(0, DRIVE_NS);
        raise(1'b1, HOLDOFF_ADDRESS, value);
        reset_edge = 2;
        if (acknowledged) begin
            reset_edge = 1;
            step_to(1, DRIVE_NS);
            while (reg_ack !== 1'b1 && reset_edge < ACK_TIMEOUT) begin
                reset_edge++;
                step_to(reset_edge, DRIVE_NS);
            end
            if (reg_ack !== 1'b1)
                fail("no reg_ack ahead of the reset");
        end
        step_to(reset_edge, RESET_NS);
        reset_on();
        step_to(reset_edge + 4, RELEASE_NS);
        reset_off();
        step_to(reset_edge + 4 + count, count == 0 ? RELEASE_NS : DRIVE_NS);
        reg_req = 1'b0;

        step_to(reset_edge + 6 + count, DRIVE_NS);
        next_request(1'b0, HOLDOFF_ADDRESS, 32'd0);
        complete(value);
        end_case();
    endtask

    // a request raised release_ns + 1 ns after e4, with the reset ending release_ns after e4
    task automatic first_case(input bit write, input real release_ns);
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = 32'h6610 + (write ? 32'h1 : 32'h0) + (release_ns > RELEASE_NS ? 32'h2 : 32'h0);
        new_value = 32'h9a10 + (release_ns > RELEASE_NS ? 32'h2 : 32'h0);
        begin_case($sformatf("first %s, %0.1f ns", kind(write), release_ns));
        write_reg(HOLDOFF_ADDRESS, old_value);

        origin();
        step_to(0, RESET_NS);
        reset_on();
        step_to(4, release_ns);
        reset_off();

        step_to(4, release_ns + DRIVE_NS);
        if (write) begin
            next_request(1'b1, HOLDOFF_ADDRESS, new_value);
            complete(32'd0);
            read_expect(HOLDOFF_ADDRESS, new_value);
        end else begin
            next_request(1'b0, HOLDOFF_ADDRESS, 32'd0);
            complete(old_value);
        end
        end_case();
    endtask

    // A write of HOLDOFF raised after e0 and withdrawn count edges later, with no reset. The
    // port samples it at e1, so from a count of 1 on it is performed, and it is never
    // acknowledged. The next request, raised after one low edge, gets its own answer.
    task automatic withdrawn_case(input int count);
        logic [31:0] old_value;
        logic [31:0] value;
        old_value = 32'h2210 + count;
        value = 32'hb710 + count;
        begin_case($sformatf("withdrawn %0d", count));
        write_reg(HOLDOFF_ADDRESS, old_value);

        origin();
        step_to(0, DRIVE_NS);
        raise(1'b1, HOLDOFF_ADDRESS, value);
        step_to(count, count == 0 ? RESET_NS : DRIVE_NS);
        reg_req = 1'b0;
        quiet = 1'b1;
        ack_before = reg_ack;

        step_to(count + 1, DRIVE_NS);
        next_request(1'b0, HOLDOFF_ADDRESS, 32'd0);
        complete(count == 0 ? old_value : value);
        end_case();
    endtask

    // runs
    string test = "held";
    int    counts [$];

    initial begin
        void'($value$plusargs("test=%s", test));

        // both resets, then the core's 31 cycles of settling
        repeat (6) @(posedge reg_clk);
        #(DRIVE_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (40) @(posedge clk);

        begin_case("idle reads");
        read_expect(ID_ADDRESS, ID_VALUE);
        read_expect(HOLDOFF_ADDRESS, 32'd0);
        end_case();

        case (test)
            "held":
                for (int count = 0; count <= 8; count++)
                    held_case(count, 1'b0);
            "held_write":
                for (int count = 0; count <= 8; count++)
                    held_case(count, 1'b1);
            "during": begin
                counts = '{1, 2, 3, 5, 8};
                foreach (counts[i])
                    during_case(counts[i]);
            end
            "taken": begin
                counts = '{1, 3, 6};
                foreach (counts[i])
                    taken_case(counts[i], 1'b0);
                foreach (counts[i])
                    taken_case(counts[i], 1'b1);
            end
            "first": begin
                first_case(1'b0, RELEASE_NS);
                first_case(1'b1, RELEASE_NS);
                first_case(1'b0, 0.6 * reg_period_ns);
                first_case(1'b1, 0.6 * reg_period_ns);
            end
            "withdrawn": begin
                counts = '{0, 1, 2, 4, 7};
                foreach (counts[i])
                    withdrawn_case(counts[i]);
            end
            default: begin
                $display("BENCH FAIL");
                $fatal(1, "unknown test %s", test);
            end
        endcase

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
