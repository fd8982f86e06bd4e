package tile_plan_pkg;

    localparam int TAPS = 8;

    // register map
    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] SCALE = 8'h01;
    localparam logic [7:0] LEVEL_A = 8'h02;
    localparam logic [7:0] LEVEL_B = 8'h03;
    localparam logic [7:0] MODE = 8'h04;
    localparam logic [7:0] GLITCH_LIMIT = 8'h05;
    localparam logic [7:0] RUNT_LIMIT = 8'h06;
    localparam logic [7:0] INFO = 8'h07;
    localparam logic [7:0] COEF = 8'h40;

    typedef struct {
        bit          write;
        logic [7:0]  addr;
        logic [31:0] data;
    } request_t;

    typedef struct {
        bit          reset;
        bit          valid;
        logic [63:0] data;
        bit          req;
        bit          write;
        logic [7:0]  addr;
        logic [31:0] wdata;
        int          mark;
    } cycle_t;

    localparam int LATENCY_STEP = 1;
    localparam int WINDOW_START = 2;
    localparam int WINDOW_END = 3;

    // field packing
    function automatic logic [31:0] level(input int upper, input int lower);
        return {16'd0, 8'(lower), 8'(upper)};
    endfunction

    function automatic logic [4:0] term(input int shift, input bit negative);
        return {1'b1, negative, 3'(shift)};
    endfunction

    function automatic int coef_value(input logic [14:0] word);
        int value = 0;
        for (int u = 0; u < 3; u++)
            if (word[5*u+4])
                value += word[5*u+3] ? -(1 << word[5*u +: 3]) : (1 << word[5*u +: 3]);
        return value;
    endfunction

    // coefficient word of a value, idle terms random
    function automatic logic [14:0] csd(input int value);
        logic [14:0] word = 15'($urandom) & 15'h3def;
        int rest = value;
        int used = 0;
        for (int shift = 0; shift < 8 && rest != 0; shift++) begin
            if (rest & 1) begin
                bit negative = (rest & 3) == 3;
                if (used < 3)
                    word[5*used +: 5] = term(shift, negative);
                used++;
                rest = negative ? rest + 1 : rest - 1;
            end
            rest = rest >>> 1;
        end
        if (rest == 0 && used <= 3)
            return word;

        // any three terms, repeats allowed
        for (int code = 0; code < 17 * 17 * 17; code++) begin
            int first = code % 17;
            int second = code / 17 % 17;
            int third = code / 289;
            word[4:0] = first < 16 ? term(first % 8, first >= 8) : 5'd0;
            word[9:5] = second < 16 ? term(second % 8, second >= 8) : 5'd0;
            word[14:10] = third < 16 ? term(third % 8, third >= 8) : 5'd0;
            if (coef_value(word) == value)
                return word;
        end
        $fatal(1, "no three-term word for %0d", value);
        return 15'd0;
    endfunction

    function automatic logic [63:0] pack(input int samples[8]);
        logic [63:0] word;
        for (int i = 0; i < 8; i++)
            word[8*i +: 8] = 8'(samples[i]);
        return word;
    endfunction

    function automatic logic [63:0] flat(input int value);
        return {8{8'(value)}};
    endfunction

    function automatic int clip(input int value);
        return value > 127 ? 127 : (value < -128 ? -128 : value);
    endfunction

    function automatic int uniform(input int low, input int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(input int percent);
        return int'($urandom % 100) < percent;
    endfunction

    // register writes with the unused bits set at random
    function automatic logic [31:0] noisy(input logic [31:0] value, input logic [31:0] used);
        return (value & used) | ($urandom & ~used);
    endfunction

    function automatic logic [7:0] any_address();
        case ($urandom % 4)
            0:       return 8'($urandom % 8);
            1:       return COEF + 8'($urandom % 64);
            2:       return 8'($urandom % 16);
            default: return 8'($urandom);
        endcase
    endfunction

    function automatic int random_limit();
        case ($urandom % 10)
            0:       return 0;
            1:       return 65535;
            2:       return uniform(0, 65535);
            3:       return uniform(0, 300);
            default: return uniform(1, 40);
        endcase
    endfunction

    function automatic int scaled_sample(input int sum, input int shift);
        int wrapped = sum & 32'h3fff;
        int value;
        if (wrapped >= 8192)
            wrapped -= 16384;
        value = shift == 0 ? wrapped : (wrapped + (1 << (shift - 1))) >>> shift;
        return clip(value);
    endfunction

    // pulse shapes on y = x, level A 40/20, level B -20/-40
    localparam int HIGH_LEVEL = 60;
    localparam int MIDDLE = 0;
    localparam int LOW_LEVEL = -60;

    // tests build the run as a plan of cycles that the bench plays out, because timed tasks
    // inlined at every call ran Verilator's build out of memory
    class tile_plan;

        cycle_t plan[$];
        request_t requests[$];
        bit in_reset = 1'b1;
        bit hold_requests = 1'b0;
        int next_mark = 0;

        function void step(input bit valid, input logic [63:0] data);
            cycle_t entry;
            entry.reset = in_reset;
            entry.valid = valid;
            entry.data = valid ? data : {$urandom, $urandom};
            entry.mark = next_mark;
            next_mark = 0;
            if (requests.size() > 0 && !hold_requests) begin
                request_t request = requests.pop_front();
                entry.req = 1'b1;
                entry.write = request.write;
                entry.addr = request.addr;
                entry.wdata = request.data;
            end else begin
                entry.req = 1'b0;
                entry.write = 1'($urandom);
                entry.addr = 8'($urandom);
                entry.wdata = $urandom;
            end
            plan.push_back(entry);
        endfunction

        function void idle(input int cycles);
            repeat (cycles) step(1'b0, 64'd0);
        endfunction

        function void read(input logic [7:0] addr);
            requests.push_back('{1'b0, addr, $urandom});
        endfunction

        function void write(input logic [7:0] addr, input logic [31:0] data);
            requests.push_back('{1'b1, addr, data});
        endfunction

        // queued writes inside a band_valid gap, as an enabled tile needs
        function void flush_in_gap();
            hold_requests = 1'b1;
            idle(8);
            hold_requests = 1'b0;
            while (requests.size() > 0)
                idle(1);
            idle(7);
        endfunction

        function void write_in_gap(input logic [7:0] addr, input logic [31:0] data);
            write(addr, data);
            flush_in_gap();
        endfunction

        // reset from the next step on
        function void reset(input int cycles);
            in_reset = 1'b1;
            idle(cycles);
            in_reset = 1'b0;
        endfunction

        // same filter in every phase
        function void set_filter(input int taps[8]);
            for (int p = 0; p < 8; p++)
                for (int k = 0; k < 8; k++)
                    write(COEF + 8'(8 * p + k), {17'd0, csd(taps[k])});
        endfunction

        function void set_identity(input int gain);
            int taps[8];
            foreach (taps[k])
                taps[k] = 0;
            taps[0] = gain;
            set_filter(taps);
        endfunction

        // samples sent one at a time, eight to a valid cycle
        int pending[$];

        function void send(input int value, input int count = 1);
            repeat (count) begin
                pending.push_back(clip(value));
                if (pending.size() == 8) begin
                    int samples[8];
                    foreach (samples[i])
                        samples[i] = pending.pop_front();
                    step(1'b1, pack(samples));
                end
            end
        endfunction

        function void send_word(input int samples[8]);
            step(1'b1, pack(samples));
        endfunction

        // signal source: tones, noise and pulses
        real phase_1, phase_2, step_1, step_2, amplitude_1, amplitude_2;
        int offset_level = 0;
        int noise = 0;
        int pulse_rate = 0;
        int pulse_width = 8;
        int pulse_height = 60;
        int pulse_left = 0;
        int pulse_value = 0;

        function void set_tones(input real period_1, input real level_1, input real period_2, input real level_2);
            step_1 = 6.283185307 / period_1;
            step_2 = 6.283185307 / period_2;
            amplitude_1 = level_1;
            amplitude_2 = level_2;
            phase_1 = 0.0;
            phase_2 = 1.0;
        endfunction

        function new();
            set_tones(64.0, 50.0, 300.0, 30.0);
        endfunction

        function int next_sample();
            real value;
            phase_1 += step_1;
            phase_2 += step_2;
            if (phase_1 > 6.283185307)
                phase_1 -= 6.283185307;
            if (phase_2 > 6.283185307)
                phase_2 -= 6.283185307;
            value = offset_level + amplitude_1 * $sin(phase_1) + amplitude_2 * $sin(phase_2);
            if (noise > 0)
                value += uniform(-noise, noise);
            if (pulse_left == 0 && pulse_rate > 0 && int'($urandom % 1000) < pulse_rate) begin
                pulse_left = uniform(1, pulse_width);
                pulse_value = chance(50) ? pulse_height : -pulse_height;
            end
            if (pulse_left > 0) begin
                value += pulse_value;
                pulse_left--;
            end
            return clip(int'(value));
        endfunction

        function logic [63:0] next_word();
            int samples[8];
            foreach (samples[i])
                samples[i] = next_sample();
            return pack(samples);
        endfunction

        function void run(input int cycles, input int valid_percent = 100);
            repeat (cycles) begin
                if (chance(valid_percent))
                    step(1'b1, next_word());
                else
                    step(1'b0, 64'd0);
            end
        endfunction

        function void read_all_registers();
            for (int addr = 0; addr < 8; addr++)
                read(8'(addr));
            for (int addr = 'h40; addr < 'h80; addr++)
                read(8'(addr));
            read(8'h08);
            read(8'h3f);
            read(8'h80);
            read(8'hff);
        endfunction

        // configuration of the tile inside one band_valid gap, queued coefficients included
        function void setup(input int scale, input logic [31:0] level_a, input logic [31:0] level_b,
                             input int mode, input int glitch_limit, input int runt_limit);
            write(CTRL, noisy(0, 1));
            write(SCALE, noisy(scale, 7));
            write(LEVEL_A, noisy(level_a, 'hffff));
            write(LEVEL_B, noisy(level_b, 'hffff));
            write(MODE, noisy(mode, 3));
            write(GLITCH_LIMIT, noisy(glitch_limit, 'hffff));
            write(RUNT_LIMIT, noisy(runt_limit, 'hffff));
            write(CTRL, noisy(1, 1));
            flush_in_gap();
        endfunction

        function void reset_in_traffic(input int cycles, input int valid_percent = 100);
            in_reset = 1'b1;
            run(cycles, valid_percent);
            in_reset = 1'b0;
        endfunction

        // random settings
        int phase_gain[8];

        function void random_signal();
            set_tones(real'(uniform(6, 400)), real'(uniform(0, 70)), real'(uniform(20, 2000)), real'(uniform(0, 50)));
            if (chance(20))
                amplitude_1 = 300.0;
            offset_level = uniform(-30, 30);
            noise = chance(30) ? 0 : uniform(1, 25);
            pulse_rate = chance(30) ? 0 : uniform(1, 40);
            pulse_width = uniform(1, 24);
            pulse_height = uniform(10, 100);
        endfunction

        function void random_filter(input bit wild);
            bit smooth = chance(30);
            logic [14:0] words[TAPS];
            for (int p = 0; p < 8; p++) begin
                int budget = 63;
                phase_gain[p] = 0;
                for (int k = 0; k < TAPS; k++) begin
                    logic [14:0] word = 15'($urandom);
                    int value = coef_value(word);
                    if (smooth && p > 0) begin
                        word = words[k];
                        value = coef_value(word);
                    end else if (!wild) begin
                        for (int attempt = 0; attempt < 16 && (value > budget || -value > budget); attempt++) begin
                            word = 15'($urandom);
                            for (int u = 0; u < 3; u++)
                                word[5*u +: 3] = 3'($urandom % (8 - attempt / 3));
                            value = coef_value(word);
                        end
                        if (value > budget || -value > budget) begin
                            word[4] = 1'b0;
                            word[9] = 1'b0;
                            word[14] = 1'b0;
                            value = 0;
                        end
                        budget -= value < 0 ? -value : value;
                    end
                    words[k] = word;
                    phase_gain[p] += value;
                    write(COEF + 8'(8 * p + k), noisy({17'd0, word}, 'h7fff));
                end
                for (int k = TAPS; k < 8; k++)
                    if (chance(30))
                        write(COEF + 8'(8 * p + k), $urandom);
            end
        endfunction

        function int pick_scale(input int peak_sample);
            int peak = 0;
            int shift = 0;
            foreach (phase_gain[p])
                if ((phase_gain[p] < 0 ? -phase_gain[p] : phase_gain[p]) > peak)
                    peak = phase_gain[p] < 0 ? -phase_gain[p] : phase_gain[p];
            peak *= peak_sample;
            while (shift < 7 && (peak >>> shift) > 110)
                shift++;
            if (chance(25))
                shift += uniform(-2, 2);
            return shift < 0 ? 0 : (shift > 7 ? 7 : shift);
        endfunction

        // writes to a disabled tile go in during traffic
        function void random_settings(input int valid_percent);
            int upper_a = uniform(-90, 90);
            int lower_a = upper_a - (chance(85) ? uniform(0, 30) : uniform(-20, 0));
            int upper_b = chance(70) ? upper_a - uniform(5, 60) : uniform(-90, 90);
            int lower_b = upper_b - (chance(85) ? uniform(0, 30) : uniform(-20, 0));
            random_filter(chance(15));
            write(SCALE, noisy(pick_scale(110), 7));
            write(LEVEL_A, noisy(level(clip(upper_a), clip(lower_a)), 'hffff));
            write(LEVEL_B, noisy(level(clip(upper_b), clip(lower_b)), 'hffff));
            write(MODE, noisy($urandom, 3));
            write(GLITCH_LIMIT, noisy(random_limit(), 'hffff));
            write(RUNT_LIMIT, noisy(random_limit(), 'hffff));
            while (requests.size() > 0)
                run(1, valid_percent);
        endfunction

        function void random_episode(input int valid_percent);
            int cycles = uniform(60, 400);
            write_in_gap(CTRL, noisy(0, 1));
            random_signal();
            random_settings(valid_percent);
            run(uniform(0, 20), valid_percent);
            write_in_gap(CTRL, noisy(1, 1));
            for (int i = 0; i < cycles; i++) begin
                if (chance(4))
                    read(any_address());
                run(1, valid_percent);
                if (i == cycles / 2 && chance(20)) begin
                    // enabled tile, new levels and limits inside a gap
                    write(LEVEL_A, noisy(level(uniform(-60, 60), uniform(-80, 40)), 'hffff));
                    write(MODE, noisy($urandom, 3));
                    write(GLITCH_LIMIT, noisy(random_limit(), 'hffff));
                    flush_in_gap();
                end
            end
            if (chance(8))
                reset_in_traffic(uniform(1, 5), valid_percent);
        endfunction

        // sustained full-rate traffic
        function void test_workload();
            int taps[8] = '{3, 8, 20, 20, 8, 3, 0, 0};

            set_filter(taps);
            setup(6, level(30, 20), level(-20, -30), 2'b10, 12, 24);

            // step from the floor, timed at the outputs
            repeat (4) step(1'b1, flat(-100));
            next_mark = LATENCY_STEP;
            repeat (12) step(1'b1, flat(100));

            set_tones(64.0, 50.0, 300.0, 30.0);
            offset_level = 0;
            noise = 6;
            pulse_rate = 8;
            pulse_width = 12;
            pulse_height = 60;
            next_mark = WINDOW_START;
            repeat (20000) begin
                if (chance(2))
                    read(any_address());
                step(1'b1, next_word());
            end
            next_mark = WINDOW_END;
        endfunction

        // resets alone in mid-traffic
        function void test_resets();
            int taps[8] = '{32, 0, 0, 0, 0, 32, 0, 0};
            int alternate[8] = '{-100, 100, -100, 100, -100, 100, -100, 100};

            // busy tile with every register away from its reset value
            set_tones(48.0, 60.0, 500.0, 30.0);
            noise = 8;
            pulse_rate = 10;
            random_settings(0);
            write(CTRL, 1);
            flush_in_gap();
            run(300);

            // a read in flight when reset begins, valid samples throughout
            read(LEVEL_A);
            run(1);
            reset_in_traffic(1);
            read_all_registers();
            run(120);

            // valid samples from the first cycle after reset into an enabled tile
            random_settings(100);
            write_in_gap(CTRL, 1);
            run(200);
            read(SCALE);
            run(2);
            reset_in_traffic(3);
            random_settings(100);
            write_in_gap(CTRL, 1);
            run(200);

            // history cleared by reset: no valid cycle between reset and the first enabled one
            set_filter(taps);
            setup(6, level(20, -20), level(60, 40), 2'b11, 8, 8);
            repeat (20) step(1'b1, flat(100));
            reset_in_traffic(2);
            set_filter(taps);
            setup(6, level(20, -20), level(60, 40), 2'b11, 8, 8);
            send_word(alternate);
            repeat (3) step(1'b1, flat(-100));
            send_word(alternate);
            run(40);

            // requests during reset are ignored, an access in the first cycle after it is served
            run(50);
            in_reset = 1'b1;
            write(LEVEL_A, level(77, 11));
            read(SCALE);
            run(5);
            in_reset = 1'b0;
            write(LEVEL_A, level(55, 33));
            read(LEVEL_A);
            read(CTRL);
            run(20);
            read_all_registers();
            run(100);

            // reset with the bus idle and no samples, then a new configuration
            reset(6);
            random_settings(0);
            write(CTRL, 1);
            flush_in_gap();
            run(300);
            reset_in_traffic(1, 60);
            read(CTRL);
            run(30);
        endfunction

        // band_valid gaps
        function void test_gaps();
            int taps[8] = '{4, 8, 16, 16, 8, 4, 0, 0};
            int percents[5] = '{10, 30, 50, 70, 90};

            set_filter(taps);
            setup(6, level(25, 10), level(-10, -25), 2'b01, 10, 30);
            set_tones(40.0, 60.0, 400.0, 30.0);
            noise = 10;
            pulse_rate = 20;

            // every other cycle, one in three, bursts and long holds
            repeat (300) begin
                step(1'b1, next_word());
                step(1'b0, 64'd0);
            end
            repeat (200) begin
                step(1'b1, next_word());
                idle(2);
            end
            repeat (40) begin
                run(uniform(1, 12));
                idle(uniform(1, 40));
            end

            // a pulse held across a gap is still counted in samples
            setup(0, level(40, 20), level(-20, -40), 2'b00, 20, 20);
            set_identity(1);
            flush_in_gap();
            send(0, 16);
            send(60, 16);
            idle(30);
            send(60, 8);
            send(0, 8);
            idle(5);
            send(0, 8);
            send(60, 8);
            idle(3);
            send(60, 8);
            send(0, 16);

            for (int episode = 0; episode < 30; episode++)
                random_episode(percents[episode % 5]);

            // pulses of 400 samples with gaps after every fifth word, so that the count crosses
            // into the upper byte of both width counters between gaps
            plain_levels(2'b00, 300, 300);
            send(MIDDLE, 16);
            long_gapped(HIGH_LEVEL, MIDDLE);
            send(LOW_LEVEL, 16);
            long_gapped(MIDDLE, LOW_LEVEL);
            send(HIGH_LEVEL, 16);
            long_gapped(MIDDLE, HIGH_LEVEL);
        endfunction

        function void long_gapped(input int value, input int after);
            for (int w = 0; w < 50; w++) begin
                send(value, 8);
                if (w % 5 == 4)
                    idle(1 + w % 3);
            end
            send(after, 16);
        endfunction

        // filter sums at the 14-bit extremes and beyond the exact bound
        function void sum_case(input int taps[8], input int pattern[8], input int shift);
            int values[8];
            int other[8];
            int seen[$];
            for (int p = 0; p < 8; p++) begin
                int sum = 0;
                for (int k = 0; k < TAPS; k++)
                    sum += taps[k] * pattern[(p - k + 16) % 8];
                values[p] = scaled_sample(sum, shift);
            end
            foreach (other[i])
                other[i] = values[0] > 0 ? -pattern[i] / 2 : pattern[i] / 2;
            foreach (values[p]) begin
                if (values[p] inside {seen})
                    continue;
                seen.push_back(values[p]);
                for (int offset = -1; offset <= 0; offset++) begin
                    int threshold = values[p] + offset;
                    set_filter(taps);
                    setup(shift, level(clip(threshold), clip(threshold)), level(clip(threshold + 1), clip(threshold + 1)),
                          $urandom % 4, uniform(1, 20), uniform(1, 20));
                    repeat (3) begin
                        send_word(pattern);
                        send_word(pattern);
                        send_word(other);
                        send_word(other);
                    end
                end
            end
        endfunction

        // the term under test sits in one slot of all coefficients, and the other two slots spell a
        // common remainder in varied ways. With eight taps a word repeated each cycle gives each phase
        // the coefficient times the word's total, which level A brackets to one LSB.
        function void term_case(input int slot, input int shift, input bit negative, input bit wrap);
            logic [14:0] spare = 15'($urandom);
            int remainder;
            int gain;
            int pairs[$];
            int totals[$];
            int total;
            int value;
            int left;
            int pattern[8];

            spare[5*slot +: 5] = 5'd0;
            remainder = coef_value(spare);
            gain = remainder + (negative ? -(1 << shift) : (1 << shift));

            // codes 0 to 15 are terms, 16 an idle field
            for (int code = 0; code < 17 * 17; code++) begin
                logic [14:0] word = 15'd0;
                if (code % 17 < 16)
                    word[4:0] = term(code % 17 % 8, code % 17 >= 8);
                if (code / 17 < 16)
                    word[9:5] = term(code / 17 % 8, code / 17 >= 8);
                if (coef_value(word) == remainder)
                    pairs.push_back(code);
            end

            for (int p = 0; p < 8; p++)
                for (int k = 0; k < TAPS; k++) begin
                    int code = pairs[$urandom % pairs.size()];
                    int picks[2] = '{code % 17, code / 17};
                    int next = 0;
                    logic [14:0] word = 15'($urandom) & 15'h3def;
                    word[5*slot +: 5] = term(shift, negative);
                    for (int u = 0; u < 3; u++)
                        if (u != slot) begin
                            if (picks[next] < 16)
                                word[5*u +: 5] = term(picks[next] % 8, picks[next] >= 8);
                            next++;
                        end
                    write(COEF + 8'(8 * p + k), noisy({17'd0, word}, 'h7fff));
                end

            // word totals whose product lands inside the levels' range, wrapped or not
            for (int sum = -1024; sum <= 1016; sum++) begin
                int product = gain * sum;
                int wrapped = product & 32'h3fff;
                if (wrapped >= 8192)
                    wrapped -= 16384;
                if (wrapped >= -120 && wrapped <= 120 && (product != wrapped) == wrap)
                    totals.push_back(sum);
            end
            if (totals.size() == 0)
                totals.push_back(0);
            total = totals[$urandom % totals.size()];

            foreach (pattern[i])
                pattern[i] = uniform(-128, 127);
            left = total;
            foreach (pattern[i])
                left -= pattern[i];
            while (left != 0) begin
                int i = $urandom % 8;
                int move = left > 0 ? (127 - pattern[i] < left ? 127 - pattern[i] : left)
                                    : (-128 - pattern[i] > left ? -128 - pattern[i] : left);
                pattern[i] += move;
                left -= move;
            end

            value = 0;
            for (int k = 0; k < TAPS; k++)
                value += gain * pattern[(8 - k) % 8];
            value = scaled_sample(value, 0);

            for (int offset = 0; offset < 2; offset++) begin
                setup(0, level(value + offset, value + offset), level(value + 1 - offset, value + 1 - offset),
                      $urandom % 4, uniform(1, 20), uniform(1, 20));
                repeat (4)
                    send_word(pattern);
            end
        endfunction

        function void test_sums();
            int binary[8] = '{32, 16, 8, 4, 2, 1, 0, 0};
            int negative[8] = '{-32, -16, -8, -4, -2, -1, 0, 0};
            int single[8] = '{63, 0, 0, 0, 0, 0, 0, 0};
            int mixed[8] = '{32, -16, 8, -4, 2, -1, 0, 0};
            int digits[8] = '{-1, 3, -7, 15, -31, 6, 0, 0};
            int wide[8] = '{224, 224, 224, 224, 224, 224, 0, 0};
            int widest[8] = '{384, -384, 384, 384, -384, 384, 0, 0};
            int low[8] = '{-128, -128, -128, -128, -128, -128, -128, -128};
            int high[8] = '{127, 127, 127, 127, 127, 127, 127, 127};
            int alternate[8] = '{-128, 127, -128, 127, -128, 127, -128, 127};
            int extreme[8];

            for (int shift = 0; shift < 8; shift++) begin
                sum_case(binary, low, shift);
                sum_case(binary, high, shift);
                sum_case(negative, low, shift);
                sum_case(single, high, shift);
                sum_case(mixed, alternate, shift);
                sum_case(digits, alternate, shift);
                sum_case(wide, high, shift);
                sum_case(wide, low, shift);
                sum_case(widest, alternate, shift);
            end

            // random full-scale samples through wild coefficient sets
            for (int episode = 0; episode < 16; episode++) begin
                int taps[8];
                foreach (taps[k])
                    taps[k] = k < TAPS ? coef_value(15'($urandom)) : 0;
                foreach (extreme[i])
                    extreme[i] = chance(50) ? 127 : -128;
                sum_case(taps, extreme, episode % 8);
            end

            // every slot, shift and sign of a term in every phase and tap
            for (int slot = 0; slot < 3; slot++)
                for (int shift = 0; shift < 8; shift++)
                    for (int sign = 0; sign < 2; sign++) begin
                        term_case(slot, shift, sign == 1, 1'b0);
                        term_case(slot, shift, sign == 1, 1'b1);
                    end
        endfunction

        // every shift, rounding at each step, saturation
        function void test_scaling();
            int gains[5] = '{1, -3, 63, 96, -128};
            int thresholds[10] = '{-128, -127, -2, -1, 0, 1, 2, 126, 127, 0};
            foreach (gains[g]) begin
                for (int shift = 0; shift < 8; shift++) begin
                    thresholds[9] = uniform(-128, 127);
                    foreach (thresholds[t]) begin
                        set_identity(gains[g]);
                        setup(shift, level(thresholds[t], thresholds[t]), level(clip(thresholds[t] + 1), clip(thresholds[t] + 1)),
                              $urandom % 4, uniform(1, 300), uniform(1, 300));
                        for (int x = -128; x < 128; x++)
                            send(x);
                        for (int x = 127; x >= -128; x--)
                            send(x);
                    end
                end
            end
        endfunction

        function void plain_levels(input int mode, input int glitch_limit, input int runt_limit);
            set_identity(1);
            setup(0, level(40, 20), level(-20, -40), mode, glitch_limit, runt_limit);
        endfunction

        // both directions of a glitch of the given width
        function void glitch_pulses(input int width);
            send(MIDDLE, 9);
            send(HIGH_LEVEL, width);
            send(MIDDLE, width);
            send(HIGH_LEVEL, 7);
        endfunction

        // a positive runt on level B and a negative one on level A
        function void runt_pulses(input int width);
            send(LOW_LEVEL, 9);
            send(MIDDLE, width);
            send(LOW_LEVEL, 5);
            send(HIGH_LEVEL, 6);
            send(MIDDLE, width);
            send(HIGH_LEVEL, 4);
        endfunction

        // both edges of each pulse in one word
        function void to_word_start(input int value);
            while (pending.size() != 0)
                send(value);
        endfunction

        function void short_pulses(input int width);
            send(MIDDLE, 9);
            to_word_start(MIDDLE);
            send(HIGH_LEVEL, width);
            send(MIDDLE, 9);
            send(LOW_LEVEL, 9);
            to_word_start(LOW_LEVEL);
            send(MIDDLE, width);
            send(LOW_LEVEL, 9);
            send(HIGH_LEVEL, 9);
            to_word_start(HIGH_LEVEL);
            send(MIDDLE, width);
            send(HIGH_LEVEL, 9);
        endfunction

        function void test_widths();
            // widths around each power of two, both modes
            for (int bit_index = 0; bit_index < 13; bit_index++) begin
                int limit = 1 << bit_index;
                for (int mode = 0; mode < 4; mode += 3) begin
                    plain_levels(mode, limit, limit);
                    for (int width = limit - 1; width <= limit + 1; width++)
                        if (width > 0) begin
                            if (bit_index < 10 || mode == 0)
                                glitch_pulses(width);
                            if (bit_index < 10 || mode == 3)
                                runt_pulses(width);
                        end
                end
            end

            // limits with random bit patterns
            repeat (24) begin
                int limit = uniform(2, 400);
                plain_levels($urandom % 4, limit, limit + uniform(-1, 1));
                for (int width = limit - 1; width <= limit + 1; width++) begin
                    glitch_pulses(width);
                    runt_pulses(width);
                end
            end

            // limits of 0 and 65535
            plain_levels(2'b00, 0, 0);
            glitch_pulses(1);
            runt_pulses(1);
            plain_levels(2'b11, 0, 0);
            glitch_pulses(1);
            runt_pulses(1);
            plain_levels(2'b00, 65535, 65535);
            glitch_pulses(3);
            runt_pulses(3);

            // counters held at their 65535 limit
            plain_levels(2'b01, 65535, 65535);
            send(MIDDLE, 9);
            send(HIGH_LEVEL, 65600);
            send(MIDDLE, 8);
            plain_levels(2'b00, 65535, 65535);
            send(LOW_LEVEL, 9);
            send(MIDDLE, 65600);
            send(LOW_LEVEL, 8);
            plain_levels(2'b00, 65535, 65535);
            send(MIDDLE, 9);
            send(HIGH_LEVEL, 65534);
            send(MIDDLE, 8);
            send(HIGH_LEVEL, 65535);
            send(MIDDLE, 8);
            plain_levels(2'b10, 65535, 65535);
            send(HIGH_LEVEL, 9);
            send(MIDDLE, 65535);
            send(HIGH_LEVEL, 8);
            send(MIDDLE, 65534);
            send(HIGH_LEVEL, 8);

            // short pulses against limits of one upper bit, which alone puts every width of
            // one word below the limit
            for (int bit_index = 3; bit_index < 16; bit_index++)
                for (int mode = 0; mode < 4; mode += 3) begin
                    plain_levels(mode, 1 << bit_index, 1 << bit_index);
                    for (int width = 1; width < 8; width++)
                        short_pulses(width);
                end
        endfunction

        // every machine in both directions, on y = x
        function void test_machines();
            // edge rise and fall in one cycle, then fall and rise, then several rises
            plain_levels(2'b00, 4, 4);
            send(MIDDLE, 16);
            send_word('{0, 0, 60, 60, 60, 0, 0, 0});
            send_word('{60, 60, 0, 0, 0, 60, 60, 60});
            send_word('{0, 60, 0, 60, 0, 60, 0, 60});
            send_word('{30, 30, 10, 30, 50, 30, 10, 30});
            send_word('{25, 35, 39, 40, 21, 20, 19, 41});

            // window exits both ways and a jump across it
            send(MIDDLE, 8);
            send_word('{0, 0, 60, 60, 0, -60, -60, 0});
            send_word('{0, 60, 0, -60, 0, 60, -60, 60});
            send(-60, 8);
            send_word('{-60, 60, -60, 60, 0, -60, 0, 60});

            // glitch rise and fall in one cycle, in both modes
            for (int mode = 0; mode < 4; mode++) begin
                plain_levels(mode, 3, 3);
                send(MIDDLE, 8);
                send(HIGH_LEVEL, 8);
                send_word('{0, 0, 60, 60, 0, 60, 60, 60});
                send_word('{0, 60, 60, 60, 60, 0, 0, 60});
                send_word('{60, 0, 60, 0, 0, 0, 0, 60});

                // runt both ways in one cycle
                send(MIDDLE, 8);
                send(-60, 8);
                send_word('{0, 0, -60, 60, 60, 0, 0, 60});
                send_word('{-60, -10, -60, 60, 10, 10, 60, 60});
                send(-60, 8);
                send_word('{-10, -10, -60, -10, 60, -10, -60, -60});
            end

            // one sample setting and clearing a runt flag
            plain_levels(2'b00, 100, 100);
            send(LOW_LEVEL, 8);
            send_word('{-60, 60, -60, -60, 0, -60, -60, -60});
            send(HIGH_LEVEL, 8);
            send_word('{60, -60, 60, 60, 0, 60, 60, 60});

            // positive runt flag cleared by a high decision of A without an event
            set_identity(1);
            setup(0, level(10, -50), level(0, -20), 2'b00, 100, 100);
            send_word('{20, 20, -30, 5, 15, -30, -30, -30});
            send_word('{20, 20, -30, 5, 5, -30, -30, -30});

            // negative runt flag cleared by a low decision of B without an event
            set_identity(1);
            setup(0, level(20, 0), level(50, -30), 2'b00, 100, 100);
            send_word('{-40, -40, 25, -10, -35, 25, 25, 25});
            send_word('{-40, -40, 25, -10, -10, 25, 25, 25});

            // hysteresis band
            set_identity(1);
            setup(0, level(40, -40), level(10, -10), 2'b11, 0, 0);
            send_word('{-50, 39, -39, 40, -40, 39, -41, 0});
            send_word('{50, 9, -10, 11, -11, 10, 9, -9});

            // thresholds crossed in the other order
            set_identity(1);
            setup(0, level(-20, 20), level(30, 50), 2'b10, 5, 5);
            send_word('{-30, 0, 30, 0, -30, 60, 40, 0});
            send_word('{25, -25, 45, 55, 35, 0, -21, 19});

            for (int episode = 0; episode < 20; episode++)
                random_episode(100);
        endfunction

        // reconfiguration and enabling
        function void test_reconfig();
            set_identity(1);
            setup(0, level(40, 30), level(-30, -40), 2'b00, 20, 20);
            send(0, 16);
            send(35, 24);
            send(55, 24);
            send(0, 16);

            // new levels through disable and enable, then the same step
            setup(0, level(60, 50), level(-30, -40), 2'b00, 20, 20);
            send(35, 24);
            send(55, 24);
            send(35, 24);
            send(45, 24);

            // a pulse already in progress at enable gives no glitch hit
            setup(0, level(40, 20), level(-20, -40), 2'b00, 20, 20);
            write_in_gap(CTRL, 0);
            send(HIGH_LEVEL, 24);
            write_in_gap(CTRL, 1);
            send(HIGH_LEVEL, 5);
            send(MIDDLE, 4);
            send(HIGH_LEVEL, 4);
            send(MIDDLE, 27);

            // a runt in progress at enable
            write_in_gap(CTRL, 0);
            send(LOW_LEVEL, 8);
            send(MIDDLE, 8);
            write_in_gap(CTRL, 1);
            send(MIDDLE, 3);
            send(LOW_LEVEL, 5);
            send(MIDDLE, 3);
            send(LOW_LEVEL, 13);

            // a pulse interrupted by disable and enable
            send(MIDDLE, 13);
            send(HIGH_LEVEL, 3);
            write_in_gap(CTRL, 0);
            write_in_gap(CTRL, 1);
            send(HIGH_LEVEL, 2);
            send(MIDDLE, 3);
            send(HIGH_LEVEL, 3);
            send(MIDDLE, 16);

            // new levels into an enabled tile inside a gap, state kept
            send(HIGH_LEVEL, 16);
            write_in_gap(LEVEL_A, level(80, 70));
            send(HIGH_LEVEL, 8);
            send(65, 8);
            send(75, 8);
            send(85, 8);
            write_in_gap(MODE, 2'b11);
            write_in_gap(GLITCH_LIMIT, 3);
            send(60, 6);
            send(90, 6);
            send(60, 12);

            // coefficients and scale rewritten during traffic while disabled
            set_tones(50.0, 60.0, 700.0, 40.0);
            noise = 10;
            pulse_rate = 10;
            for (int episode = 0; episode < 20; episode++) begin
                write_in_gap(CTRL, 0);
                random_settings(100);
                run(uniform(0, 30));
                write_in_gap(CTRL, 1);
                run(uniform(50, 200));
            end
        endfunction

        // the configuration port
        function void test_config();
            logic [31:0] values[256];

            read_all_registers();
            while (requests.size() > 0)
                idle(1);

            // every address written and read back, samples absent
            for (int addr = 0; addr < 256; addr++)
                write(8'(addr), $urandom);
            for (int addr = 0; addr < 256; addr++)
                read(8'(addr));
            while (requests.size() > 0)
                idle(1);

            // a write then a read of the same address in the next cycle
            for (int addr = 0; addr < 256; addr++) begin
                write(8'(addr), $urandom);
                read(8'(addr));
            end
            foreach (values[i])
                values[i] = $urandom;
            for (int addr = 0; addr < 256; addr++) begin
                read(8'(addr));
                write(8'(addr), values[addr]);
                read(8'(addr));
                write(8'(addr), ~values[addr]);
                write(8'(addr), values[addr]);
                read(8'(addr));
            end
            while (requests.size() > 0)
                idle(1);

            // requests every cycle, then sparse, to random addresses
            repeat (3000) begin
                if (chance(50))
                    write(any_address(), $urandom);
                else
                    read(any_address());
            end
            while (requests.size() > 0)
                idle(1);
            repeat (500) begin
                if (chance(30))
                    read(any_address());
                if (chance(10))
                    write(any_address(), $urandom);
                idle(1);
            end

            // requests in flight and during reset
            for (int lead = 0; lead < 5; lead++) begin
                write(8'(uniform(0, 7)), $urandom);
                read(8'(uniform(0, 7)));
                read(COEF + 8'(uniform(0, 63)));
                idle(3 - lead > 0 ? 3 - lead : 0);
                in_reset = 1'b1;
                idle(lead + 1);
                in_reset = 1'b0;
                read_all_registers();
                while (requests.size() > 0)
                    idle(1);
            end
        endfunction

        function void test_random();
            while (plan.size() < 30000) begin
                int valid_percent = chance(70) ? 100 : uniform(20, 95);
                random_episode(valid_percent);
            end
        endfunction

    endclass

endpackage
