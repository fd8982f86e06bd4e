    // realistic settings: a smoothing filter on the low band, the raw difference on the high band
    task automatic workload_settings();
        int selects [4] = '{0, 0, 1, 3};
        int delays [4] = '{7, 20, 3, 128};
        int offsets [4] = '{10, 12, 8, 28};
        for (int c = 0; c < 4; c++) begin
            smooth_filter(2*c);
            identity_filter(2*c + 1);
            if (selects[c] == 3) begin
                tile_setting[2*c][2] = level(40, 30);
                tile_setting[2*c][3] = level(-20, -30);
                tile_setting[2*c][4] = 32'd0;
                tile_setting[2*c][6] = 32'd160;
                wave_point_count[c] = 6;
                wave_points[c][0] = -80;
                wave_points[c][1] = -50;
                wave_points[c][2] = 0;
                wave_points[c][3] = 10;
                wave_points[c][4] = 60;
                wave_points[c][5] = 90;
            end else begin
                tile_setting[2*c][2] = level(20, -20);
                tile_setting[2*c][3] = level(-50, -70);
                tile_setting[2*c][4] = 32'd1;
                tile_setting[2*c][5] = 32'd40;
                wave_point_count[c] = 7;
                wave_points[c][0] = -100;
                wave_points[c][1] = -60;
                wave_points[c][2] = -35;
                wave_points[c][3] = 0;
                wave_points[c][4] = 35;
                wave_points[c][5] = 60;
                wave_points[c][6] = 100;
            end
            tile_setting[2*c + 1][2] = level(16, -16);
            wave_noise[c] = 3;
            wave_short[c] = 12;
            wave_long[c] = 160;
            wave_max_slope[c] = 60;
            high_gain[c] = 2;
            channel_setting[c][1] = 32'(selects[c]);
            channel_setting[c][2] = 32'(delays[c]);
            channel_setting[c][3] = 32'(offsets[c]);
            channel_setting[c][4] = (c == 1) ? 32'(level(15, -15)) : 32'(level(0, 0));
            align_waveform(c);
        end
    endtask

    // sustained full rate: every band and reconstruction valid in every cycle
    task automatic test_workload();
        int cycles = 8000;
        int holdoffs [4] = '{1, 12, 40, 90};
        longint latency;
        void'($value$plusargs("cycles=%d", cycles));
        power_up();
        workload_settings();

        // every channel rests low, so that one step gives one trigger and no hit falls in an
        // arming window, which a holdoff would prolong
        for (int c = 0; c < 4; c++) begin
            rest_word[2*c] = band_fill(-100);
            rest_word[2*c + 1] = band_fill(-30);
            channel_setting[c][5] = 32'(holdoffs[c]);
        end
        start_channels(4'hf);
        pulse_time_clear();
        wait_cycles(40);

        timeline_reserve(1);
        timeline[0].mark = 1'b1;
        put_band(0, 0, band_fill(100));
        put_band(0, 1, band_samples(100, -30, -30, -30, -30, -30, -30, -30));
        put_band(1, 0, band_fill(100));
        play_timeline();
        wait_cycles(30);
        if (first_trigger_cycle < 0)
            fail("the step on channel 0 gave no trigger");
        latency = first_trigger_cycle - mark_cycle;
        if (latency > 20)
            fail($sformatf("trigger latency %0d cycles, limit 20", latency));

        engine_on = 4'hf;
        wait_cycles(200);
        rate_on = 1'b1;
        wait_cycles(cycles);
        rate_on = 1'b0;

        require_triggers(cycles / 200);
        for (int c = 0; c < 4; c++)
            if (held[c] < cycles / 400)
                fail($sformatf("channel %0d: only %0d triggers held off", c, held[c]));
        $display("FIGURE band_samples_per_cycle %0d", band_sample_count / rate_cycles);
        $display("FIGURE recon_samples_per_cycle %0d", recon_sample_count / rate_cycles);
        $display("FIGURE trigger_latency_cycles %0d", latency);
        finish_run();
    endtask

    // random settings and traffic, with gaps, clears and reconfiguration under traffic
    task automatic random_tile(input int t);
        random_filter(t);
        random_levels(t);
    endtask

    task automatic test_random();
        int rounds = 3;
        logic [3:0] channels = 4'hf;
        int c, t, register, action;
        longint seen [4];
        logic [31:0] data;
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("channels=%h", channels));
        power_up();
        for (int k = 0; k < 4; k++)
            if (channels[k]) begin
                random_tile(2*k);
                random_tile(2*k + 1);
                random_channel(k);
                random_waveform(k);
                align_waveform(k);
            end
        start_channels(channels);
        pulse_time_clear();
        band_gap_rate = pick(0, 80);
        recon_gap_rate = pick(0, 60);
        clear_rate = 2;
        engine_on = channels;

        for (int round = 0; round < rounds; round++) begin
            for (int k = 0; k < 4; k++)
                seen[k] = triggers[k];
            wait_cycles(pick(500, 1200));

            // a channel that has gone quiet gets new settings
            action = pick(0, 9);
            c = pick(0, 3);
            while (!channels[c])
                c = pick(0, 3);
            for (int k = 0; k < 4; k++)
                if (channels[k] && triggers[k] - seen[k] < 4) begin
                    c = k;
                    action = 0;
                end
            case (action)
                0, 1, 2: begin
                    // reconfigure a channel with its tiles disabled and the channel disarmed
                    stop_channels(4'b1 << c);
                    random_tile(2*c);
                    random_tile(2*c + 1);
                    random_channel(c);
                    random_waveform(c);
                    align_waveform(c);
                    start_channels(4'b1 << c);
                end
                3, 4: begin
                    // channel registers written while armed
                    random_channel(c);
                    for (register = 1; register < 5; register++)
                        if (chance(500))
                            write_channel(c, register, channel_setting[c][register]);
                    align_waveform(c);
                end
                5: begin
                    // a level written while the tile is enabled, then the channel restarted
                    t = 2*c + pick(0, 1);
                    random_levels(t);
                    write_tile(t, 2, tile_setting[t][2]);
                    wait_cycles(200);
                    stop_channels(4'b1 << c);
                    start_channels(4'b1 << c);
                end
                6: begin
                    // reads anywhere, checked against the model
                    read_reg(tile_address(pick(0, 7), pick(0, 255)), data);
                    read_reg(channel_address(pick(0, 3), pick(0, 15)), data);
                    read_reg(16'h9000 | 16'(pick(0, 15)), data);
                    read_reg(16'(random32()), data);
                end
                7: begin
                    band_gap_rate = pick(0, 150);
                    recon_gap_rate = pick(0, 150);
                end
                8: begin
                    // one tile disabled and enabled again while the channel stays armed
                    t = 2*c + pick(0, 1);
                    disable_tiles(8'b1 << t);
                    wait_cycles(pick(10, 300));
                    enable_tiles(8'b1 << t);
                end
                default:
                    traffic_strays(channels);
            endcase
        end

        // the strays once more, so that every run writes HOLDOFF under traffic
        traffic_strays(channels);
        wait_cycles(1000);

        // a channel that stayed quiet gets new settings once more
        for (int k = 0; k < 4; k++)
            if (channels[k] && triggers[k] < 20) begin
                stop_channels(4'b1 << k);
                random_tile(2*k);
                random_tile(2*k + 1);
                random_channel(k);
                random_waveform(k);
                align_waveform(k);
                start_channels(4'b1 << k);
                wait_cycles(800);
            end
        for (int k = 0; k < 4; k++)
            if (channels[k] && triggers[k] < rounds)
                fail($sformatf("channel %0d: only %0d triggers checked", k, triggers[k]));
        $display("%0d HOLDOFF writes among the strays", stray_holdoffs);
        if (held[0] + held[1] + held[2] + held[3] == 0)
            fail("no trigger was held off after the HOLDOFF writes");
        finish_run();
    endtask

    // Writes that select no register, under traffic, and one of HOLDOFF on an armed channel with
    // its upper half set at random. The holdoff is kept to 30 cycles at most, because the window
    // after the write only ends once H cycles pass without a trigger.
    int stray_holdoffs = 0;

    task automatic traffic_strays(input logic [3:0] channels);
        int c = pick(0, 3);
        logic [31:0] value = (random32() & 32'hffff_0000) | 32'(pick(2, 30));
        write_reg(tile_address(pick(0, 7), 8'h08 + pick(0, 55)), random32());
        write_reg(channel_address(pick(0, 3), pick(6, 15)), random32());
        while (!channels[c])
            c = pick(0, 3);
        write_own_channel(c, 5, value);
        read_expect(channel_address(c, 5), value & 32'hffff);
        stray_holdoffs++;
        $display("HOLDOFF of channel %0d set to %0d under traffic", c, value[15:0]);
        write_reg(16'ha000 | 16'(pick(0, 16'h5fff)), random32());
        write_reg({4'(pick(0, 7)), 4'(pick(1, 15)), 8'(pick(0, 6))}, random32());
    endtask

    // every register: reset values, unique values, read back, then reset again
    task automatic all_reads();
        for (int t = 0; t < 8; t++) begin
            for (int a = 0; a < 8; a++)
                read_expect(tile_address(t, a), a == 7 ? 32'(TAPS) : tile_written[t][a]);
            for (int a = 8'h40; a < 8'h80; a++)
                read_expect(tile_address(t, a), tile_written[t][a]);
        end
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < $size(channel_written, 2); r++)
                read_expect(channel_address(c, r), channel_written[c][r]);
        read_expect(ID_ADDRESS, ID_VALUE);
    endtask

    // addresses outside the map, or with bits set that must be zero
    task automatic decode_reads();
        logic [15:0] addresses [12] = '{16'ha000, 16'hb002, 16'hc040, 16'hf000, 16'hffff,
                                        16'h0100, 16'h3802, 16'h7f40, 16'h8040, 16'h8800,
                                        16'h9010, 16'h9100};
        for (int k = 0; k < 12; k++)
            read_expect(addresses[k], 32'd0);
    endtask

    function automatic logic [31:0] tile_field(input int register);
        if (register >= 8'h40)
            return (register % 8 < TAPS) ? 32'h7fff : 32'h0;
        case (register)
            0: return 32'h1;
            1: return 32'h7;
            4: return 32'h3;
            7: return 32'h0;
            default: return 32'hffff;
        endcase
    endfunction

    function automatic logic [31:0] channel_field(input int register);
        case (register)
            0: return 32'h1;
            1: return 32'h3;
            2: return 32'hff;
            3: return 32'h1f;
            4: return 32'hffff;
            5: return 32'hffff;
            default: return 32'h0;
        endcase
    endfunction

    task automatic write_own_tile(input int t, input int register, input logic [31:0] value);
        write_reg(tile_address(t, register), value);
        tile_written[t][register] = value & tile_field(register);
        tile_setting[t][register] = tile_written[t][register];
    endtask

    task automatic write_own_channel(input int c, input int register, input logic [31:0] value);
        write_reg(channel_address(c, register), value);
        channel_written[c][register] = value & channel_field(register);
        channel_setting[c][register] = channel_written[c][register];
    endtask

    // coefficient words worth one with two or three terms
    logic [14:0] unit_words [$];
    logic [14:0] own_word [8][64];
    bit          value_taken [logic [15:0]];

    function automatic void find_unit_words();
        logic [14:0] word;
        for (int w = 0; w < 32768; w++) begin
            word = 15'(w);
            if (coefficient::value(word) == 1 && int'(word[4]) + int'(word[9]) + int'(word[14]) >= 2)
                unit_words.push_back(word);
        end
    endfunction

    // sixteen bits that no other register holds and no coefficient of the tiles matches
    function automatic logic [31:0] own_value();
        logic [31:0] value;
        do
            value = random32();
        while (value_taken.exists(value[15:0]) || coefficient::value(value[14:0]) == 1);
        value_taken[value[15:0]] = 1'b1;
        return value;
    endfunction

    // unique in its tile and at its address over the tiles. CTRL, SCALE and MODE share their low
    // address bits with taps 0, 1 and 4, so the last word of those taps differs from them in the
    // bits they hold.
    function automatic logic [14:0] own_coefficient(input int t, input int slot, input int scale, input int mode);
        logic [14:0] word;
        bit fits;
        do begin
            word = unit_words[pick(0, unit_words.size() - 1)];
            fits = 1'b1;
            for (int s = 0; s < slot; s++)
                if (own_word[t][s] == word)
                    fits = 1'b0;
            for (int u = 0; u < t; u++)
                if (own_word[u][slot] == word)
                    fits = 1'b0;
            if ((slot == 56 && !word[0]) || (slot == 57 && word[2:0] == 3'(scale)) ||
                (slot == 60 && word[1:0] == 2'(mode)))
                fits = 1'b0;
        end while (!fits);
        own_word[t][slot] = word;
        return word;
    endfunction

    // a value of its own in every register, so that a write that lands elsewhere, is lost, or
    // reaches a register whose gate stays open shows on read-back. The coefficients leave every
    // tile with a filter of gain one.
    task automatic write_every_register();
        int scale, mode, select;
        int delays [4];
        int offsets [4];
        bit fits;
        logic [31:0] value;

        if (unit_words.size() == 0)
            find_unit_words();
        for (int t = 0; t < 8; t++) begin
            scale = pick(1, 7);
            mode = pick(1, 3);
            write_own_tile(t, 0, random32() & ~32'd1);
            write_own_tile(t, 1, (random32() & ~32'h7) | 32'(scale));
            write_own_tile(t, 2, own_value());
            write_own_tile(t, 3, own_value());
            write_own_tile(t, 4, (random32() & ~32'h3) | 32'(mode));
            write_own_tile(t, 5, own_value());
            write_own_tile(t, 6, own_value());
            write_own_tile(t, 7, random32());
            for (int a = 8'h40; a < 8'h80; a++)
                write_own_tile(t, a, (random32() & 32'hffff_8000) | 32'(own_coefficient(t, a - 8'h40, scale, mode)));

            // last, a write that selects nothing, with the bits that an open gate would take
            // differing from the narrow registers
            do
                value = random32() | 32'd1;
            while (value[2:0] == 3'(scale) || value[1:0] == 2'(mode));
            write_reg(tile_address(t, 8'h3f), value);
        end

        for (int c = 0; c < 4; c++) begin
            select = c % 3 + 1;
            do begin
                delays[c] = pick(1, 255);
                offsets[c] = pick(1, 31);
                fits = 1'b1;
                for (int d = 0; d < c; d++)
                    if (delays[d] == delays[c] || offsets[d] == offsets[c])
                        fits = 1'b0;
            end while (!fits);

            // REFINE is written last, so it differs from the narrow registers in their bits
            do
                value = own_value();
            while (!value[0] || value[1:0] == 2'(select) || value[4:0] == 5'(offsets[c]) ||
                   value[7:0] == 8'(delays[c]));
            write_own_channel(c, 0, random32() & ~32'd1);
            write_own_channel(c, 1, (random32() & ~32'h3) | 32'(select));
            write_own_channel(c, 2, (random32() & ~32'hff) | 32'(delays[c]));
            write_own_channel(c, 3, (random32() & ~32'h1f) | 32'(offsets[c]));
            write_own_channel(c, 4, value);
        end
    endtask

    // writes that select no register, with every bit set
    task automatic stray_writes();
        write_reg(channel_address(1, 9), 32'hffff_ffff);
        write_reg(tile_address(5, 8'h33), 32'hffff_ffff);
        write_reg(ID_ADDRESS, 32'h0);
        write_reg(ID_ADDRESS | 16'd3, 32'hffff_ffff);
        for (int k = 0; k < 8; k += 3)
            write_reg({4'(k), 4'(pick(1, 15)), 8'(pick(0, 6))}, 32'hffff_ffff);
        write_reg(16'h8040, 32'hffff_ffff);
        write_reg(16'h8801, 32'hffff_ffff);
        write_reg(16'ha002, 32'hffff_ffff);
        write_reg(16'hf001, 32'hffff_ffff);
    endtask

    // eight samples with the given total
    function automatic logic [63:0] word_with_total(input int total);
        int samples [8];
        int left = total;
        int i, move;
        logic [63:0] word;
        for (int k = 0; k < 8; k++) begin
            samples[k] = pick(-128, 127);
            left -= samples[k];
        end
        while (left != 0) begin
            i = pick(0, 7);
            move = left > 0 ? (127 - samples[i] < left ? 127 - samples[i] : left)
                            : (-128 - samples[i] > left ? -128 - samples[i] : left);
            samples[i] += move;
            left -= move;
        end
        for (int k = 0; k < 8; k++)
            word[8*k +: 8] = 8'(samples[k]);
        return word;
    endfunction

    int sums_level [8];
    logic [31:0] first_tile [8][128];
    logic [31:0] first_channel [4][6];

    task automatic sums_settings();
        for (int t = 0; t < 8; t++) begin
            tile_setting[t][1] = 32'd0;
            tile_setting[t][2] = 32'(level(sums_level[t], sums_level[t]));
            tile_setting[t][3] = 32'(level(sums_level[t], sums_level[t]));
            rest_word[t] = band_fill(-128);
        end
        rest_valid = 8'hff;
        for (int c = 0; c < 4; c++)
            channel_setting[c][1] = 32'd0;
    endtask

    task automatic sums_round(input int patterns);
        stop_channels(4'hf);
        sums_settings();
        start_channels(4'hf);
        wait_cycles(40);
        exact_sums(patterns);
    endtask

    // With a gain of one and a word repeated, every phase sums the word's eight samples. The band
    // under test sums exactly to level A, or to one below it, so that an error of one LSB in any
    // phase gives edges. The other band of the channel toggles in every cycle, so that the high band
    // keeps the low band's edges qualified, or the low band's edges show the high band's. A word of
    // 127 or -128 between two patterns keeps every sum on its side of the level.
    task automatic exact_sums(input int patterns);
        int at;
        longint earlier [4];
        logic [63:0] word;
        for (int c = 0; c < 4; c++)
            earlier[c] = triggers[c];
        for (int band = 0; band < 2; band++)
            for (int below = 0; below < 2; below++)
                for (int n = 0; n < patterns; n++) begin
                    at = 3 * ((2*band + below) * patterns + n);
                    for (int t = 0; t < 8; t++) begin
                        if (t % 2 == band) begin
                            word = word_with_total(sums_level[t] - below);
                            put_band(at, t, band_fill(below ? -128 : 127));
                            put_band(at + 1, t, word);
                            put_band(at + 2, t, word);
                        end else begin
                            for (int d = 0; d < 3; d++)
                                put_band(at + d, t, band_fill((at + d) % 2 ? -128 : 127));
                        end
                    end
                end
        play_timeline();
        for (int c = 0; c < 4; c++)
            if (triggers[c] - earlier[c] < 2)
                fail($sformatf("channel %0d: only %0d triggers checked in the filter sums", c, triggers[c] - earlier[c]));
    endtask

    // The terms take the slots in turn, and s moves with the tile, phase, tap and turn after
    // the first, which has s at 7 throughout.
    task automatic pair_coefficients(input int turn);
        int slot, shift;
        for (int t = 0; t < 8; t++)
            for (int a = 0; a < 64; a++) begin
                slot = (t + a / 8 + a % 8 + turn) % 3;
                shift = turn == 0 ? 7 : (t + a / 8 + a % 8 + turn) % 8;
                tile_setting[t][8'h40 + a] = 32'((15'(5'h18 | shift) << (5 * slot)) |
                                                 (15'(5'h10 | shift) << (5 * ((slot + 1) % 3))) |
                                                 (15'h10 << (5 * ((slot + 2) % 3))));
            end
    endtask

    task automatic test_registers();
        int patterns = 128;
        logic [31:0] data;
        void'($value$plusargs("patterns=%d", patterns));
        power_up();

        // right after reset, with band samples valid since the first cycle
        all_reads();
        decode_reads();

        stray_writes();
        write_every_register();
        all_reads();
        decode_reads();
        first_tile = tile_written;
        first_channel = channel_written;

        // with bit 7 set the coefficient page selects nothing, at any phase and tap
        for (int t = 0; t < 8; t++)
            for (int a = 8'h80; a < 8'hc0; a++)
                read_expect(tile_address(t, a), 32'd0);

        // a read straight after a write of the same register
        for (int t = 0; t < 8; t += 3) begin
            write_reg(tile_address(t, 5), 32'(pick(0, 65535)));
            read_reg(tile_address(t, 5), data);
        end

        // filter sums on the coefficients above. At a level of one the sums below it are zero, where
        // the carries of the final adder run from the lowest set bit to the top, and at minus one the
        // sums at the level have every bit set, so that no carry may arise.
        for (int t = 0; t < 8; t++)
            sums_level[t] = 1;
        pulse_time_clear();
        sums_round(patterns);

        // every tap as -128 + 128 + 1, then as -2^s + 2^s + 1 with the terms in the other slots
        pair_coefficients(0);
        sums_round(patterns);
        for (int t = 0; t < 8; t++)
            sums_level[t] = -1;
        pair_coefficients(1);
        sums_round(patterns);
        for (int t = 0; t < 8; t++)
            sums_level[t] = pick(-100, 100);
        pair_coefficients(2);
        sums_round(patterns);

        // every register but the coefficients at the complement of its value read back above, so
        // that each of its bits has read back as a one and as a zero
        for (int t = 0; t < 8; t++)
            for (int a = 0; a < 8; a++)
                write_own_tile(t, a, ~first_tile[t][a]);
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < $size(channel_written, 2); r++)
                write_own_channel(c, r, ~first_channel[c][r]);
        for (int t = 0; t < 8; t++)
            for (int a = 0; a < 8; a++)
                read_expect(tile_address(t, a), a == 7 ? 32'(TAPS) : tile_written[t][a]);
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < $size(channel_written, 2); r++)
                read_expect(channel_address(c, r), channel_written[c][r]);
        finish_run();
    endtask

    // resets of one domain alone, in traffic and in the middle of a handshake
    task automatic settle_reads();
        for (int t = 0; t < 8; t += 5) begin
            read_expect(tile_address(t, 0), tile_written[t][0]);
            read_expect(tile_address(t, 2), tile_written[t][2]);
            read_expect(tile_address(t, 8'h41), tile_written[t][8'h41]);
        end
        for (int r = 0; r < 5; r++)
            read_expect(channel_address(r % 4, r), channel_written[r % 4][r]);
    endtask

    task automatic discard_access();
        reg_req = 1'b0;
        access_open = 1'b0;
        if (!ack_closed) begin
            ack_closed = 1'b1;
            close_toggle = ~close_toggle;
        end
    endtask

    // registers that the traffic of the reset test leaves alone
    function automatic logic [15:0] spare_register(input int k);
        case (k % 6)
            0: return channel_address(2, 4);
            1: return tile_address(4, 5);
            2: return channel_address(3, 4);
            3: return tile_address(5, 2);
            4: return tile_address(6, 6);
            default: return tile_address(7, 3);
        endcase
    endfunction

    function automatic logic [31:0] held_value(input logic [15:0] addr);
        if (addr[15])
            return channel_written[addr[5:4]][addr[3:0]];
        return tile_written[addr[14:12]][addr[7:0]];
    endfunction

    function automatic void note_value(input logic [15:0] addr, input logic [31:0] value);
        if (addr[15])
            channel_written[addr[5:4]][addr[3:0]] = value;
        else
            tile_written[addr[14:12]][addr[7:0]] = value;
    endfunction

    // an access that the model is not told of, for the caller to judge
    task automatic bare_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                               output logic [31:0] rdata);
        int waited = 0;
        request(write, addr, data, 1'b0);
        do begin
            @(negedge reg_clk);
            if (++waited > REG_TIMEOUT)
                fail($sformatf("no reg_ack for 0x%04h", addr));
        end while (reg_ack !== 1'b1);
        rdata = reg_rdata;
        finish_access(0);
    endtask

    // reg_ack latency of an undisturbed access, seen at the ports
    realtime ack_latency = 0.0;

    task automatic measure_ack_latency(input logic [15:0] addr);
        realtime start;
        logic [31:0] data;
        request(1'b0, addr, 32'd0, 1'b1);
        start = $realtime;
        @(posedge reg_ack);
        ack_latency = $realtime - start;
        await_ack(data);
        finish_access(0);
    endtask

    // where in the handshake a cut landed, by its time from the rise of reg_req
    int cut_phases [string];

    function automatic void count_phase(input string kind, input int phase, input real offset_ns);
        string name;
        if (phase == 1)
            name = "reg_ack high";
        else if (phase == 2)
            name = "reg_req falling";
        else if (offset_ns < reg_period_ns / 2.0)
            name = "request rising";
        else if (offset_ns < ack_latency - 2.0 * reg_period_ns)
            name = "taken or core busy";
        else if (offset_ns < ack_latency)
            name = "completion crossing";
        else
            name = "reg_ack rising";
        name = {kind, ": ", name};
        cut_phases[name] = cut_phases.exists(name) ? cut_phases[name] + 1 : 1;
    endfunction

    // A register-port reset cuts an access at a phase of its handshake (0: offset_ns after
    // reg_req rises, 1: while reg_ack is high, 2: after reg_req falls). The cut access is
    // lost: a write has taken effect once or not at all, and nothing is acknowledged for it.
    // With held set, reg_req stays up through the reset and falls after it. Otherwise the next
    // access is requested in the first reg_clk cycle after the reset ends.
    task automatic port_cut(input int k, input int phase, input real offset_ns, input bit held);
        logic [15:0] addr = spare_register(k);
        logic [31:0] kept = held_value(addr);
        logic [31:0] value = own_value() & 32'hffff;
        logic [31:0] data;
        bit cut_write = k % 3 != 1;

        request(cut_write, addr, value, 1'b0);
        if (phase > 0) begin
            do
                @(negedge reg_clk);
            while (reg_ack !== 1'b1);
            if (phase == 1)
                repeat (k % 3)
                    @(negedge reg_clk);
            else
                reg_req = 1'b0;
        end
        #(offset_ns);
        count_phase("port reset", phase, offset_ns);
        reg_rst_n = 1'b0;
        reg_reset_edges = 0;
        discard_access();
        if (held && phase < 2)
            reg_req = 1'b1;
        repeat (4)
            @(posedge reg_clk);
        reg_reset_release();

        if (held) begin
            repeat (2 + 3 * (k % 3))
                @(negedge reg_clk);
            reg_req = 1'b0;
            repeat (6)
                @(negedge reg_clk);
        end

        // a write that repeats late, or an acknowledge left over from the cut, shows here
        if (k % 2 == 0 || held) begin
            value = own_value() & 32'hffff;
            write_reg(addr, value);
            note_value(addr, value);
            read_expect(addr, value);
        end else begin
            read_expect(ID_ADDRESS, ID_VALUE);
            bare_access(1'b0, addr, 32'd0, data);
            if (data !== kept && !(cut_write && data === value))
                fail($sformatf("0x%04h reads 0x%08h after a cut %s of 0x%08h, it held 0x%08h",
                               addr, data, cut_write ? "write" : "read", value, kept));
            note_value(addr, data);
        end
    endtask

    // A core reset lands at a phase of an access. The port keeps its request, so the access is
    // served after the reset unless it was acknowledged, and the model decides which.
    task automatic core_cut(input int k, input int phase, input real offset_ns, input int length);
        logic [15:0] addr = spare_register(k);
        logic [31:0] value = own_value() & 32'hffff;
        logic [31:0] data;

        request(k % 4 != 3, addr, value, 1'b1);
        if (phase > 0) begin
            await_ack(data);
            if (phase == 2) begin
                @(negedge reg_clk);
                reg_req = 1'b0;
            end
        end
        #(offset_ns);
        count_phase("core reset", phase, offset_ns);
        rst_n = 1'b0;
        core_reset_edges = 0;
        delta_known = 1'b0;
        fork
            begin
                repeat (length)
                    @(posedge clk);
                core_reset_release();
            end
            begin
                if (phase == 0)
                    await_ack(data);
                if (phase < 2) begin
                    finish_access(k % 3);
                end else begin
                    while (reg_ack !== 1'b0)
                        @(negedge reg_clk);
                    access_open = 1'b0;
                    ack_low_time = $realtime;
                end
            end
        join
        forget_configuration();

        // the model tells whether the cut write was served after the reset
        if (k % 4 == 1) begin
            value = own_value() & 32'hffff;
            write_reg(addr, value);
            note_value(addr, value);
            read_expect(addr, value);
        end else begin
            read_reg(addr, data);
            note_value(addr, data);
        end
    endtask

    task automatic test_resets();
        logic [31:0] data;
        logic [15:0] addr;
        longint earlier [4];

        power_up();
        settle_reads();
        workload_settings();
        start_channels(4'b0011);
        pulse_time_clear();
        engine_on = 4'b0011;
        wait_cycles(400);

        // Core reset alone in traffic. Every low band ends at -100 and every high band at 100,
        // and band samples stop two cycles before the reset. A valid cycle as the reset begins
        // clears the history through its data, which would hide a reset that fails to open the
        // history's clock gate.
        engine_on = 4'b0010;
        for (int t = 0; t < 8; t++)
            rest_word[t] = band_fill(t % 2 ? 100 : -100);
        wait_cycles(30);
        engine_on = 4'b0000;
        wait_cycles(2);
        rest_valid = 8'h00;
        wait_cycles(2);
        core_reset(6);
        wait_cycles(4);
        settle_reads();

        // Every channel restarts with a filter that looks five samples back and the edge machine,
        // with no band samples until it is armed. Against the old history the high band's first
        // word would fall and the low band's first word would rise, so that history left by the
        // reset in either tile gives a trigger at slot 2 or 5. Only the low band's rise at slot 8
        // triggers.
        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 8; p++)
                for (int k = 0; k < 8; k++)
                    tile_setting[t][8'h40 + 8*p + k] = (k == 5) ? 32'(coefficient::encode(1)) : 32'd0;
            tile_setting[t][1] = 32'd0;
        end
        for (int c = 0; c < 4; c++) begin
            tile_setting[2*c][2] = level(20, -20);
            channel_setting[c][1] = 32'd0;
        end
        start_channels(4'hf);
        wait_cycles(40);
        for (int c = 0; c < 4; c++) begin
            earlier[c] = triggers[c];
            put_band(0, 2*c + 1, band_fill(-100));
            put_band(1, 2*c + 1, band_fill(-100));
            put_band(2, 2*c + 1, band_fill(100));
            put_band(2, 2*c, band_fill(100));
            put_band(5, 2*c, band_fill(-100));
            put_band(8, 2*c, band_fill(100));
        end
        play_timeline();
        for (int c = 0; c < 4; c++)
            if (triggers[c] - earlier[c] != 1)
                fail($sformatf("channel %0d: %0d triggers after the reset, the case gives one", c,
                               triggers[c] - earlier[c]));
        rest_valid = 8'hff;

        // triggers before the first time_clear count from the reset
        engine_on = 4'b0001;
        wait_cycles(400);
        pulse_time_clear();
        wait_cycles(100);

        // a request raised during a core reset waits for its end and is performed once
        core_reset_assert();
        wait_cycles(4);
        request(1'b1, tile_address(3, 2), 32'h0000_1234, 1'b1);
        repeat (8)
            @(negedge reg_clk);
        if (reg_ack !== 1'b0)
            fail("reg_ack during a core reset");
        core_reset_release();
        forget_configuration();
        await_ack(data);
        finish_access(1);
        tile_written[3][2] = 32'h1234;
        read_expect(tile_address(3, 2), 32'h1234);

        // requests sampled from 15 ns before to 5 ns after the core reset ends
        for (int k = 0; k < 8; k++) begin
            core_reset_assert();
            wait_cycles(5);
            addr = channel_address(k % 4, 2);
            fork
                request(1'b1, addr, 32'(k + 10), 1'b1);
                begin
                    @(negedge reg_clk);
                    #(0.5 + 2.6 * k);
                    rst_n = 1'b1;
                end
            join
            forget_configuration();
            await_ack(data);
            finish_access(0);
            channel_written[k % 4][2] = 32'(k + 10);
            read_expect(addr, 32'(k + 10));
        end

        // core reset while reg_ack is high and reg_req still held: reg_ack stays, nothing repeats
        for (int k = 0; k < 2; k++) begin
            addr = (k == 0) ? channel_address(1, 2) : tile_address(6, 5);
            request(1'b1, addr, 32'h77, 1'b1);
            await_ack(data);
            fork
                finish_access(14);
                begin
                    repeat (2)
                        @(negedge reg_clk);
                    core_reset(5);
                end
            join
            read_expect(addr, 32'd0);
        end

        // a core reset asserted just after a request rises, before the core can take it
        request(1'b1, channel_address(2, 3), 32'd17, 1'b1);
        #(1.0);
        rst_n = 1'b0;
        core_reset_edges = 0;
        delta_known = 1'b0;
        wait_cycles(8);
        core_reset_release();
        forget_configuration();
        await_ack(data);
        finish_access(0);
        channel_written[2][3] = 32'd17;
        read_expect(channel_address(2, 3), 32'd17);

        // traffic again on channels 0 and 1
        workload_settings();
        start_channels(4'b0011);
        pulse_time_clear();
        engine_on = 4'b0011;
        wait_cycles(300);

        // register-port reset alone in traffic, then a request in its first cycle
        reg_reset_assert();
        repeat (6)
            @(posedge reg_clk);
        reg_reset_release();
        read_expect(channel_address(0, 1), channel_written[0][1]);
        wait_cycles(100);

        // register-port reset during a write that the core has taken: it takes effect once
        request(1'b1, channel_address(2, 2), 32'd99, 1'b1);
        repeat (3)
            @(negedge reg_clk);
        reg_reset_assert();
        discard_access();
        repeat (5)
            @(posedge reg_clk);
        reg_reset_release();
        channel_written[2][2] = 32'd99;
        read_expect(channel_address(2, 2), 32'd99);

        // register-port reset while reg_ack is high for a read
        request(1'b0, channel_address(0, 4), 32'd0, 1'b1);
        await_ack(data);
        reg_reset_assert();
        discard_access();
        repeat (5)
            @(posedge reg_clk);
        reg_reset_release();
        read_expect(channel_address(0, 3), channel_written[0][3]);

        // register-port reset before the edge that would sample a request: never taken
        request(1'b1, channel_address(2, 2), 32'd55, 1'b0);
        #(1.0);
        reg_rst_n = 1'b0;
        reg_reset_edges = 0;
        reg_req = 1'b0;
        access_open = 1'b0;
        ack_closed = 1'b1;
        repeat (5)
            @(posedge reg_clk);
        reg_reset_release();
        read_expect(channel_address(2, 2), 32'd99);

        // register-port resets at every phase of an access, in traffic
        measure_ack_latency(spare_register(0));
        $display("reg_ack %0.1f ns after reg_req", ack_latency);
        for (int k = 0; 3.1 * k < ack_latency + 6.0; k++)
            port_cut(k, 0, 0.7 + 3.1 * k, k % 4 == 3);
        for (int k = 0; k < 4; k++) begin
            port_cut(k, 1, 0.6 + 2.9 * k, k % 2 == 1);
            port_cut(k, 2, 0.6 + 3.7 * k, 1'b0);
        end
        for (int c = 0; c < 2; c++)
            if (triggers[c] < 20)
                fail($sformatf("channel %0d: only %0d triggers checked", c, triggers[c]));

        // core resets at every phase, short ones and ones that outlast the acknowledge crossing
        for (int k = 0; 3.1 * k < ack_latency + 6.0; k++)
            core_cut(k, 0, 0.7 + 3.1 * k, k % 2 ? pick(30, 60) : pick(4, 8));
        for (int k = 0; k < 4; k++) begin
            core_cut(k, 1, 0.6 + 2.9 * k, k % 2 ? pick(30, 60) : pick(4, 8));
            core_cut(k, 2, 0.6 + 3.7 * k, k % 2 ? pick(30, 60) : pick(4, 8));
        end
        foreach (cut_phases[name])
            $display("%s: %0d cuts", name, cut_phases[name]);
        finish_run();
    endtask

    // hit cases on the identity filter, word by word
    function automatic void put_samples(input int at, input int t, input int samples [$]);
        logic [63:0] word;
        for (int w = 0; w * 8 < samples.size(); w++) begin
            for (int k = 0; k < 8; k++)
                word[8*k +: 8] = 8'(w * 8 + k < samples.size() ? samples[w*8 + k] : samples[samples.size() - 1]);
            put_band(at + w, t, word);
        end
    endfunction

    // low at sample 0, and at 1 unless single, undecided up to sample p and high from there
    function automatic logic [63:0] late_rise(input int p, input bit single);
        logic [63:0] word;
        for (int k = 0; k < 8; k++)
            word[8*k +: 8] = 8'(k >= p ? 50 : (k == 0 || (k == 1 && !single)) ? -50 : 0);
        return word;
    endfunction

    // the same, with one or two gap cycles between words
    function automatic void put_gapped(input int t, input int samples [$]);
        int at = 0;
        logic [63:0] word;
        for (int w = 0; w * 8 < samples.size(); w++) begin
            if (w > 0)
                repeat (chance(250) ? 2 : 1)
                    put_band(at++, t, noise64(), 1'b0);
            for (int k = 0; k < 8; k++)
                word[8*k +: 8] = 8'(w * 8 + k < samples.size() ? samples[w*8 + k] : samples[samples.size() - 1]);
            put_band(at++, t, word);
        end
    endfunction

    function automatic void append_run(inout int samples [$], input int value, input int count);
        repeat (count)
            samples.push_back(value);
    endfunction

    // at least count samples, and more until the next one is sample phase of a word
    function automatic void append_to(inout int samples [$], input int value, input int count, input int phase);
        append_run(samples, value, count);
        while (samples.size() % 8 != phase)
            samples.push_back(value);
    endfunction

    task automatic select_machine(input logic [3:0] channels, input int select);
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                channel_setting[c][1] = 32'(select);
                program_channel(c);
            end
        wait_cycles(30);
    endtask

    task automatic gapped_runts(input logic [3:0] channels);
        int samples [$];
        longint earlier [4];
        for (int c = 0; c < 4; c++)
            earlier[c] = triggers[c];
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                samples.delete();
                for (int w = 1; w <= 7 + 2*c; w++) begin
                    append_to(samples, -90, 10, (8 - w / 2) % 8);
                    append_run(samples, -30, w);
                    append_run(samples, -90, 10);
                    append_to(samples, 50, 10, (8 - w / 2) % 8);
                    append_run(samples, -30, w);
                    append_run(samples, 50, 10);
                end
                append_run(samples, -90, 10);
                put_gapped(2*c, samples);
                put_gapped(2*c + 1, samples);
            end
        play_timeline();
        for (int c = 0; c < 4; c++)
            if (channels[c] && triggers[c] - earlier[c] < 4)
                fail($sformatf("channel %0d: only %0d runt triggers checked across gaps", c, triggers[c] - earlier[c]));
    endtask

    // runts of each sign ending at every sample of a word, one qualifying width and the
    // limit itself, so that each runt flag reaches every sample both from the word's own
    // events and from the word before
    task automatic aligned_runts(input logic [3:0] channels);
        int samples [$];
        int limit, widths [3];
        longint earlier [4];
        for (int c = 0; c < 4; c++)
            earlier[c] = triggers[c];
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                limit = 5 + 2*c;
                widths = (c >= 2) ? '{limit - 1, limit, limit + 6} : '{2, limit - 1, limit};
                samples.delete();
                foreach (widths[n])
                    for (int p = 0; p < 8; p++) begin
                        append_to(samples, -90, 10, ((p - widths[n]) % 8 + 8) % 8);
                        append_run(samples, -30, widths[n]);
                        append_run(samples, -90, 2);
                        append_to(samples, 50, 10, ((p - widths[n]) % 8 + 8) % 8);
                        append_run(samples, -30, widths[n]);
                        append_run(samples, 50, 2);
                    end
                append_run(samples, -90, 10);
                put_samples(0, 2*c, samples);
                put_samples(0, 2*c + 1, samples);
            end
        play_timeline();
        for (int c = 0; c < 4; c++)
            if (channels[c] && triggers[c] - earlier[c] < 16)
                fail($sformatf("channel %0d: only %0d aligned runt triggers checked", c, triggers[c] - earlier[c]));
    endtask

    task automatic test_hits();
        int samples [$];
        longint pulse_start;
        power_up();
        for (int c = 0; c < 4; c++)
            directed_setup(c, 0);
        start_channels(4'hf);
        pulse_time_clear();

        // the high band rises at 1 and falls at 5 of one cycle; the low band falls three cycles on
        for (int c = 0; c < 4; c++) begin
            put_band(5, 2*c + 1, band_samples(-50, 50, 50, 50, 50, -50, -50, -50));
            put_band(6, 2*c, band_fill(50));
            put_band(7, 2*c, band_fill(50));
            put_band(8, 2*c, band_step(50, -50, 2 + c % 2));
        end

        // an unqualified rise at 2 before a qualified fall at 6 in one low-band cycle
        for (int c = 0; c < 4; c++) begin
            for (int k = 20; k < 40; k++)
                put_band(k, 2*c + 1, band_fill(50));
            put_band(40, 2*c + 1, band_step(50, -50, 3));
            put_band(42, 2*c, band_samples(-50, -50, 50, 50, 50, 50, -50, -50));
        end

        // both directions in one cycle, the lower index wins
        for (int c = 0; c < 4; c++) begin
            put_band(60, 2*c + 1, band_samples(-50, 50, -50, -50, -50, -50, -50, -50));
            put_band(62, 2*c, band_samples(-50, -50, -50, 50, 50, -50, -50, -50));
            put_band(64, 2*c, band_samples(50, -50, -50, -50, -50, -50, -50, -50));
            put_band(66, 2*c, band_fill(50));
            put_band(67, 2*c, band_samples(-50, 50, 50, 50, 50, 50, 50, 50));
        end

        // the qualification window: 15 cycles pass, 16 do not
        for (int c = 0; c < 4; c++) begin
            put_band(100, 2*c + 1, band_fill(50));
            put_band(115 + c % 2, 2*c, band_fill(50));
            put_band(200, 2*c + 1, band_step(-50, 50, 4));
            put_band(214 + c, 2*c, band_step(-50, 50, 2));
        end

        // both bands decide low in the first one or two samples of a word, stay undecided and
        // rise at sample p, so that the state before p comes through the decision prefix
        for (int c = 0; c < 4; c++)
            for (int p = 2; p < 8; p++)
                for (int b = 0; b < 2; b++) begin
                    put_band(250 + 60*(p - 2) + 30*b, 2*c, late_rise(p, b));
                    put_band(250 + 60*(p - 2) + 30*b, 2*c + 1, late_rise(p, b));
                end
        play_timeline();

        // channel 3 holds a high level for 8200 cycles, so that its width counter saturates
        // and the fall at the end is a glitch of 65535 samples
        select_machine(4'b1000, 2);
        rest_word[6] = band_fill(50);
        pulse_start = bench_cycle;

        // meanwhile every machine of channels 0 to 2 sees random words around the levels, with gaps
        for (int select = 0; select < 4; select++) begin
            if (select > 0)
                select_machine(4'b0111, select);
            for (int t = 0; t < 6; t++) begin
                samples.delete();
                for (int k = 0; k < 300; k++) begin
                    case (pick(0, 7))
                        0: append_run(samples, pick(-128, 127), pick(1, 3));
                        1: append_run(samples, pick(15, 25), pick(1, 12));
                        2: append_run(samples, pick(-25, -15), pick(1, 12));
                        3: append_run(samples, pick(-85, -55), pick(1, 12));
                        4: append_run(samples, pick(-95, -81), pick(1, 12));
                        5: append_run(samples, 50, pick(1, 30));
                        default: append_run(samples, -50, pick(1, 30));
                    endcase
                end
                put_samples(0, t, samples);
            end
            for (int k = 0; k < timeline.size(); k++)
                if (pick(0, 9) == 0)
                    timeline[k].band_valid = timeline[k].band_valid & 8'(random32());
            play_timeline();
        end

        // glitch widths around each channel's limit, both pulse signs
        select_machine(4'b0111, 2);
        for (int c = 0; c < 3; c++) begin
            samples.delete();
            append_run(samples, -50, 4);
            append_run(samples, 50, 20);
            for (int w = 3 + 3*c; w <= 9 + 3*c; w++) begin
                append_run(samples, -50, w);
                append_run(samples, 50, 12 + w);
                append_run(samples, -50, 30);
                append_run(samples, 50, w);
                append_run(samples, -50, 12);
                append_run(samples, 50, 30);
            end
            put_samples(0, 2*c, samples);
            put_samples(0, 2*c + 1, samples);
        end
        play_timeline();

        // runts between level B (-60/-80) and level A (20/-20), and full swings that clear them
        select_machine(4'b0111, 3);
        for (int c = 0; c < 3; c++) begin
            samples.delete();
            append_run(samples, -90, 20);
            for (int w = 3 + 2*c; w <= 7 + 2*c; w++) begin
                append_run(samples, -30, w);
                append_run(samples, -90, 10);
                append_run(samples, -30, w);
                append_run(samples, 10, 3);
                append_run(samples, -90, 10);
                append_run(samples, 50, 10);
                append_run(samples, -30, w);
                append_run(samples, 50, w + 3);
                append_run(samples, -90, w);
                append_run(samples, 50, 10);
                append_run(samples, -70, w);
                append_run(samples, -90, 10);
            end
            put_samples(0, 2*c, samples);
            put_samples(0, 2*c + 1, samples);
        end
        play_timeline();

        // runts of both signs with gaps between all band words, each runt across a word
        // boundary. A gap that is counted as samples moves a width below the limit to above it.
        gapped_runts(4'b0111);
        aligned_runts(4'b0111);

        // end of the long pulse on channel 3
        while (bench_cycle - pulse_start < 8200)
            @(posedge clk);
        put_band(0, 6, band_step(50, -50, 5));
        play_timeline();
        rest_word[6] = band_fill(-50);
        wait_cycles(30);
        for (int c = 0; c < 4; c++)
            if (triggers[c] < (c == 3 ? 4 : 100))
                fail($sformatf("channel %0d: only %0d triggers checked", c, triggers[c]));

        // the same runts on channel 3 once its long pulse is over
        select_machine(4'b1000, 3);
        gapped_runts(4'b1000);
        aligned_runts(4'b1000);
        quiet_restart();
        finish_run();
    endtask

    // Tiles enabled under a gap of zero samples, which level A does not decide, and full rate
    // from then on, so that level states and width flags come from valid cycles alone. Each low
    // band first falls below level B with no runt begun, then rises to A at sample 3 after no
    // event of A since the enable. A high-band rise at sample 0 qualifies a low-band rise two
    // cycles on, and a high-band fall at sample 0 the low band's fall at sample 0 two cycles on.
    task automatic quiet_restart();
        longint earlier [4];
        stop_channels(4'hf);
        for (int c = 0; c < 4; c++) begin
            directed_setup(c, 3);
            tile_setting[2*c][4] = 32'd0;
            tile_setting[2*c][5] = 32'd65535;
            tile_setting[2*c][6] = 32'd65535;
            earlier[c] = triggers[c];
        end
        quiet_gaps = 1'b1;
        start_channels(4'hf);
        quiet_gaps = 1'b0;
        wait_cycles(40);

        // a fall below B with no runt begun, then a positive runt
        for (int c = 0; c < 4; c++) begin
            put_band(10, 2*c, band_fill(-90));
            put_band(14, 2*c, band_fill(-90));
        end
        play_timeline();

        // a glitch of 12 samples
        select_machine(4'hf, 2);
        for (int c = 0; c < 4; c++) begin
            put_band(10, 2*c, band_step(-50, 50, 3));
            put_band(11, 2*c, band_step(50, -50, 7));
        end
        play_timeline();

        // edges at sample 0, qualified across the bands
        select_machine(4'hf, 0);
        for (int c = 0; c < 4; c++) begin
            put_band(10, 2*c + 1, band_fill(50));
            put_band(12, 2*c, band_step(-50, 50, 3));
        end
        play_timeline();
        for (int c = 0; c < 4; c++)
            if (triggers[c] - earlier[c] != 4)
                fail($sformatf("channel %0d: %0d triggers after the quiet restart, the cases give four", c,
                               triggers[c] - earlier[c]));
    endtask

    // refinement: one trigger every three cycles, with its two reconstruction words built around it
    task automatic refine_round(input int delay_value, input int offset_base, input bit gaps);
        int delay_acts, offset_acts, first, last, crossing, index, at, kind, level_value;
        bit falling;
        int full [64];
        logic [255:0] previous_word, current_word;
        bit previous_ok, current_ok;
        for (int c = 0; c < 4; c++) begin
            channel_setting[c][2] = 32'(delay_value);
            channel_setting[c][3] = 32'((offset_base + 9 * c) % 32);
            channel_setting[c][4] = (c % 2) ? 32'(level(30, -30)) : 32'(level(pick(-10, 10), pick(-10, 10)));
            program_channel(c);
        end
        wait_cycles(40);
        delay_acts = delay_value < 2 ? 2 : (delay_value > 128 ? 128 : delay_value);

        for (int n = 0; n < 60; n++) begin
            at = 140 + 3*n;
            falling = n % 2;
            index = (n / 2) % 8;
            for (int c = 0; c < 4; c++) begin
                offset_acts = int'(channel_setting[c][3]) > 28 ? 28 : int'(channel_setting[c][3]);
                level_value = falling ? int'($signed(channel_setting[c][4][15:8]))
                                      : int'($signed(channel_setting[c][4][7:0]));
                for (int b = 0; b < 2; b++) begin
                    put_band(at, 2*c + b, falling ? band_step(50, -50, index) : band_step(-50, 50, index));
                    put_band(at + 1, 2*c + b, band_fill(falling ? -50 : 50));
                    put_band(at + 2, 2*c + b, band_fill(falling ? -50 : 50));
                end

                // full-rate samples -32 to 31 around the hit
                first = 4*index - 4 - offset_acts;
                last = 4*index - offset_acts;
                kind = pick(0, 7);
                case (kind)
                    0, 1, 2: crossing = pick(first + 1, last);
                    3: crossing = first;
                    4: crossing = last + 1;
                    default: crossing = 99;
                endcase
                for (int q = 0; q < 64; q++) begin
                    if (kind == 5)
                        full[q] = level_value + pick(-2, 1);
                    else if (kind == 6)
                        full[q] = level_value + (falling ? 32 - q : q - 32);
                    else if (crossing == 99)
                        full[q] = level_value + (falling ? 15 : -15);
                    else
                        full[q] = level_value + (((q - 32 < crossing) ^ falling) ? -12 : 12) + (q % 3 == 0 ? 1 : 0);
                    full[q] = clamp8(full[q]);
                end
                for (int q = 0; q < 32; q++) begin
                    previous_word[8*q +: 8] = 8'(full[q]);
                    current_word[8*q +: 8] = 8'(full[q + 32]);
                end
                previous_ok = !gaps || pick(0, 4) != 0;
                current_ok = !gaps || pick(0, 4) != 0;
                put_recon(at + 6 - delay_acts, c, previous_word, previous_ok);
                put_recon(at + 7 - delay_acts, c, current_word, current_ok);
            end
            if (n == 20)
                put_clear(at);
            if (n == 33)
                put_clear(at + 5);
        end
        play_timeline();
    endtask

    task automatic test_refine();
        int delays [10] = '{7, 2, 3, 127, 128, 0, 1, 129, 255, 64};
        power_up();
        for (int c = 0; c < 4; c++)
            directed_setup(c, 0);
        start_channels(4'hf);
        pulse_time_clear();
        for (int k = 0; k < 10; k++)
            refine_round(delays[k], 10 * k, k % 3 == 2);
        require_triggers(400);
        finish_run();
    endtask

    // reads among triggers: every channel register and the ID, read over and over while pulses
    // of three samples on both bands trigger every channel at full rate
    function automatic logic [63:0] pulse_word(input int start);
        logic [63:0] word;
        for (int k = 0; k < 8; k++)
            word[8*k +: 8] = 8'((k >= start && k < start + 3) ? 50 : -50);
        return word;
    endfunction

    bit reads_running = 1'b0;

    // the reconstruction is noise, so that the refinement finds crossings all over the search
    task automatic feed_pulses(input int per_mille);
        step_t step;
        logic [63:0] word;
        while (reads_running) begin
            while (script.size() < 8) begin
                step = '0;
                for (int c = 0; c < 4; c++) begin
                    word = chance(per_mille) ? pulse_word(pick(0, 4)) : band_fill(-50);
                    step.band_use[2*c +: 2] = 2'b11;
                    step.band_valid[2*c +: 2] = 2'b11;
                    step.band_data[128*c +: 128] = {word, word};
                    step.recon_use[c] = 1'b1;
                    step.recon_valid[c] = 1'b1;
                    step.recon_data[256*c +: 256] = {noise64(), noise64(), noise64(), noise64()};
                end
                script.push_back(step);
            end
            @(posedge clk);
        end
    endtask

    task automatic test_reads();
        int holdoffs [4] = '{2, 5, 11, 23};
        int sweeps = 6;
        int per_mille = 400;
        int registers = $size(channel_written, 2);
        int other;
        logic [15:0] addresses [$];
        logic [15:0] swap;
        longint checked [4];
        longint seen [4];
        longint inexact [4];
        longint during [4];
        longint dropped [4];
        int reads = 0;
        void'($value$plusargs("sweeps=%d", sweeps));
        power_up();
        for (int c = 0; c < 4; c++) begin
            directed_setup(c, c % 2);
            channel_setting[c][2] = 32'(7 + 13*c);
            channel_setting[c][3] = 32'(3 + 5*c);
            channel_setting[c][4] = 32'(level(pick(-30, 30), pick(-30, 30)));
            channel_setting[c][5] = 32'(holdoffs[c]);
        end
        start_channels(4'hf);
        pulse_time_clear();
        wait_cycles(40);

        for (int c = 0; c < 4; c++) begin
            checked[c] = triggers[c];
            seen[c] = dut_triggers[c];
            dropped[c] = held[c];
            inexact[c] = 0;
            during[c] = 0;
        end
        reads_running = 1'b1;
        fork
            feed_pulses(per_mille);
            while (reads_running) begin
                @(negedge clk);
                for (int c = 0; c < 4; c++) begin
                    if (!model_exact[c])
                        inexact[c]++;
                    if (access_open && access_read && trig_valid[c] === 1'b1)
                        during[c]++;
                end
            end
            begin
                for (int sweep = 0; sweep < sweeps; sweep++) begin
                    addresses.delete();
                    for (int c = 0; c < 4; c++)
                        for (int r = 0; r < registers; r++)
                            addresses.push_back(channel_address(c, r));
                    addresses.push_back(ID_ADDRESS);
                    for (int k = addresses.size() - 1; k > 0; k--) begin
                        other = pick(0, k);
                        swap = addresses[k];
                        addresses[k] = addresses[other];
                        addresses[other] = swap;
                    end
                    foreach (addresses[k]) begin
                        if (addresses[k] == ID_ADDRESS)
                            read_expect(ID_ADDRESS, ID_VALUE);
                        else
                            read_expect(addresses[k], channel_written[addresses[k][5:4]][addresses[k][3:0]]);
                        reads++;
                    end
                end
                wait_cycles(20);
                reads_running = 1'b0;
            end
        join
        drain();

        // every cycle of the reads compared, and every trigger that issued
        for (int c = 0; c < 4; c++) begin
            $display("channel %0d: %0d triggers among %0d reads, %0d of them while a read was open, %0d held off",
                     c, triggers[c] - checked[c], reads, during[c], held[c] - dropped[c]);
            if (inexact[c] != 0)
                fail($sformatf("channel %0d: the model left %0d cycles among the reads uncompared", c, inexact[c]));
            if (triggers[c] - checked[c] != dut_triggers[c] - seen[c])
                fail($sformatf("channel %0d: %0d triggers issued among the reads, %0d compared", c,
                               dut_triggers[c] - seen[c], triggers[c] - checked[c]));
            if (during[c] < reads)
                fail($sformatf("channel %0d: only %0d triggers while a read was open", c, during[c]));
            if (held[c] - dropped[c] < reads)
                fail($sformatf("channel %0d: only %0d triggers held off among the reads", c, held[c] - dropped[c]));
        end
        finish_run();
    endtask

    // holdoff cases: a pulse of three samples on both bands gives one qualified trigger a word
    function automatic void put_pulse(input int at, input int c, input int start);
        put_band(at, 2*c, pulse_word(start));
        put_band(at, 2*c + 1, pulse_word(start));
    endfunction

    function automatic void mark_timeline();
        timeline_reserve(1);
        timeline[0].mark = 1'b1;
    endfunction

    // pulses whose outcome the case states, checked at the pins apart from the model
    typedef struct packed {
        logic [1:0]  channel;
        logic [31:0] at;
        logic        issued;
    } pulse_t;

    pulse_t planned [$];

    function automatic void plan_pulse(input int c, input int at, input bit issued);
        put_pulse(at, c, at % 5);
        planned.push_back({2'(c), 32'(at), issued});
    endfunction

    // a trigger at slot at and the next H slots blocked, then one more that issues
    function automatic void plan_span(input int c, input int at, input int holdoff);
        plan_pulse(c, at, 1'b1);
        if (holdoff > 0)
            plan_pulse(c, at + 1, 1'b0);
        if (holdoff > 1)
            plan_pulse(c, at + holdoff, 1'b0);
        plan_pulse(c, at + holdoff + 1, 1'b1);
    endfunction

    task automatic check_pulses();
        longint cycle;
        foreach (planned[k]) begin
            cycle = mark_cycle + longint'(planned[k].at) + 13;
            if (fired.exists(4*cycle + planned[k].channel) != planned[k].issued)
                fail($sformatf("channel %0d: the pulse in slot %0d %s", int'(planned[k].channel), int'(planned[k].at),
                               planned[k].issued ? "gave no trigger" : "was not held off"));
        end
        planned.delete();
    endtask

    // the model must have compared every cycle of the channel from the trigger of slot at on
    task automatic require_exact_from(input int c, input int at);
        if (inexact_cycle[c] >= mark_cycle + at + 13)
            fail($sformatf("channel %0d: model not exact %0d cycles after the trigger of slot %0d",
                           c, inexact_cycle[c] - (mark_cycle + at + 13), at));
    endtask

    // accesses that run alongside a timeline must be done before the slot at
    task automatic require_before(input int at, input string what);
        if (bench_cycle >= mark_cycle + at)
            fail($sformatf("%s ran until slot %0d, past slot %0d", what, bench_cycle - mark_cycle, at));
    endtask

    // bring-up without the arming write
    task automatic ready_channels(input logic [3:0] channels);
        logic [7:0] tiles = 8'd0;
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                program_tile(2*c);
                program_tile(2*c + 1);
                program_channel(c);
                tiles[2*c +: 2] = 2'b11;
            end
        enable_tiles(tiles);
    endtask

    task automatic set_holdoff(input int c, input int value);
        channel_setting[c][5] = 32'(value);
        program_channel(c);
    endtask

    // HOLDOFF reads zero after reset, keeps sixteen bits, and writes to its neighbours leave it
    task automatic holdoff_registers();
        for (int c = 0; c < 4; c++)
            read_expect(channel_address(c, 5), 32'd0);
        for (int c = 0; c < 4; c++)
            write_own_channel(c, 5, own_value());
        for (int c = 0; c < 4; c++) begin
            write_own_channel(c, 1, random32());
            write_own_channel(c, 4, own_value());
            write_reg(channel_address(c, 6), 32'hffff_ffff);
            write_reg(channel_address(c, 7), 32'hffff_ffff);
            write_reg(channel_address(c, 13), 32'hffff_ffff);
        end
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < 6; r++)
                read_expect(channel_address(c, r), channel_written[c][r]);
        read_expect(channel_address(2, 5) | 16'h0040, 32'd0);
    endtask

    task automatic test_holdoff();
        int holdoffs [4] = '{0, 1, 37, 300};
        power_up();
        holdoff_registers();
        for (int c = 0; c < 4; c++) begin
            directed_setup(c, 0);
            channel_setting[c][5] = 32'(holdoffs[c]);
        end
        start_channels(4'hf);
        pulse_time_clear();
        wait_cycles(40);

        // H of 0, 1, 37 and 300: exactly the H cycles after an issued trigger are blocked, and a
        // dropped trigger does not extend them
        mark_timeline();
        for (int at = 0; at < 6; at++) begin
            plan_pulse(0, at, 1'b1);
            plan_pulse(1, at, at % 2 == 0);
        end
        plan_pulse(0, 10, 1'b1);
        plan_pulse(1, 7, 1'b1);
        plan_pulse(1, 9, 1'b1);
        plan_span(2, 0, 37);
        plan_pulse(2, 5, 1'b0);
        plan_pulse(2, 40, 1'b0);
        plan_span(2, 38, 37);
        plan_span(3, 0, 300);
        plan_pulse(3, 150, 1'b0);
        plan_pulse(3, 302, 1'b0);
        play_timeline();
        check_pulses();

        // long holdoffs, then writes while they run: HOLDOFF written on channels 2 and 3 keeps
        // the running holdoff and sets the next one, and channels 0 and 1 are disarmed and armed
        // again, which ends theirs
        set_holdoff(0, 3000);
        set_holdoff(1, 3000);
        set_holdoff(2, 400);
        set_holdoff(3, 2000);
        wait_cycles(300);
        mark_timeline();
        for (int c = 0; c < 4; c++)
            plan_pulse(c, 0, 1'b1);
        plan_pulse(2, 399, 1'b0);
        plan_pulse(2, 400, 1'b0);
        plan_span(2, 401, 900);
        plan_pulse(2, 1303, 1'b0);
        plan_pulse(3, 1000, 1'b0);
        plan_pulse(3, 2000, 1'b0);
        plan_span(3, 2001, 50);
        plan_span(0, 1000, 20);
        plan_pulse(0, 1010, 1'b0);
        plan_pulse(1, 1000, 1'b1);
        plan_pulse(1, 1001, 1'b0);
        plan_pulse(1, 4000, 1'b0);
        plan_pulse(1, 4001, 1'b1);
        fork
            play_timeline();
            begin
                wait_cycles(60);
                set_holdoff(3, 50);
                set_holdoff(2, 900);
                require_before(360, "the HOLDOFF writes");
                disarm(0);
                disarm(1);
                set_holdoff(0, 20);
                arm(0);
                arm(1);
                require_before(960, "the disarming and arming writes");
            end
        join
        check_pulses();
        require_exact_from(0, 1000);
        require_exact_from(1, 1000);
        require_exact_from(2, 399);
        require_exact_from(3, 1000);

        // time_clear in a holdoff moves the count and leaves the holdoff
        set_holdoff(2, 500);
        wait_cycles(40);
        mark_timeline();
        put_clear(100);
        plan_span(2, 0, 500);
        plan_pulse(2, 200, 1'b0);
        plan_pulse(2, 502, 1'b0);
        plan_pulse(0, 0, 1'b1);
        plan_span(0, 100, 20);
        plan_pulse(0, 110, 1'b0);
        plan_pulse(3, 90, 1'b1);
        plan_pulse(3, 100, 1'b0);
        plan_pulse(3, 140, 1'b0);
        plan_span(3, 141, 50);
        play_timeline();
        check_pulses();
        finish_run();
    endtask

    // the longest holdoff, and values that set single counter bits, to their ends
    task automatic test_holdoff_long();
        int holdoffs [4] = '{65535, 65534, 32768, 21845};
        power_up();
        for (int c = 0; c < 4; c++) begin
            directed_setup(c, 0);
            channel_setting[c][5] = 32'(holdoffs[c]);
        end
        start_channels(4'hf);
        pulse_time_clear();
        wait_cycles(40);

        mark_timeline();
        plan_span(0, 0, 65535);
        plan_pulse(0, 30000, 1'b0);
        plan_pulse(0, 65537, 1'b0);
        plan_span(1, 0, 65534);
        plan_pulse(1, 65536, 1'b0);
        plan_span(2, 0, 32768);
        plan_span(2, 32769, 32768);
        plan_span(3, 0, 21845);
        plan_span(3, 21846, 21845);
        plan_span(3, 43692, 21845);
        play_timeline();
        check_pulses();
        finish_run();
    endtask

    // each reset alone while holdoffs run, and an access in the first cycle after it
    task automatic test_holdoff_resets();
        int holdoffs [4] = '{20000, 5000, 700, 0};
        longint first_mark;
        power_up();
        for (int c = 0; c < 4; c++) begin
            directed_setup(c, 0);
            channel_setting[c][5] = 32'(holdoffs[c]);
        end
        start_channels(4'hf);
        pulse_time_clear();
        wait_cycles(40);

        // a register-port reset leaves the core, its holdoffs and HOLDOFF alone
        mark_timeline();
        plan_pulse(0, 0, 1'b1);
        plan_span(1, 0, 5000);
        plan_pulse(1, 1000, 1'b0);
        plan_pulse(1, 4999, 1'b0);
        plan_pulse(1, 5002, 1'b0);
        plan_span(2, 0, 700);
        plan_pulse(2, 300, 1'b0);
        for (int k = 0; k <= 20; k++)
            plan_pulse(3, 50 * k, 1'b1);
        fork
            play_timeline();
            begin
                wait_cycles(150);
                reg_reset_assert();
                repeat (6)
                    @(posedge reg_clk);
                reg_reset_release();
                read_expect(channel_address(1, 5), 32'd5000);
                read_expect(channel_address(3, 0), 32'd1);
                require_before(900, "the register-port reset");
            end
        join
        check_pulses();
        require_exact_from(1, 1000);
        first_mark = mark_cycle;

        // a core reset while channel 0 is held off, with a read of its HOLDOFF raised as the
        // reset ends
        core_reset_assert();
        wait_cycles(6);
        fork
            read_expect(channel_address(0, 5), 32'd0);
            begin
                @(negedge reg_clk);
                #(0.5);
                rst_n = 1'b1;
            end
        join
        forget_configuration();
        read_expect(channel_address(1, 5), 32'd0);

        // the reset cleared the holdoff, so a trigger well inside its old 20000 cycles issues
        channel_setting[0][5] = 32'd25;
        start_channels(4'b0001);
        pulse_time_clear();
        wait_cycles(40);
        mark_timeline();
        plan_span(0, 0, 25);
        plan_pulse(0, 10, 1'b0);
        play_timeline();
        check_pulses();
        if (mark_cycle - first_mark > 19000)
            fail("channel 0 was armed again after its old holdoff had ended");
        finish_run();
    endtask

    // review case C1: arming writes and HOLDOFF writes land among qualified pulses, and the
    // triggers are compared from the end of the extended window on
    function automatic void window_train(input int c, input int train, input int period, input int span,
                                         input int holdoff, output int slot);
        int at = pick(0, 20);
        while (at + period <= train) begin
            put_pulse(at, c, pick(0, 4));
            at += period;
        end
        put_pulse(at, c, pick(0, 4));
        slot = at + span + pick(1, 20);
        plan_span(c, slot, holdoff);
    endfunction

    task automatic test_holdoff_window();
        int pairs [4][2] = '{'{1000, 10}, '{10, 1000}, '{300, 0}, '{0, 300}};
        int rounds = 3;
        int train = 600;
        int old_holdoff [4];
        int new_holdoff [4];
        int slot [4];
        longint seen [4];
        longint checked [4];
        int draws = 1;
        longint unsigned second_seed = 0;
        void'($value$plusargs("rounds=%d", rounds));
        if ($value$plusargs("second_seed=%d", second_seed))
            draws = 2;
        power_up();
        for (int c = 0; c < 4; c++)
            directed_setup(c, 0);
        ready_channels(4'hf);
        pulse_time_clear();

        for (int draw = 0; draw < draws; draw++) begin
            // a second draw goes on from the first with its own seed, set as the run's seed is,
            // and may take reg_clk to another period while the port is idle
            if (draw == 1) begin
                source.state = 64'h2545_f491_4f6c_dd1d ^ (second_seed * 64'h9e37_79b9_7f4a_7c15);
                void'($value$plusargs("second_reg_period_ns=%f", reg_period_ns));
                $display("second draw: seed %0d, reg_clk %0.1f ns", second_seed, reg_period_ns);
            end

            for (int round = 0; round < rounds; round++) begin
                for (int c = 0; c < 4; c++) begin
                    old_holdoff[c] = pairs[(c + round) % 4][0];
                    new_holdoff[c] = pairs[(c + round) % 4][1];
                    if (draw > 0 || round > 0)
                        disarm(c);
                    set_holdoff(c, old_holdoff[c]);
                end
                wait_cycles(40);

                // arming writes
                for (int c = 0; c < 4; c++) begin
                    seen[c] = dut_triggers[c];
                    checked[c] = triggers[c];
                end
                mark_timeline();
                for (int c = 0; c < 4; c++)
                    window_train(c, train, pick(3, 9), old_holdoff[c], old_holdoff[c], slot[c]);
                fork
                    play_timeline();
                    begin
                        wait_cycles(pick(0, 60));
                        for (int c = 0; c < 4; c++)
                            arm(c);
                        require_before(train - 40, "the arming writes");
                    end
                join
                check_pulses();
                for (int c = 0; c < 4; c++) begin
                    require_exact_from(c, slot[c]);
                    $display("draw %0d, round %0d, arming, channel %0d, H %0d: %0d triggers not compared", draw,
                             round, c, old_holdoff[c], (dut_triggers[c] - seen[c]) - (triggers[c] - checked[c]));
                end
                wait_cycles(1100);

                // HOLDOFF writes to armed channels, one at a time, each starting before the pulses
                // of its channel, so that no holdoff from before the write covers its window
                for (int c = 0; c < 4; c++) begin
                    seen[c] = dut_triggers[c];
                    checked[c] = triggers[c];
                    mark_timeline();
                    window_train(c, train / 2, pick(3, 9),
                                 old_holdoff[c] > new_holdoff[c] ? old_holdoff[c] : new_holdoff[c],
                                 new_holdoff[c], slot[c]);
                    fork
                        play_timeline();
                        begin
                            set_holdoff(c, new_holdoff[c]);
                            require_before(train / 2 - 40, "the HOLDOFF write");
                        end
                    join
                    check_pulses();
                    require_exact_from(c, slot[c]);
                    $display("draw %0d, round %0d, HOLDOFF %0d to %0d, channel %0d: %0d triggers not compared",
                             draw, round, old_holdoff[c], new_holdoff[c], c,
                             (dut_triggers[c] - seen[c]) - (triggers[c] - checked[c]));
                end
                wait_cycles(1100);
            end
        end
        finish_run();
    endtask
