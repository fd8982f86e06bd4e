module top_model (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          time_clear,
    input  logic [7:0]    band_valid,
    input  logic [511:0]  band_data,
    input  logic [3:0]    recon_valid,
    input  logic [1023:0] recon_data,

    // register accesses, one at a time: a toggle of access_toggle starts one
    // when reg_req rises, a toggle of close_toggle ends it when reg_ack rises
    input  logic          access_toggle,
    input  logic          access_write,
    input  logic [15:0]   access_addr,
    input  logic [31:0]   access_wdata,
    input  logic          close_toggle,
    output logic          access_done,
    output logic [31:0]   access_rdata,

    output logic [3:0]    trig_valid,
    output logic [191:0]  trig_time,
    output logic [3:0]    trig_exact,
    output logic [3:0]    time_known,
    output logic [3:0]    trig_held
);

    localparam int TAPS = 8;
    localparam logic [31:0] ID = 32'h5452_4702;
    localparam int TOP_STAGES = 7;

    // core cycles after a core reset before a request is served
    localparam int RESET_GUARD = 31;

    // triggers of a channel are exact for samples entering 16 cycles after the arming
    // acknowledge, which reach the pins 13 cycles later
    localparam int ARM_BOUND = 29;

    // core reset
    logic [1:0] reset_sync = 2'b00;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_sync <= 2'b00;
        else
            reset_sync <= {reset_sync[0], 1'b1};
    end
    wire core_ready = reset_sync[1];

    // tiles
    logic        tile_rst_n = 1'b0;
    logic [7:0]  cfg_req = 8'd0;
    logic        cfg_write = 1'b0;
    logic [7:0]  cfg_addr = 8'd0;
    logic [31:0] cfg_wdata = 32'd0;
    logic [7:0]  cfg_rvalid;
    logic [31:0] cfg_rdata [8];
    logic [7:0]  hit_valid [8];
    logic [23:0] hit_index [8];

    for (genvar t = 0; t < 8; t++) begin : tiles
        tile_model #(.TAPS(TAPS)) u_tile (
            .clk(clk),
            .rst_n(tile_rst_n),
            .band_valid(band_valid[t]),
            .band_data(band_data[64*t +: 64]),
            .hit_valid(hit_valid[t]),
            .hit_index(hit_index[t]),
            .cfg_req(cfg_req[t]),
            .cfg_write(cfg_write),
            .cfg_addr(cfg_addr),
            .cfg_wdata(cfg_wdata),
            .cfg_rvalid(cfg_rvalid[t]),
            .cfg_rdata(cfg_rdata[t])
        );
    end

    function automatic logic [31:0] tile_mask(input logic [7:0] addr);
        if (addr[7:6] == 2'b01)
            return (int'(addr[2:0]) < TAPS) ? 32'h7fff : 32'h0;
        case (addr)
            8'h00:   return 32'h1;
            8'h01:   return 32'h7;
            8'h02:   return 32'hffff;
            8'h03:   return 32'hffff;
            8'h04:   return 32'h3;
            8'h05:   return 32'hffff;
            8'h06:   return 32'hffff;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] channel_mask(input logic [3:0] addr);
        case (addr)
            4'd0:    return 32'h1;
            4'd1:    return 32'h3;
            4'd2:    return 32'hff;
            4'd3:    return 32'h1f;
            4'd4:    return 32'hffff;
            4'd5:    return 32'hffff;
            default: return 32'h0;
        endcase
    endfunction

    // configuration
    logic [31:0] tile_shadow [8][256];
    logic [31:0] channel_reg [4][6];

    // numbering, reconstruction words and qualifier counters
    longint      cycle = 0;
    logic [47:0] count = 48'd0;
    logic        cleared = 1'b0;
    logic [47:0] number_ring [16];
    logic        known_ring [16];
    logic [255:0] recon_ring [4][256];
    logic        recon_ok [4][256];
    logic [3:0]  qualify [4][2];

    // trigger pipeline behind the tile hits
    logic        pipe_valid [TOP_STAGES][4];
    logic [47:0] pipe_time [TOP_STAGES][4];
    logic        pipe_known [TOP_STAGES][4];
    logic        pipe_maybe [TOP_STAGES][4];

    // register accesses
    logic        toggle_seen = 1'b0;
    logic        close_seen = 1'b0;
    logic        open = 1'b0;
    logic        performed = 1'b0;
    int          guard = 0;
    logic        busy = 1'b0;
    int          busy_tile = 0;
    logic        req_write = 1'b0;
    logic [15:0] req_addr = 16'd0;
    logic [31:0] req_wdata = 32'd0;
    logic [31:0] expect_tile = 32'd0;

    // exactness
    logic [3:0]  open_disturb = 4'd0;
    logic [7:0]  dirty = 8'd0;
    logic [7:0]  clean_on_close = 8'd0;
    logic [7:0]  gap_open = 8'd0;
    int          gap_tail [8];
    int          low_run [8];
    int          quiet [4];
    logic [7:0]  tile_open = 8'd0;
    int          tile_settle [8];

    // holdoff: cycles surely blocked, the first cycle from which no holdoff of an undefined
    // trigger can still run, and the larger H of a window
    int          hold_sure [4];
    longint      hold_end [4];
    int          hold_span [4];
    logic [3:0]  hold_open = 4'd0;
    int          hold_last [4];

    initial begin
        access_done = 1'b0;
        access_rdata = 32'd0;
        trig_valid = 4'd0;
        trig_time = 192'd0;
        trig_exact = 4'hf;
        time_known = 4'd0;
        trig_held = 4'd0;
        for (int t = 0; t < 8; t++) begin
            gap_tail[t] = 0;
            tile_settle[t] = 0;
            low_run[t] = 0;
            for (int a = 0; a < 256; a++)
                tile_shadow[t][a] = 32'd0;
        end
        for (int c = 0; c < 4; c++) begin
            quiet[c] = 0;
            hold_sure[c] = 0;
            hold_end[c] = 0;
            hold_span[c] = 0;
            hold_last[c] = 0;
            for (int r = 0; r < 6; r++)
                channel_reg[c][r] = 32'd0;
            for (int d = 0; d < 2; d++)
                qualify[c][d] = 4'd0;
            for (int w = 0; w < 256; w++)
                recon_ok[c][w] = 1'b0;
            for (int s = 0; s < TOP_STAGES; s++) begin
                pipe_valid[s][c] = 1'b0;
                pipe_time[s][c] = 48'd0;
                pipe_known[s][c] = 1'b0;
                pipe_maybe[s][c] = 1'b0;
            end
        end
        for (int i = 0; i < 16; i++) begin
            number_ring[i] = 48'd0;
            known_ring[i] = 1'b0;
        end
    end

    function automatic logic signed [7:0] sample_at(input logic [255:0] current, input logic [255:0] previous,
                                                   input int position);
        if (position >= 0)
            return $signed(current[8*position +: 8]);
        return $signed(previous[8*(position + 32) +: 8]);
    endfunction

    // refined timestamp of a trigger at band sample index, entered in cycle number
    function automatic logic [47:0] refine(input int channel, input int index, input bit falling,
                                           input logic [47:0] number, input longint now);
        int delay, offset, first, last, position, current, previous;
        logic signed [7:0] rise_level, fall_level, earlier, later;
        bit usable;

        delay = int'(channel_reg[channel][2][7:0]);
        if (delay < 2)
            delay = 2;
        if (delay > 128)
            delay = 128;
        offset = int'(channel_reg[channel][3][4:0]);
        if (offset > 28)
            offset = 28;
        rise_level = $signed(channel_reg[channel][4][7:0]);
        fall_level = $signed(channel_reg[channel][4][15:8]);

        // the hit entered in now-6, so W0 entered in now+1-D and W1 in now-D
        current = int'((now + 257 - delay) % 256);
        previous = int'((now + 256 - delay) % 256);
        first = 4*index - 4 - offset;
        last = 4*index - offset;
        position = last;
        usable = 1'b1;
        if (first < 0 && !recon_ok[channel][previous])
            usable = 1'b0;
        if (last >= 0 && !recon_ok[channel][current])
            usable = 1'b0;
        if (usable) begin
            for (int j = first + 1; j <= last; j++) begin
                earlier = sample_at(recon_ring[channel][current], recon_ring[channel][previous], j - 1);
                later = sample_at(recon_ring[channel][current], recon_ring[channel][previous], j);
                if (!falling && earlier < rise_level && rise_level <= later) begin
                    position = j;
                    break;
                end
                if (falling && earlier >= fall_level && fall_level > later) begin
                    position = j;
                    break;
                end
            end
        end
        return 48'(number * 32 + 48'(position));
    endfunction

    always @(posedge clk) begin : step
        logic [3:0] disturbed;
        int slot, entry;
        bit pass [2];
        logic [2:0] index [2];
        logic [7:0] lo_valid, hi_valid;
        logic [23:0] lo_index;
        int machine, bit_index;
        logic [47:0] number;
        logic [3:0] target;
        int tile, channel, register;
        logic [31:0] value;
        bit en_before, en_after, arm_before, arm_after;
        bit base, candidate, possible, issue, exact;
        int holdoff;

        cycle = cycle + 1;
        tile_rst_n <= core_ready;
        cfg_req <= 8'd0;

        for (int t = 0; t < 8; t++)
            low_run[t] = band_valid[t] ? 0 : low_run[t] + 1;

        // accesses end when reg_ack rises, or when a register-port reset discards them
        if (close_toggle != close_seen) begin
            close_seen = close_toggle;
            open = 1'b0;
            open_disturb = 4'd0;
            dirty = dirty & ~clean_on_close;
            clean_on_close = 8'd0;
            for (int t = 0; t < 8; t++) begin
                if (gap_open[t])
                    gap_tail[t] = 5;
                if (tile_open[t])
                    tile_settle[t] = 16;
            end
            gap_open = 8'd0;
            tile_open = 8'd0;
        end
        if (access_toggle != toggle_seen) begin
            toggle_seen = access_toggle;
            open = 1'b1;
            performed = 1'b0;
            req_write = access_write;
            req_addr = access_addr;
            req_wdata = access_wdata;
            access_done <= 1'b0;
            access_rdata <= 32'd0;
        end

        if (!core_ready) begin
            // A core reset clears the configuration, and an access not yet acknowledged is
            // performed again once the core has waited out the acknowledge crossing. A result
            // from before the reset stays, because its acknowledge may still reach reg_ack.
            performed = 1'b0;
            busy = 1'b0;
            guard = RESET_GUARD;
            count = 48'd0;
            cleared = 1'b0;
            open_disturb = 4'd0;
            dirty = 8'd0;
            clean_on_close = 8'd0;
            gap_open = 8'd0;
            tile_open = 8'd0;
            hold_open = 4'd0;
            for (int t = 0; t < 8; t++) begin
                gap_tail[t] = 0;
                tile_settle[t] = 0;
                for (int a = 0; a < 256; a++)
                    tile_shadow[t][a] = 32'd0;
            end
            for (int c = 0; c < 4; c++) begin
                quiet[c] = 0;
                hold_sure[c] = 0;
                hold_end[c] = 0;
                hold_span[c] = 0;
                hold_last[c] = 0;
                for (int r = 0; r < 6; r++)
                    channel_reg[c][r] = 32'd0;
                for (int d = 0; d < 2; d++)
                    qualify[c][d] = 4'd0;
                for (int w = 0; w < 256; w++)
                    recon_ok[c][w] = 1'b0;
                for (int s = 0; s < TOP_STAGES; s++) begin
                    pipe_valid[s][c] = 1'b0;
                    pipe_time[s][c] = 48'd0;
                    pipe_known[s][c] = 1'b0;
                    pipe_maybe[s][c] = 1'b0;
                end
            end
            trig_valid <= 4'd0;
            trig_time <= 192'd0;
            trig_exact <= 4'hf;
            time_known <= 4'd0;
            trig_held <= 4'd0;
        end else begin
            // tile response
            if (busy && cfg_rvalid[busy_tile]) begin
                busy = 1'b0;
                performed = 1'b1;
                access_done <= 1'b1;
                access_rdata <= cfg_rdata[busy_tile];
                if (cfg_rdata[busy_tile] !== expect_tile)
                    $error("tile model %0d register 0x%02h reads 0x%08h, its written value is 0x%08h",
                           busy_tile, req_addr[7:0], cfg_rdata[busy_tile], expect_tile);
            end

            // access, at the transaction level
            if (guard > 0)
                guard--;
            if (open && !performed && !busy && tile_rst_n && guard == 0) begin
                target = req_addr[15:12];
                value = 32'd0;
                if (target <= 4'd7 && req_addr[11:8] == 4'd0) begin
                    tile = int'(target);
                    en_before = tile_shadow[tile][0][0];
                    en_after = (req_write && req_addr[7:0] == 8'h00) ? req_wdata[0] : en_before;

                    // a read changes nothing, so only writes open a window
                    if (req_write && (en_before || en_after)) begin
                        open_disturb[tile/2] = 1'b1;
                        tile_open[tile] = 1'b1;
                    end
                    if (req_write && en_before && en_after && tile_mask(req_addr[7:0]) != 32'd0)
                        dirty[tile] = 1'b1;
                    if (req_write && en_before && !en_after)
                        clean_on_close[tile] = 1'b1;
                    if (req_write && !en_before && en_after) begin
                        gap_open[tile] = 1'b1;
                        if (low_run[tile] < 8)
                            dirty[tile] = 1'b1;
                    end
                    if (req_write)
                        tile_shadow[tile][req_addr[7:0]] = req_wdata & tile_mask(req_addr[7:0]);
                    expect_tile = req_write ? 32'd0 :
                                  (req_addr[7:0] == 8'h07) ? 32'(TAPS) : tile_shadow[tile][req_addr[7:0]];
                    cfg_req[tile] <= 1'b1;
                    cfg_write <= req_write;
                    cfg_addr <= req_addr[7:0];
                    cfg_wdata <= req_wdata;
                    busy = 1'b1;
                    busy_tile = tile;
                end else begin
                    if (target == 4'd8 && req_addr[11:6] == 6'd0 && req_addr[3:0] <= 4'd5) begin
                        channel = int'(req_addr[5:4]);
                        register = int'(req_addr[3:0]);
                        arm_before = channel_reg[channel][0][0];
                        arm_after = (req_write && register == 0) ? req_wdata[0] : arm_before;
                        if (req_write && (arm_before || arm_after))
                            open_disturb[channel] = 1'b1;
                        if (req_write)
                            channel_reg[channel][register] = req_wdata & channel_mask(4'(register));
                        value = channel_reg[channel][register];
                    end else if (target == 4'd9 && req_addr[11:4] == 8'd0 && req_addr[3:0] == 4'd0) begin
                        value = ID;
                    end
                    performed = 1'b1;
                    access_done <= 1'b1;
                    access_rdata <= req_write ? 32'd0 : value;
                end
            end

            // numbering of the cycle in which band samples enter
            number = time_clear ? 48'd0 : count;
            cleared = cleared || time_clear;
            count = number + 48'd1;
            number_ring[cycle % 16] = number;
            known_ring[cycle % 16] = cleared;

            // reconstruction words
            for (int c = 0; c < 4; c++) begin
                recon_ring[c][cycle % 256] = recon_data[256*c +: 256];
                recon_ok[c][cycle % 256] = recon_valid[c];
            end

            // output pipeline
            for (int s = TOP_STAGES - 1; s > 0; s--) begin
                for (int c = 0; c < 4; c++) begin
                    pipe_valid[s][c] = pipe_valid[s-1][c];
                    pipe_time[s][c] = pipe_time[s-1][c];
                    pipe_known[s][c] = pipe_known[s-1][c];
                    pipe_maybe[s][c] = pipe_maybe[s-1][c];
                end
            end

            // qualification and refinement of the hits of the samples entered six cycles ago
            slot = int'((cycle - 6) % 16);
            for (int c = 0; c < 4; c++) begin
                lo_valid = hit_valid[2*c];
                lo_index = hit_index[2*c];
                hi_valid = hit_valid[2*c+1];
                machine = int'(channel_reg[c][1][1:0]);
                for (int d = 0; d < 2; d++) begin
                    bit_index = 2*machine + d;
                    if (!channel_reg[c][0][0])
                        qualify[c][d] = 4'd0;
                    pass[d] = channel_reg[c][0][0] && lo_valid[bit_index] &&
                              (machine != 0 || hi_valid[d] || qualify[c][d] != 4'd0);
                    index[d] = lo_index[3*bit_index +: 3];
                    if (!channel_reg[c][0][0])
                        qualify[c][d] = 4'd0;
                    else if (hi_valid[d])
                        qualify[c][d] = 4'd15;
                    else if (qualify[c][d] != 4'd0)
                        qualify[c][d] = qualify[c][d] - 4'd1;
                end
                pipe_valid[0][c] = pass[0] || pass[1];
                pipe_known[0][c] = known_ring[slot];
                pipe_maybe[0][c] = lo_valid != 8'd0 || dirty[2*c] || tile_open[2*c] || tile_settle[2*c] > 0;
                if (pass[0] && (!pass[1] || index[0] <= index[1]))
                    pipe_time[0][c] = refine(c, int'(index[0]), 1'b0, number_ring[slot], cycle);
                else if (pass[1])
                    pipe_time[0][c] = refine(c, int'(index[1]), 1'b1, number_ring[slot], cycle);
                else
                    pipe_time[0][c] = 48'd0;
            end

            for (int c = 0; c < 4; c++)
                time_known[c] <= pipe_known[TOP_STAGES-1][c];

            // enabling gaps: band_valid stays low until four cycles after the acknowledge
            for (int t = 0; t < 8; t++) begin
                if ((gap_open[t] || gap_tail[t] > 0) && band_valid[t])
                    dirty[t] = 1'b1;
                if (gap_tail[t] > 0)
                    gap_tail[t]--;
                if (tile_settle[t] > 0)
                    tile_settle[t]--;
            end

            // outputs are exact once nothing has disturbed the channel for the pipeline,
            // or right away when it is disarmed
            for (int c = 0; c < 4; c++) begin
                disturbed[c] = open_disturb[c] || dirty[2*c] || dirty[2*c+1];
                quiet[c] = disturbed[c] ? 0 : (quiet[c] < 1000 ? quiet[c] + 1 : quiet[c]);
                base = !disturbed[c] && (channel_reg[c][0][0] ? quiet[c] >= ARM_BOUND : quiet[c] >= 1);

                // holdoff at the issue stage
                candidate = pipe_valid[TOP_STAGES-1][c];
                possible = base ? candidate : pipe_maybe[TOP_STAGES-1][c];
                holdoff = int'(channel_reg[c][5][15:0]);
                if (!base && !hold_open[c]) begin
                    hold_open[c] = 1'b1;
                    hold_span[c] = hold_last[c];
                end
                if (hold_open[c] && holdoff > hold_span[c])
                    hold_span[c] = holdoff;
                hold_last[c] = holdoff;
                issue = candidate;
                exact = base;
                if (base && !channel_reg[c][0][0]) begin
                    hold_sure[c] = 0;
                    hold_end[c] = cycle;
                    hold_open[c] = 1'b0;
                end else if (hold_sure[c] > 0) begin
                    // a holdoff that began before a window runs on, and a disarm only stops
                    // triggers too, so no trigger issues either way
                    hold_sure[c]--;
                    issue = 1'b0;
                    exact = 1'b1;
                end else if (!base || cycle < hold_end[c]) begin
                    // a trigger that may have issued here may have started a holdoff
                    if (possible && cycle + hold_span[c] + 1 > hold_end[c])
                        hold_end[c] = cycle + hold_span[c] + 1;
                    exact = 1'b0;
                end else begin
                    hold_open[c] = 1'b0;
                    if (candidate)
                        hold_sure[c] = holdoff;
                end

                trig_valid[c] <= issue;
                trig_time[48*c +: 48] <= issue ? pipe_time[TOP_STAGES-1][c] : 48'd0;
                trig_exact[c] <= exact;
                trig_held[c] <= base && candidate && !issue;
            end
        end
    end

endmodule
