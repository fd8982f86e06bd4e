`timescale 1ns/1ps

module trig_top_tb;

    typedef struct packed {
        logic          mark;
        logic          time_clear;
        logic [7:0]    band_use;
        logic [7:0]    band_valid;
        logic [511:0]  band_data;
        logic [3:0]    recon_use;
        logic [3:0]    recon_valid;
        logic [1023:0] recon_data;
    } step_t;

    localparam int TAPS = 8;
    localparam int REG_TIMEOUT = 400;
    localparam logic [15:0] ID_ADDRESS = 16'h9000;
    localparam logic [31:0] ID_VALUE = 32'h5452_4702;

    // clocks
    real period_ns = 0.8889;
    real reg_period_ns = 10.0;
    real reg_phase_ns = 3.3007;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // the register-heavy run may take reg_clk faster than its 10 ns
    initial begin
        void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
        void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
        #(reg_phase_ns);
        forever begin
            #(reg_period_ns / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // design
    logic          rst_n = 1'b0;
    logic          reg_rst_n = 1'b0;
    logic          time_clear = 1'b0;
    logic [7:0]    band_valid = 8'd0;
    logic [511:0]  band_data = 512'd0;
    logic [3:0]    recon_valid = 4'd0;
    logic [1023:0] recon_data = 1024'd0;
    logic          reg_req = 1'b0;
    logic          reg_write = 1'b0;
    logic [15:0]   reg_addr = 16'd0;
    logic [31:0]   reg_wdata = 32'd0;
    wire  [3:0]    trig_valid;
    wire  [191:0]  trig_time;
    wire           reg_ack;
    wire  [31:0]   reg_rdata;

    trig_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .time_clear(time_clear),
        .band_valid(band_valid),
        .band_data(band_data),
        .recon_valid(recon_valid),
        .recon_data(recon_data),
        .trig_valid(trig_valid),
        .trig_time(trig_time),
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

    // reference model
    logic          access_toggle = 1'b0;
    logic          close_toggle = 1'b0;
    logic          model_write = 1'b0;
    logic [15:0]   model_addr = 16'd0;
    logic [31:0]   model_wdata = 32'd0;
    wire           model_done;
    wire  [31:0]   model_rdata;
    wire  [3:0]    model_valid;
    wire  [191:0]  model_time;
    wire  [3:0]    model_exact;
    wire  [3:0]    model_known;
    wire  [3:0]    model_held;

    top_model model (
        .clk(clk),
        .rst_n(rst_n),
        .time_clear(time_clear),
        .band_valid(band_valid),
        .band_data(band_data),
        .recon_valid(recon_valid),
        .recon_data(recon_data),
        .access_toggle(access_toggle),
        .access_write(model_write),
        .access_addr(model_addr),
        .access_wdata(model_wdata),
        .close_toggle(close_toggle),
        .access_done(model_done),
        .access_rdata(model_rdata),
        .trig_valid(model_valid),
        .trig_time(model_time),
        .trig_exact(model_exact),
        .time_known(model_known),
        .trig_held(model_held)
    );

    // random numbers, the same in every simulator; class methods stay out of line, where a task
    // would be copied into every caller
    class random_source;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed;
        endfunction

        function int unsigned next();
            longint unsigned z;
            state = state + 64'h9e37_79b9_7f4a_7c15;
            z = state;
            z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
            z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
            return 32'(z ^ (z >> 31));
        endfunction

        function int pick(input int low, input int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(input int per_mille);
            return int'(next() % 1000) < per_mille;
        endfunction
    endclass

    random_source source = new(64'h2545_f491_4f6c_dd1d);

    function automatic int unsigned random32();
        return source.next();
    endfunction

    function automatic int pick(input int low, input int high);
        return source.pick(low, high);
    endfunction

    function automatic bit chance(input int per_mille);
        return source.chance(per_mille);
    endfunction

    function automatic logic [63:0] noise64();
        return {random32(), random32()};
    endfunction

    function automatic int clamp8(input int value);
        return value > 127 ? 127 : (value < -128 ? -128 : value);
    endfunction

    // failure
    task automatic fail(input string message);
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        $error("%s", message);
        $finish;
    endtask

    // reset bookkeeping
    longint bench_cycle = 0;
    int  core_reset_edges = 0;
    bit  core_acted = 1'b0;
    int  reg_reset_edges = 0;
    bit  reg_acted = 1'b0;
    int  core_low_reg_cycles = 0;

    always @(posedge reg_clk) begin
        if (reg_reset_edges < 1000000)
            reg_reset_edges++;
        if (!reg_rst_n && reg_reset_edges >= 2)
            reg_acted = 1'b1;
    end

    // stimulus
    step_t        script [$];
    logic [7:0]   gap_force = 8'd0;
    bit           quiet_gaps = 1'b0;
    logic [3:0]   engine_on = 4'd0;
    int           band_gap_rate = 0;
    int           recon_gap_rate = 0;
    int           clear_rate = 0;
    logic [63:0]  rest_word [8];
    logic [7:0]   rest_valid = 8'hff;
    logic [255:0] rest_recon [4];
    logic [3:0]   rest_recon_valid = 4'hf;
    longint       mark_cycle = -1;
    bit           rate_on = 1'b0;
    longint       band_sample_count = 0;
    longint       recon_sample_count = 0;
    longint       rate_cycles = 0;

    // waveform of each channel: levels joined by ramps, with noise
    int           wave_value [4];
    int           wave_target [4];
    int           wave_slope [4];
    int           wave_hold [4];
    int           wave_points [4][8];
    int           wave_point_count [4];
    int           wave_noise [4];
    int           wave_short [4];
    int           wave_long [4];
    int           wave_max_slope [4];
    int           high_gain [4];
    int           band_lag [4];
    int           recon_lag [4];
    logic [255:0] wave_ring [4][256];

    initial begin
        for (int t = 0; t < 8; t++)
            rest_word[t] = 64'd0;
        for (int c = 0; c < 4; c++) begin
            rest_recon[c] = 256'd0;
            wave_value[c] = 0;
            wave_target[c] = 0;
            wave_slope[c] = 1;
            wave_hold[c] = 0;
            wave_point_count[c] = 2;
            for (int k = 0; k < 8; k++)
                wave_points[c][k] = (k % 2) ? 60 : -60;
            wave_noise[c] = 0;
            wave_short[c] = 8;
            wave_long[c] = 200;
            wave_max_slope[c] = 40;
            high_gain[c] = 2;
            band_lag[c] = 0;
            recon_lag[c] = 0;
            for (int w = 0; w < 256; w++)
                wave_ring[c][w] = 256'd0;
        end
    end

    function automatic void wave_advance(input int c);
        logic [255:0] word;
        int sample;
        for (int q = 0; q < 32; q++) begin
            if (wave_hold[c] > 0) begin
                wave_hold[c]--;
            end else if (wave_value[c] == wave_target[c]) begin
                wave_target[c] = wave_points[c][pick(0, wave_point_count[c] - 1)];
                wave_slope[c] = pick(1, wave_max_slope[c]);
                case (pick(0, 9))
                    0, 1, 2: wave_hold[c] = pick(0, wave_short[c]);
                    3, 4, 5, 6: wave_hold[c] = pick(wave_short[c], 4 * wave_short[c] + 8);
                    default: wave_hold[c] = pick(8, wave_long[c]);
                endcase
            end else if (wave_value[c] < wave_target[c]) begin
                wave_value[c] = (wave_target[c] - wave_value[c] <= wave_slope[c]) ? wave_target[c]
                                                                                  : wave_value[c] + wave_slope[c];
            end else begin
                wave_value[c] = (wave_value[c] - wave_target[c] <= wave_slope[c]) ? wave_target[c]
                                                                                  : wave_value[c] - wave_slope[c];
            end
            sample = wave_value[c];
            if (wave_noise[c] > 0)
                sample += pick(-wave_noise[c], wave_noise[c]);
            word[8*q +: 8] = 8'(clamp8(sample));
        end
        wave_ring[c][bench_cycle % 256] = word;
    endfunction

    // the low band takes every fourth full-rate sample, the high band their difference
    function automatic logic [63:0] engine_band(input int t);
        int c = t / 2;
        logic [255:0] word = wave_ring[c][(bench_cycle + 256 - band_lag[c]) % 256];
        logic [255:0] previous = wave_ring[c][(bench_cycle + 255 - band_lag[c]) % 256];
        logic [63:0] band;
        int now, last;
        for (int i = 0; i < 8; i++) begin
            now = int'($signed(word[32*i +: 8]));
            last = (i == 0) ? int'($signed(previous[224 +: 8])) : int'($signed(word[32*i - 32 +: 8]));
            band[8*i +: 8] = (t % 2 == 0) ? 8'(now) : 8'(clamp8(high_gain[c] * (now - last)));
        end
        return band;
    endfunction

    function automatic logic [255:0] engine_recon(input int c);
        return wave_ring[c][(bench_cycle + 256 - recon_lag[c]) % 256];
    endfunction

    always @(posedge clk) begin
        bench_cycle++;
        if (core_reset_edges < 1000000)
            core_reset_edges++;
        if (!rst_n && core_reset_edges >= 2)
            core_acted = 1'b1;
    end

    // inputs change at the falling edge, half a cycle from any sampling edge
    always @(negedge clk) begin : driver
        step_t step;
        logic [7:0] next_band_valid;
        logic [511:0] next_band_data;
        logic [3:0] next_recon_valid;
        logic [1023:0] next_recon_data;
        logic next_clear;

        step = '0;
        if (script.size() > 0)
            step = script.pop_front();
        if (step.mark)
            mark_cycle = bench_cycle;

        for (int c = 0; c < 4; c++)
            if (engine_on[c])
                wave_advance(c);

        for (int t = 0; t < 8; t++) begin
            if (gap_force[t]) begin
                next_band_valid[t] = 1'b0;
                next_band_data[64*t +: 64] = quiet_gaps ? 64'd0 : noise64();
            end else if (step.band_use[t]) begin
                next_band_valid[t] = step.band_valid[t];
                next_band_data[64*t +: 64] = step.band_data[64*t +: 64];
            end else if (engine_on[t/2]) begin
                next_band_valid[t] = !chance(band_gap_rate);
                next_band_data[64*t +: 64] = next_band_valid[t] ? engine_band(t) : noise64();
            end else begin
                next_band_valid[t] = rest_valid[t];
                next_band_data[64*t +: 64] = rest_word[t];
            end
        end

        for (int c = 0; c < 4; c++) begin
            if (step.recon_use[c]) begin
                next_recon_valid[c] = step.recon_valid[c];
                next_recon_data[256*c +: 256] = step.recon_data[256*c +: 256];
            end else if (engine_on[c]) begin
                next_recon_valid[c] = !chance(recon_gap_rate);
                next_recon_data[256*c +: 256] = next_recon_valid[c] ? engine_recon(c)
                    : {noise64(), noise64(), noise64(), noise64()};
            end else begin
                next_recon_valid[c] = rest_recon_valid[c];
                next_recon_data[256*c +: 256] = rest_recon[c];
            end
        end

        next_clear = step.time_clear || (clear_rate > 0 && chance(clear_rate));

        band_valid = next_band_valid;
        band_data = next_band_data;
        recon_valid = next_recon_valid;
        recon_data = next_recon_data;
        time_clear = next_clear;

        if (rate_on) begin
            band_sample_count += 8 * $countones(next_band_valid);
            recon_sample_count += 32 * $countones(next_recon_valid);
            rate_cycles++;
        end
    end

    // trigger check
    longint compared [4];
    longint triggers [4];
    longint dut_triggers [4];
    longint held [4];
    longint inexact_cycle [4];
    bit     fired [longint];
    bit     delta_known = 1'b0;
    longint delta = 0;
    longint first_trigger_cycle = -1;

    initial begin
        for (int c = 0; c < 4; c++) begin
            compared[c] = 0;
            triggers[c] = 0;
            dut_triggers[c] = 0;
            held[c] = 0;
            inexact_cycle[c] = 0;
        end
    end

    always @(negedge clk) begin : check
        logic [47:0] dut_time, expected_time;
        longint difference;

        if (core_acted && $isunknown(trig_valid))
            fail($sformatf("trig_valid unknown: %b", trig_valid));

        // the first cycle of a core reset is left open
        if (core_acted && core_reset_edges > 0) begin
            for (int c = 0; c < 4; c++) begin
                dut_time = trig_time[48*c +: 48];
                expected_time = model_time[48*c +: 48];
                if (!model_exact[c])
                    inexact_cycle[c] = bench_cycle;
                if (trig_valid[c] === 1'b1) begin
                    dut_triggers[c]++;
                    fired[4*bench_cycle + c] = 1'b1;
                    if (c == 0 && first_trigger_cycle < 0 && mark_cycle >= 0 && bench_cycle > mark_cycle)
                        first_trigger_cycle = bench_cycle;
                end
                if (trig_valid[c] === 1'b0 && dut_time !== 48'd0)
                    fail($sformatf("channel %0d: trig_time 0x%012h while trig_valid is low", c, dut_time));
                if (model_exact[c]) begin
                    compared[c]++;
                    if (trig_valid[c] !== model_valid[c])
                        fail($sformatf("channel %0d: trig_valid %b, model %b (time 0x%012h)",
                                       c, trig_valid[c], model_valid[c], expected_time));
                    if (model_held[c])
                        held[c]++;
                    if (model_valid[c]) begin
                        triggers[c]++;
                        if (model_known[c]) begin
                            if (dut_time !== expected_time)
                                fail($sformatf("channel %0d: trig_time 0x%012h, model 0x%012h",
                                               c, dut_time, expected_time));
                        end else begin
                            // before the first time_clear the count may start a cycle either way
                            difference = longint'($signed(dut_time - expected_time));
                            if ($isunknown(dut_time))
                                fail($sformatf("channel %0d: trig_time unknown", c));
                            if (!delta_known) begin
                                if (difference % 32 != 0 || difference > 64 || difference < -64)
                                    fail($sformatf("channel %0d: trig_time 0x%012h, model 0x%012h before time_clear",
                                                   c, dut_time, expected_time));
                                delta_known = 1'b1;
                                delta = difference;
                                $display("count after the core reset: %0d samples from the model's", delta);
                            end else if (difference != delta) begin
                                fail($sformatf("channel %0d: trig_time 0x%012h, model 0x%012h, count offset %0d then %0d",
                                               c, dut_time, expected_time, delta, difference));
                            end
                        end
                    end
                end
            end
        end
    end

    // register port: handshake rules on every cycle
    bit          access_open = 1'b0;
    bit          ack_closed = 1'b1;
    bit          access_read = 1'b0;
    logic [31:0] expected_rdata = 32'd0;
    int          accesses = 0;

    always @(posedge reg_ack) begin
        if (reg_acted && reg_ack === 1'b1) begin
            if (!access_open || reg_req !== 1'b1)
                fail("reg_ack rose with no request");
            if (core_low_reg_cycles >= 4)
                fail("reg_ack rose while the core is in reset");
        end
        if (access_open && !ack_closed) begin
            ack_closed = 1'b1;
            close_toggle = ~close_toggle;
        end
    end

    always @(negedge reg_clk) begin : port_check
        core_low_reg_cycles = rst_n ? 0 : core_low_reg_cycles + 1;
        if (reg_acted) begin
            if ($isunknown(reg_ack))
                fail("reg_ack unknown");
            if (!reg_rst_n && reg_reset_edges >= 2 && reg_ack !== 1'b0)
                fail("reg_ack high during a register-port reset");
            if (reg_req === 1'b0 && reg_ack === 1'b0 && reg_rdata !== 32'd0)
                fail($sformatf("reg_rdata 0x%08h outside an access", reg_rdata));
        end
    end

    // register port: one access
    // a request may rise at the falling edge that saw the last acknowledge fall
    realtime ack_low_time = -1.0;

    task automatic request(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit tell_model);
        int waited = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge reg_clk);
            if (++waited > REG_TIMEOUT)
                fail("reg_ack did not fall");
        end
        if ($realtime != ack_low_time)
            @(negedge reg_clk);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        access_open = 1'b1;
        ack_closed = 1'b0;
        access_read = !write;
        accesses++;
        if (tell_model) begin
            model_write = write;
            model_addr = addr;
            model_wdata = data;
            access_toggle = ~access_toggle;
        end
    endtask

    task automatic await_ack(output logic [31:0] data);
        int waited = 0;
        do begin
            @(negedge reg_clk);
            if (++waited > REG_TIMEOUT)
                fail($sformatf("no reg_ack for 0x%04h", reg_addr));
        end while (reg_ack !== 1'b1);
        data = reg_rdata;
        if (model_done !== 1'b1)
            fail($sformatf("reg_ack for 0x%04h before the model performed it", reg_addr));
        expected_rdata = access_read ? model_rdata : 32'd0;
        if (reg_rdata !== expected_rdata)
            fail($sformatf("%s 0x%04h: reg_rdata 0x%08h, model 0x%08h", access_read ? "read" : "write",
                           reg_addr, reg_rdata, expected_rdata));
    endtask

    task automatic finish_access(input int hold);
        int waited = 0;
        repeat (hold) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b1)
                fail("reg_ack fell while reg_req was high");
            if (reg_rdata !== expected_rdata)
                fail($sformatf("reg_rdata 0x%08h changed while reg_ack was high", reg_rdata));
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        do begin
            @(negedge reg_clk);
            if (++waited > REG_TIMEOUT)
                fail("reg_ack stayed high after reg_req fell");
        end while (reg_ack !== 1'b0);
        access_open = 1'b0;
        ack_low_time = $realtime;
    endtask

    task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
        request(write, addr, data, 1'b1);
        await_ack(rdata);
        finish_access(chance(120) ? pick(1, 3) : 0);
        if (chance(120))
            @(negedge reg_clk);
    endtask

    // one process makes every ordinary access, so that callers stay small
    typedef struct packed {
        logic        write;
        logic [15:0] addr;
        logic [31:0] data;
        logic        check;
        logic [31:0] expected;
    } command_t;

    command_t    commands [$];
    int          issued = 0;
    int          completed = 0;
    logic [31:0] result = 32'd0;

    initial begin : master
        command_t command;
        logic [31:0] rdata;
        forever begin
            wait (commands.size() > 0);
            command = commands.pop_front();
            reg_access(command.write, command.addr, command.data, rdata);
            if (command.check && rdata !== command.expected)
                fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", command.addr, rdata, command.expected));
            result = rdata;
            completed++;
        end
    end

    task automatic issue(input bit write, input logic [15:0] addr, input logic [31:0] data,
                         input bit check, input logic [31:0] expected);
        int ticket;
        commands.push_back({write, addr, data, check, expected});
        ticket = ++issued;
        wait (completed >= ticket);
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
        issue(1'b1, addr, data, 1'b0, 32'd0);
    endtask

    task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
        issue(1'b0, addr, 32'd0, 1'b0, 32'd0);
        data = result;
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
        issue(1'b0, addr, 32'd0, 1'b1, expected);
    endtask

    // resets, asserted and released at an arbitrary phase
    task automatic core_reset_assert();
        #(period_ns * pick(5, 95) / 100.0);
        rst_n = 1'b0;
        core_reset_edges = 0;
        delta_known = 1'b0;
    endtask

    task automatic core_reset_release();
        #(period_ns * pick(5, 95) / 100.0);
        rst_n = 1'b1;
    endtask

    task automatic core_reset(input int cycles);
        core_reset_assert();
        repeat (cycles)
            @(posedge clk);
        core_reset_release();
        forget_configuration();
    endtask

    task automatic reg_reset_assert();
        #(reg_period_ns * pick(5, 95) / 100.0);
        reg_rst_n = 1'b0;
        reg_reset_edges = 0;
    endtask

    task automatic reg_reset_release();
        #(reg_period_ns * pick(5, 95) / 100.0);
        reg_rst_n = 1'b1;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count)
            @(posedge clk);
    endtask

    task automatic drain();
        while (script.size() > 0)
            @(posedge clk);
        wait_cycles(20);
    endtask

    // addresses and configuration
    function automatic logic [15:0] tile_address(input int t, input int register);
        return {4'(t), 4'd0, 8'(register)};
    endfunction

    function automatic logic [15:0] channel_address(input int c, input int register);
        return {4'h8, 6'd0, 2'(c), 4'(register)};
    endfunction

    function automatic logic [4:0] term(input bit negative, input int shift);
        return {1'b1, negative, 3'(shift)};
    endfunction

    class coefficient;
        // a value as up to three signed powers of two (non-adjacent form)
        static function logic [14:0] encode(input int value);
            logic [14:0] word = 15'd0;
            int terms = 0;
            int rest = value;
            for (int shift = 0; shift < 8 && rest != 0; shift++) begin
                if (rest % 2 != 0) begin
                    int digit = ((rest % 4 + 4) % 4 == 1) ? 1 : -1;
                    if (terms < 3)
                        word[5*terms +: 5] = {1'b1, digit < 0, 3'(shift)};
                    terms++;
                    rest = rest - digit;
                end
                rest = rest / 2;
            end
            return word;
        endfunction

        static function int value(input logic [14:0] word);
            int sum = 0;
            for (int u = 0; u < 3; u++)
                if (word[5*u + 4])
                    sum += (word[5*u + 3] ? -1 : 1) * (1 << word[5*u +: 3]);
            return sum;
        endfunction
    endclass

    function automatic logic [15:0] level(input int upper, input int lower);
        return {8'(lower), 8'(upper)};
    endfunction

    // what the bench last wrote, so that a new setting writes only what changed
    logic [31:0] tile_setting [8][128];
    logic [31:0] tile_written [8][128];
    logic [31:0] channel_setting [4][6];
    logic [31:0] channel_written [4][6];

    initial begin
        for (int t = 0; t < 8; t++)
            for (int a = 0; a < 128; a++)
                tile_setting[t][a] = 32'd0;
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < 6; r++)
                channel_setting[c][r] = 32'd0;
        forget_configuration();
    end

    // a core reset clears what the design holds
    function automatic void forget_configuration();
        for (int t = 0; t < 8; t++)
            for (int a = 0; a < 128; a++)
                tile_written[t][a] = 32'd0;
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < 6; r++)
                channel_written[c][r] = 32'd0;
    endfunction

    task automatic write_tile(input int t, input int register, input logic [31:0] value);
        write_reg(tile_address(t, register), value);
        if (register < 128)
            tile_written[t][register] = value;
    endtask

    task automatic write_channel(input int c, input int register, input logic [31:0] value);
        write_reg(channel_address(c, register), value);
        channel_written[c][register] = value;
    endtask

    // tile settings other than the enable, written while the tile is disabled
    task automatic program_tile(input int t);
        for (int a = 1; a < 128; a++)
            if ((a <= 6 || (a >= 8'h40 && a % 8 < TAPS)) && tile_setting[t][a] !== tile_written[t][a])
                write_tile(t, a, tile_setting[t][a]);
    endtask

    task automatic program_channel(input int c);
        for (int r = 1; r < 6; r++)
            if (channel_setting[c][r] !== channel_written[c][r])
                write_channel(c, r, channel_setting[c][r]);
    endtask

    // band_valid stays low from before the request until after the acknowledge
    task automatic enable_tiles(input logic [7:0] tiles);
        gap_force = gap_force | tiles;
        wait_cycles(10);
        for (int t = 0; t < 8; t++)
            if (tiles[t])
                write_tile(t, 0, 32'd1);
        wait_cycles(6);
        gap_force = gap_force & ~tiles;
    endtask

    task automatic disable_tiles(input logic [7:0] tiles);
        for (int t = 0; t < 8; t++)
            if (tiles[t])
                write_tile(t, 0, 32'd0);
    endtask

    task automatic arm(input int c);
        write_channel(c, 0, 32'd1);
    endtask

    task automatic disarm(input int c);
        write_channel(c, 0, 32'd0);
    endtask

    // channel bring-up: tiles programmed, enabled with a gap, channel armed
    task automatic start_channels(input logic [3:0] channels);
        logic [7:0] tiles = 8'd0;
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                program_tile(2*c);
                program_tile(2*c + 1);
                program_channel(c);
                tiles[2*c +: 2] = 2'b11;
            end
        enable_tiles(tiles);
        for (int c = 0; c < 4; c++)
            if (channels[c])
                arm(c);
    endtask

    task automatic stop_channels(input logic [3:0] channels);
        for (int c = 0; c < 4; c++)
            if (channels[c]) begin
                disarm(c);
                disable_tiles(8'b11 << (2*c));
            end
    endtask

    task automatic pulse_time_clear();
        step_t step = '0;
        step.time_clear = 1'b1;
        script.push_back(step);
        drain();
    endtask

    // filter settings
    task automatic identity_filter(input int t);
        for (int p = 0; p < 8; p++)
            for (int k = 0; k < 8; k++)
                tile_setting[t][8'h40 + 8*p + k] = (k == 0) ? 32'(coefficient::encode(1)) : 32'd0;
        tile_setting[t][1] = 32'd0;
    endtask

    task automatic smooth_filter(input int t);
        for (int p = 0; p < 8; p++)
            for (int k = 0; k < 8; k++)
                tile_setting[t][8'h40 + 8*p + k] = (k < 2) ? 32'(coefficient::encode(3)) : 32'd0;
        tile_setting[t][1] = 32'd3;
    endtask

    // sparse random canonical signed-digit sets; most stay within the exact bound, some wrap
    task automatic random_filter(input int t);
        int budget, gain, shift, total, taps;
        logic [14:0] word;
        bit wild = chance(150);
        gain = 0;
        for (int p = 0; p < 8; p++) begin
            budget = 63;
            total = 0;
            taps = 0;
            for (int k = 0; k < 8; k++) begin
                word = 15'd0;
                if (k < TAPS && taps < 3 && chance(k == 0 ? 600 : 130)) begin
                    taps++;
                    for (int u = 0; u < 3; u++)
                        if (u == 0 || chance(450))
                            word[5*u +: 5] = term(chance(300), pick(0, wild ? 7 : 4));
                    if (!wild) begin
                        while (coefficient::value(word) > budget || -coefficient::value(word) > budget)
                            word = {word[9:0], 5'd0};
                        budget -= coefficient::value(word) > 0 ? coefficient::value(word) : -coefficient::value(word);
                    end
                    total += coefficient::value(word);
                end
                tile_setting[t][8'h40 + 8*p + k] = 32'(word);
            end
            if (total < 0)
                total = -total;
            if (total > gain)
                gain = total;
        end
        shift = 0;
        while (shift < 7 && (gain >> shift) > 2)
            shift++;
        shift = shift + pick(-1, 1);
        tile_setting[t][1] = 32'(shift < 0 ? 0 : (shift > 7 ? 7 : shift)) | (32'(pick(0, 1)) << 3);
    endtask

    task automatic random_levels(input int t);
        int upper_a = pick(-60, 80);
        int lower_a = chance(100) ? pick(-100, 100) : upper_a - pick(0, 40);
        int upper_b = chance(100) ? pick(-100, 100) : upper_a - pick(10, 90);
        int lower_b = upper_b - pick(0, 30);
        tile_setting[t][2] = {random32() & 32'hffff_0000} | level(clamp8(upper_a), clamp8(lower_a));
        tile_setting[t][3] = level(clamp8(upper_b), clamp8(lower_b));
        // width limits mostly on the side that lets pulses qualify
        tile_setting[t][4] = 32'(pick(0, 3));
        for (int r = 5; r < 7; r++) begin
            if (chance(100))
                tile_setting[t][r] = 32'(pick(0, 65535));
            else if (tile_setting[t][4][r - 5])
                tile_setting[t][r] = 32'(pick(0, 12));
            else
                tile_setting[t][r] = 32'(pick(12, 600));
        end
    endtask

    task automatic random_channel(input int c);
        int delays [10] = '{0, 1, 2, 3, 7, 40, 127, 128, 129, 255};
        channel_setting[c][1] = 32'(pick(0, 3));
        channel_setting[c][2] = chance(400) ? 32'(delays[pick(0, 9)]) : 32'(pick(0, 255));
        channel_setting[c][3] = chance(200) ? 32'(pick(29, 31)) : 32'(pick(0, 28));
        channel_setting[c][4] = 32'(random32() & 32'hffff);
    endtask

    function automatic int effective_delay(input int c);
        int d = int'(channel_setting[c][2][7:0]);
        return d < 2 ? 2 : (d > 128 ? 128 : d);
    endfunction

    // the waveform sits on the reconstruction so that a hit meets its own samples
    task automatic align_waveform(input int c);
        int d = effective_delay(c);
        band_lag[c] = d >= 7 ? d - 7 : 0;
        recon_lag[c] = d >= 7 ? 0 : 7 - d;
    endtask

    task automatic random_waveform(input int c);
        int spread = pick(40, 127);
        wave_point_count[c] = pick(2, 8);
        for (int k = 0; k < 8; k++)
            wave_points[c][k] = pick(-spread, spread);
        wave_noise[c] = pick(0, 6);
        wave_short[c] = pick(2, 24);
        wave_long[c] = pick(40, 800);
        wave_max_slope[c] = pick(2, 120);
        high_gain[c] = pick(1, 4);
    endtask

    // words of the directed cases
    function automatic logic [63:0] band_fill(input int value);
        return {8{8'(value)}};
    endfunction

    function automatic logic [63:0] band_step(input int early, input int late, input int at);
        logic [63:0] word;
        for (int k = 0; k < 8; k++)
            word[8*k +: 8] = 8'(k < at ? early : late);
        return word;
    endfunction

    function automatic logic [63:0] band_samples(input int s0, input int s1, input int s2, input int s3,
                                                 input int s4, input int s5, input int s6, input int s7);
        return {8'(s7), 8'(s6), 8'(s5), 8'(s4), 8'(s3), 8'(s2), 8'(s1), 8'(s0)};
    endfunction

    function automatic logic [255:0] recon_fill(input int value);
        return {32{8'(value)}};
    endfunction

    // directed timelines: one entry a cycle, pushed to the script at once
    step_t timeline [$];

    function automatic void timeline_reserve(input int length);
        step_t blank = '0;
        while (timeline.size() < length)
            timeline.push_back(blank);
    endfunction

    function automatic void put_band(input int at, input int t, input logic [63:0] word, input bit valid = 1'b1);
        timeline_reserve(at + 1);
        timeline[at].band_use[t] = 1'b1;
        timeline[at].band_valid[t] = valid;
        timeline[at].band_data[64*t +: 64] = word;
    endfunction

    function automatic void put_recon(input int at, input int c, input logic [255:0] word, input bit valid = 1'b1);
        timeline_reserve(at + 1);
        timeline[at].recon_use[c] = 1'b1;
        timeline[at].recon_valid[c] = valid;
        timeline[at].recon_data[256*c +: 256] = word;
    endfunction

    function automatic void put_clear(input int at);
        timeline_reserve(at + 1);
        timeline[at].time_clear = 1'b1;
    endfunction

    task automatic play_timeline();
        while (timeline.size() > 0)
            script.push_back(timeline.pop_front());
        drain();
    endtask

    // directed channel: identity filters, level A at 20/-20 and level B at -60/-80 on both bands,
    // resting at -50 (A low, B high); the width modes and limits differ from channel to channel
    task automatic directed_setup(input int c, input int select);
        for (int b = 0; b < 2; b++) begin
            identity_filter(2*c + b);
            tile_setting[2*c + b][2] = level(20, -20);
            tile_setting[2*c + b][3] = level(-60, -80);
            tile_setting[2*c + b][4] = 32'(c);
            tile_setting[2*c + b][5] = (c == 3) ? 32'd65535 : 32'(6 + 3*c);
            tile_setting[2*c + b][6] = 32'(5 + 2*c);
            rest_word[2*c + b] = band_fill(-50);
            rest_valid[2*c + b] = 1'b1;
        end
        rest_recon[c] = recon_fill(-50);
        rest_recon_valid[c] = 1'b1;
        channel_setting[c][1] = 32'(select);
        channel_setting[c][2] = 32'd7;
        channel_setting[c][3] = 32'd0;
        channel_setting[c][4] = 32'(level(0, 0));
    endtask

    // summary
    task automatic finish_run();
        drain();
        wait_cycles(40);
        for (int c = 0; c < 4; c++)
            $display("channel %0d: %0d cycles compared, %0d triggers checked, %0d triggers seen, %0d held off",
                     c, compared[c], triggers[c], dut_triggers[c], held[c]);
        $display("%0d register accesses, %0d cycles", accesses, bench_cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    task automatic require_triggers(input int minimum);
        for (int c = 0; c < 4; c++)
            if (triggers[c] < minimum)
                fail($sformatf("channel %0d: only %0d triggers checked, the run needs %0d", c, triggers[c], minimum));
    endtask

    // start of every run: both resets, with band samples valid from the first cycle
    task automatic power_up();
        rest_valid = 8'hff;
        for (int t = 0; t < 8; t++)
            rest_word[t] = noise64();
        rest_recon_valid = 4'h0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (5)
            @(posedge reg_clk);
        core_reset_release();
        reg_reset_release();
        @(posedge reg_clk);
        rest_recon_valid = 4'hf;
    endtask

    `include "top_tests.svh"

    // run selection and watchdog
    string test_name = "workload";
    longint unsigned seed_value = 1;
    real watchdog_us = 150.0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        source.state = source.state ^ (seed_value * 64'h9e37_79b9_7f4a_7c15);
        $display("test %s, seed %0d, clk %0.4f ns, reg_clk %0.1f ns", test_name, seed_value, period_ns, reg_period_ns);
        case (test_name)
            "workload":       test_workload();
            "random":         test_random();
            "registers":      test_registers();
            "resets":         test_resets();
            "hits":           test_hits();
            "refine":         test_refine();
            "reads":          test_reads();
            "holdoff":        test_holdoff();
            "holdoff_long":   test_holdoff_long();
            "holdoff_resets": test_holdoff_resets();
            "holdoff_window": test_holdoff_window();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
    end

    initial begin
        #(watchdog_us * 1000.0);
        fail("watchdog");
    end

endmodule
