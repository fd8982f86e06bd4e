`timescale 1ns/1ps

module tile_model #(parameter TAPS = 8) (
    input         clk,
    input         rst_n,
    input         band_valid,
    input  [63:0] band_data,
    output [7:0]  hit_valid,
    output [23:0] hit_index,
    input         cfg_req,
    input         cfg_write,
    input  [7:0]  cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_rvalid,
    output [31:0] cfg_rdata
);

    localparam int UNKNOWN = 0;
    localparam int LOW = 1;
    localparam int HIGH = 2;

    // configuration
    logic        enable;
    logic [2:0]  scale;
    logic [15:0] level_a;
    logic [15:0] level_b;
    logic [1:0]  mode;
    logic [15:0] glitch_limit;
    logic [15:0] runt_limit;
    logic [14:0] coef [0:7][0:7];

    // state carried from one valid cycle to the next
    int history [1:7];
    int state_a;
    int state_b;
    int width_a;
    int width_b;
    bit width_a_valid;
    bit width_b_valid;
    bit runt_pos;
    bit runt_neg;

    // output pipelines
    logic [7:0]  hit_valid_pipe [0:5];
    logic [23:0] hit_index_pipe [0:5];
    logic        rvalid_pipe [0:2];
    logic [31:0] rdata_pipe [0:2];

    assign hit_valid  = hit_valid_pipe[5];
    assign hit_index  = hit_index_pipe[5];
    assign cfg_rvalid = rvalid_pipe[2];
    assign cfg_rdata  = rdata_pipe[2];

    function automatic int coef_value(input logic [14:0] word);
        int value = 0;
        for (int u = 0; u < 3; u++) begin
            logic [4:0] term = word[5*u +: 5];
            if (term[4])
                value += term[3] ? -(1 << term[2:0]) : (1 << term[2:0]);
        end
        return value;
    endfunction

    function automatic logic [31:0] register_value(input logic [7:0] addr);
        if (addr[7:6] == 2'b01)
            return (int'(addr[2:0]) < TAPS) ? {17'd0, coef[addr[5:3]][addr[2:0]]} : 32'd0;
        case (addr)
            8'h00:   return {31'd0, enable};
            8'h01:   return {29'd0, scale};
            8'h02:   return {16'd0, level_a};
            8'h03:   return {16'd0, level_b};
            8'h04:   return {30'd0, mode};
            8'h05:   return {16'd0, glitch_limit};
            8'h06:   return {16'd0, runt_limit};
            8'h07:   return 32'(TAPS) & 32'hf;
            default: return 32'd0;
        endcase
    endfunction

    // 14-bit wrap, then round half up and saturate
    function automatic int scaled(input int sum, input int shift);
        int wrapped = sum & 32'h3fff;
        int value;
        if (wrapped >= 8192)
            wrapped -= 16384;
        value = (shift == 0) ? wrapped : ((wrapped + (1 << (shift - 1))) >>> shift);
        if (value > 127)
            value = 127;
        if (value < -128)
            value = -128;
        return value;
    endfunction

    always @(posedge clk) begin : step
        int x [0:14];
        int y [0:7];
        int sum;
        int upper_a, lower_a, upper_b, lower_b;
        int next_a, next_b, count_a, count_b;
        bit ok_a, ok_b, pos, neg;
        bit high_a, low_a, high_b, low_b;
        bit rise_a, fall_a, rise_b, fall_b, in_window;
        bit glitch_ok, runt_ok_a, runt_ok_b;
        bit [7:0] hits;
        logic [7:0] first_valid;
        logic [23:0] first_index;

        if (!rst_n) begin
            enable <= 1'b0;
            scale <= 3'd0;
            level_a <= 16'd0;
            level_b <= 16'd0;
            mode <= 2'd0;
            glitch_limit <= 16'd0;
            runt_limit <= 16'd0;
            for (int p = 0; p < 8; p++)
                for (int k = 0; k < 8; k++)
                    coef[p][k] <= 15'd0;
            for (int j = 1; j <= 7; j++)
                history[j] <= 0;
            state_a <= UNKNOWN;
            state_b <= UNKNOWN;
            width_a <= 0;
            width_b <= 0;
            width_a_valid <= 1'b0;
            width_b_valid <= 1'b0;
            runt_pos <= 1'b0;
            runt_neg <= 1'b0;
            for (int i = 0; i < 6; i++) begin
                hit_valid_pipe[i] <= 8'd0;
                hit_index_pipe[i] <= 24'd0;
            end
            for (int i = 0; i < 3; i++) begin
                rvalid_pipe[i] <= 1'b0;
                rdata_pipe[i] <= 32'd0;
            end
        end else begin
            // configuration port
            rvalid_pipe[0] <= cfg_req;
            rdata_pipe[0] <= (cfg_req && !cfg_write) ? register_value(cfg_addr) : 32'd0;
            for (int i = 1; i < 3; i++) begin
                rvalid_pipe[i] <= rvalid_pipe[i-1];
                rdata_pipe[i] <= rdata_pipe[i-1];
            end
            if (cfg_req && cfg_write) begin
                if (cfg_addr[7:6] == 2'b01) begin
                    if (int'(cfg_addr[2:0]) < TAPS)
                        coef[cfg_addr[5:3]][cfg_addr[2:0]] <= cfg_wdata[14:0];
                end else begin
                    case (cfg_addr)
                        8'h00: enable <= cfg_wdata[0];
                        8'h01: scale <= cfg_wdata[2:0];
                        8'h02: level_a <= cfg_wdata[15:0];
                        8'h03: level_b <= cfg_wdata[15:0];
                        8'h04: mode <= cfg_wdata[1:0];
                        8'h05: glitch_limit <= cfg_wdata[15:0];
                        8'h06: runt_limit <= cfg_wdata[15:0];
                        default: ;
                    endcase
                end
            end

            // samples of this cycle behind the history
            for (int j = 1; j <= 7; j++)
                x[7 - j] = history[j];
            for (int i = 0; i < 8; i++)
                x[7 + i] = int'($signed(band_data[8*i +: 8]));

            // polyphase filter and scaling
            for (int p = 0; p < 8; p++) begin
                sum = 0;
                for (int k = 0; k < TAPS; k++)
                    sum += coef_value(coef[p][k]) * x[7 + p - k];
                y[p] = scaled(sum, int'(scale));
            end

            // levels, widths, flags and machines
            upper_a = int'($signed(level_a[7:0]));
            lower_a = int'($signed(level_a[15:8]));
            upper_b = int'($signed(level_b[7:0]));
            lower_b = int'($signed(level_b[15:8]));
            next_a = state_a;
            next_b = state_b;
            count_a = width_a;
            count_b = width_b;
            ok_a = width_a_valid;
            ok_b = width_b_valid;
            pos = runt_pos;
            neg = runt_neg;
            first_valid = 8'd0;
            first_index = 24'd0;
            if (band_valid && enable) begin
                for (int k = 0; k < 8; k++) begin
                    high_a = y[k] >= upper_a;
                    low_a = !high_a && y[k] < lower_a;
                    high_b = y[k] >= upper_b;
                    low_b = !high_b && y[k] < lower_b;
                    rise_a = high_a && next_a == LOW;
                    fall_a = low_a && next_a == HIGH;
                    rise_b = high_b && next_b == LOW;
                    fall_b = low_b && next_b == HIGH;
                    in_window = next_a == LOW && next_b == HIGH;
                    glitch_ok = mode[0] ? count_a >= int'(glitch_limit) : count_a < int'(glitch_limit);
                    runt_ok_a = mode[1] ? count_a >= int'(runt_limit) : count_a < int'(runt_limit);
                    runt_ok_b = mode[1] ? count_b >= int'(runt_limit) : count_b < int'(runt_limit);

                    hits[0] = rise_a;
                    hits[1] = fall_a;
                    hits[2] = rise_a && in_window;
                    hits[3] = fall_b && in_window;
                    hits[4] = rise_a && ok_a && glitch_ok;
                    hits[5] = fall_a && ok_a && glitch_ok;
                    hits[6] = rise_a && neg && ok_a && runt_ok_a;
                    hits[7] = fall_b && pos && ok_b && runt_ok_b;
                    for (int b = 0; b < 8; b++) begin
                        if (hits[b] && !first_valid[b]) begin
                            first_valid[b] = 1'b1;
                            first_index[3*b +: 3] = 3'(k);
                        end
                    end

                    if (high_a)
                        next_a = HIGH;
                    else if (low_a)
                        next_a = LOW;
                    if (high_b)
                        next_b = HIGH;
                    else if (low_b)
                        next_b = LOW;

                    if (rise_a || fall_a) begin
                        count_a = 1;
                        ok_a = 1'b1;
                    end else if (count_a < 65535) begin
                        count_a++;
                    end
                    if (rise_b || fall_b) begin
                        count_b = 1;
                        ok_b = 1'b1;
                    end else if (count_b < 65535) begin
                        count_b++;
                    end

                    if (high_a || fall_b)
                        pos = 1'b0;
                    else if (rise_b)
                        pos = 1'b1;
                    if (low_b || rise_a)
                        neg = 1'b0;
                    else if (fall_a)
                        neg = 1'b1;
                end
            end

            if (!enable) begin
                state_a <= UNKNOWN;
                state_b <= UNKNOWN;
                width_a_valid <= 1'b0;
                width_b_valid <= 1'b0;
                runt_pos <= 1'b0;
                runt_neg <= 1'b0;
            end else if (band_valid) begin
                state_a <= next_a;
                state_b <= next_b;
                width_a <= count_a;
                width_b <= count_b;
                width_a_valid <= ok_a;
                width_b_valid <= ok_b;
                runt_pos <= pos;
                runt_neg <= neg;
            end

            // history advances in valid cycles, enabled or not
            if (band_valid)
                for (int j = 1; j <= 7; j++)
                    history[j] <= x[15 - j];

            hit_valid_pipe[0] <= first_valid;
            hit_index_pipe[0] <= first_index;
            for (int i = 1; i < 6; i++) begin
                hit_valid_pipe[i] <= hit_valid_pipe[i-1];
                hit_index_pipe[i] <= hit_index_pipe[i-1];
            end
        end
    end

endmodule
