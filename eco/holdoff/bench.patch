diff -ruN a/tb/model/top_model.sv b/tb/model/top_model.sv
--- a/tb/model/top_model.sv	2026-12-21 03:47:44.294782365 +0000
+++ b/tb/model/top_model.sv	2026-12-21 03:47:44.297463826 +0000
@@ -20,11 +20,12 @@
     output logic [3:0]    trig_valid,
     output logic [191:0]  trig_time,
     output logic [3:0]    trig_exact,
-    output logic [3:0]    time_known
+    output logic [3:0]    time_known,
+    output logic [3:0]    trig_held
 );
 
     localparam int TAPS = 8;
-    localparam logic [31:0] ID = 32'h5452_4701;
+    localparam logic [31:0] ID = 32'h5452_4702;
     localparam int TOP_STAGES = 7;
 
     // core cycles after a core reset before a request is served
@@ -94,13 +95,14 @@
             4'd2:    return 32'hff;
             4'd3:    return 32'h1f;
             4'd4:    return 32'hffff;
+            4'd5:    return 32'hffff;
             default: return 32'h0;
         endcase
     endfunction
 
     // configuration
     logic [31:0] tile_shadow [8][256];
-    logic [31:0] channel_reg [4][5];
+    logic [31:0] channel_reg [4][6];
 
     // numbering, reconstruction words and qualifier counters
     longint      cycle = 0;
@@ -116,6 +118,7 @@
     logic        pipe_valid [TOP_STAGES][4];
     logic [47:0] pipe_time [TOP_STAGES][4];
     logic        pipe_known [TOP_STAGES][4];
+    logic        pipe_maybe [TOP_STAGES][4];
 
     // register accesses
     logic        toggle_seen = 1'b0;
@@ -138,6 +141,16 @@
     int          gap_tail [8];
     int          low_run [8];
     int          quiet [4];
+    logic [7:0]  tile_open = 8'd0;
+    int          tile_settle [8];
+
+    // holdoff: cycles surely blocked, the first cycle from which no holdoff of an undefined
+    // trigger can still run, and the larger H of a window
+    int          hold_sure [4];
+    longint      hold_end [4];
+    int          hold_span [4];
+    logic [3:0]  hold_open = 4'd0;
+    int          hold_last [4];
 
     initial begin
         access_done = 1'b0;
@@ -146,15 +159,21 @@
         trig_time = 192'd0;
         trig_exact = 4'hf;
         time_known = 4'd0;
+        trig_held = 4'd0;
         for (int t = 0; t < 8; t++) begin
             gap_tail[t] = 0;
+            tile_settle[t] = 0;
             low_run[t] = 0;
             for (int a = 0; a < 256; a++)
                 tile_shadow[t][a] = 32'd0;
         end
         for (int c = 0; c < 4; c++) begin
             quiet[c] = 0;
-            for (int r = 0; r < 5; r++)
+            hold_sure[c] = 0;
+            hold_end[c] = 0;
+            hold_span[c] = 0;
+            hold_last[c] = 0;
+            for (int r = 0; r < 6; r++)
                 channel_reg[c][r] = 32'd0;
             for (int d = 0; d < 2; d++)
                 qualify[c][d] = 4'd0;
@@ -164,6 +183,7 @@
                 pipe_valid[s][c] = 1'b0;
                 pipe_time[s][c] = 48'd0;
                 pipe_known[s][c] = 1'b0;
+                pipe_maybe[s][c] = 1'b0;
             end
         end
         for (int i = 0; i < 16; i++) begin
@@ -238,6 +258,8 @@
         int tile, channel, register;
         logic [31:0] value;
         bit en_before, en_after, arm_before, arm_after;
+        bit base, candidate, possible, issue, exact;
+        int holdoff;
 
         cycle = cycle + 1;
         tile_rst_n <= core_ready;
@@ -253,10 +275,14 @@
             open_disturb = 4'd0;
             dirty = dirty & ~clean_on_close;
             clean_on_close = 8'd0;
-            for (int t = 0; t < 8; t++)
+            for (int t = 0; t < 8; t++) begin
                 if (gap_open[t])
                     gap_tail[t] = 5;
+                if (tile_open[t])
+                    tile_settle[t] = 16;
+            end
             gap_open = 8'd0;
+            tile_open = 8'd0;
         end
         if (access_toggle != toggle_seen) begin
             toggle_seen = access_toggle;
@@ -282,14 +308,21 @@
             dirty = 8'd0;
             clean_on_close = 8'd0;
             gap_open = 8'd0;
+            tile_open = 8'd0;
+            hold_open = 4'd0;
             for (int t = 0; t < 8; t++) begin
                 gap_tail[t] = 0;
+                tile_settle[t] = 0;
                 for (int a = 0; a < 256; a++)
                     tile_shadow[t][a] = 32'd0;
             end
             for (int c = 0; c < 4; c++) begin
                 quiet[c] = 0;
-                for (int r = 0; r < 5; r++)
+                hold_sure[c] = 0;
+                hold_end[c] = 0;
+                hold_span[c] = 0;
+                hold_last[c] = 0;
+                for (int r = 0; r < 6; r++)
                     channel_reg[c][r] = 32'd0;
                 for (int d = 0; d < 2; d++)
                     qualify[c][d] = 4'd0;
@@ -299,12 +332,14 @@
                     pipe_valid[s][c] = 1'b0;
                     pipe_time[s][c] = 48'd0;
                     pipe_known[s][c] = 1'b0;
+                    pipe_maybe[s][c] = 1'b0;
                 end
             end
             trig_valid <= 4'd0;
             trig_time <= 192'd0;
             trig_exact <= 4'hf;
             time_known <= 4'd0;
+            trig_held <= 4'd0;
         end else begin
             // tile response
             if (busy && cfg_rvalid[busy_tile]) begin
@@ -329,8 +364,10 @@
                     en_after = (req_write && req_addr[7:0] == 8'h00) ? req_wdata[0] : en_before;
 
                     // a read changes nothing, so only writes open a window
-                    if (req_write && (en_before || en_after))
+                    if (req_write && (en_before || en_after)) begin
                         open_disturb[tile/2] = 1'b1;
+                        tile_open[tile] = 1'b1;
+                    end
                     if (req_write && en_before && en_after && tile_mask(req_addr[7:0]) != 32'd0)
                         dirty[tile] = 1'b1;
                     if (req_write && en_before && !en_after)
@@ -351,7 +388,7 @@
                     busy = 1'b1;
                     busy_tile = tile;
                 end else begin
-                    if (target == 4'd8 && req_addr[11:6] == 6'd0 && req_addr[3:0] <= 4'd4) begin
+                    if (target == 4'd8 && req_addr[11:6] == 6'd0 && req_addr[3:0] <= 4'd5) begin
                         channel = int'(req_addr[5:4]);
                         register = int'(req_addr[3:0]);
                         arm_before = channel_reg[channel][0][0];
@@ -389,6 +426,7 @@
                     pipe_valid[s][c] = pipe_valid[s-1][c];
                     pipe_time[s][c] = pipe_time[s-1][c];
                     pipe_known[s][c] = pipe_known[s-1][c];
+                    pipe_maybe[s][c] = pipe_maybe[s-1][c];
                 end
             end
 
@@ -415,6 +453,7 @@
                 end
                 pipe_valid[0][c] = pass[0] || pass[1];
                 pipe_known[0][c] = known_ring[slot];
+                pipe_maybe[0][c] = lo_valid != 8'd0 || dirty[2*c] || tile_open[2*c] || tile_settle[2*c] > 0;
                 if (pass[0] && (!pass[1] || index[0] <= index[1]))
                     pipe_time[0][c] = refine(c, int'(index[0]), 1'b0, number_ring[slot], cycle);
                 else if (pass[1])
@@ -423,11 +462,8 @@
                     pipe_time[0][c] = 48'd0;
             end
 
-            for (int c = 0; c < 4; c++) begin
-                trig_valid[c] <= pipe_valid[TOP_STAGES-1][c];
-                trig_time[48*c +: 48] <= pipe_time[TOP_STAGES-1][c];
+            for (int c = 0; c < 4; c++)
                 time_known[c] <= pipe_known[TOP_STAGES-1][c];
-            end
 
             // enabling gaps: band_valid stays low until four cycles after the acknowledge
             for (int t = 0; t < 8; t++) begin
@@ -435,6 +471,8 @@
                     dirty[t] = 1'b1;
                 if (gap_tail[t] > 0)
                     gap_tail[t]--;
+                if (tile_settle[t] > 0)
+                    tile_settle[t]--;
             end
 
             // outputs are exact once nothing has disturbed the channel for the pipeline,
@@ -442,7 +480,46 @@
             for (int c = 0; c < 4; c++) begin
                 disturbed[c] = open_disturb[c] || dirty[2*c] || dirty[2*c+1];
                 quiet[c] = disturbed[c] ? 0 : (quiet[c] < 1000 ? quiet[c] + 1 : quiet[c]);
-                trig_exact[c] <= !disturbed[c] && (channel_reg[c][0][0] ? quiet[c] >= ARM_BOUND : quiet[c] >= 1);
+                base = !disturbed[c] && (channel_reg[c][0][0] ? quiet[c] >= ARM_BOUND : quiet[c] >= 1);
+
+                // holdoff at the issue stage
+                candidate = pipe_valid[TOP_STAGES-1][c];
+                possible = base ? candidate : pipe_maybe[TOP_STAGES-1][c];
+                holdoff = int'(channel_reg[c][5][15:0]);
+                if (!base && !hold_open[c]) begin
+                    hold_open[c] = 1'b1;
+                    hold_span[c] = hold_last[c];
+                end
+                if (hold_open[c] && holdoff > hold_span[c])
+                    hold_span[c] = holdoff;
+                hold_last[c] = holdoff;
+                issue = candidate;
+                exact = base;
+                if (base && !channel_reg[c][0][0]) begin
+                    hold_sure[c] = 0;
+                    hold_end[c] = cycle;
+                    hold_open[c] = 1'b0;
+                end else if (hold_sure[c] > 0) begin
+                    // a holdoff that began before a window runs on, and a disarm only stops
+                    // triggers too, so no trigger issues either way
+                    hold_sure[c]--;
+                    issue = 1'b0;
+                    exact = 1'b1;
+                end else if (!base || cycle < hold_end[c]) begin
+                    // a trigger that may have issued here may have started a holdoff
+                    if (possible && cycle + hold_span[c] + 1 > hold_end[c])
+                        hold_end[c] = cycle + hold_span[c] + 1;
+                    exact = 1'b0;
+                end else begin
+                    hold_open[c] = 1'b0;
+                    if (candidate)
+                        hold_sure[c] = holdoff;
+                end
+
+                trig_valid[c] <= issue;
+                trig_time[48*c +: 48] <= issue ? pipe_time[TOP_STAGES-1][c] : 48'd0;
+                trig_exact[c] <= exact;
+                trig_held[c] <= base && candidate && !issue;
             end
         end
     end
diff -ruN a/tb/top_tests.svh b/tb/top_tests.svh
--- a/tb/top_tests.svh	2026-12-21 03:47:44.294553084 +0000
+++ b/tb/top_tests.svh	2026-12-21 03:47:44.298865286 +0000
@@ -49,14 +49,19 @@
     // sustained full rate: every band and reconstruction valid in every cycle
     task automatic test_workload();
         int cycles = 8000;
+        int holdoffs [4] = '{1, 12, 40, 90};
         longint latency;
         void'($value$plusargs("cycles=%d", cycles));
         power_up();
         workload_settings();
 
-        // channel 0 rests low so that one step gives one trigger
-        rest_word[0] = band_fill(-100);
-        rest_word[1] = band_fill(-30);
+        // every channel rests low, so that one step gives one trigger and no hit falls in an
+        // arming window, which a holdoff would prolong
+        for (int c = 0; c < 4; c++) begin
+            rest_word[2*c] = band_fill(-100);
+            rest_word[2*c + 1] = band_fill(-30);
+            channel_setting[c][5] = 32'(holdoffs[c]);
+        end
         start_channels(4'hf);
         pulse_time_clear();
         wait_cycles(40);
@@ -81,6 +86,9 @@
         rate_on = 1'b0;
 
         require_triggers(cycles / 200);
+        for (int c = 0; c < 4; c++)
+            if (held[c] < cycles / 400)
+                fail($sformatf("channel %0d: only %0d triggers held off", c, held[c]));
         $display("FIGURE band_samples_per_cycle %0d", band_sample_count / rate_cycles);
         $display("FIGURE recon_samples_per_cycle %0d", recon_sample_count / rate_cycles);
         $display("FIGURE trigger_latency_cycles %0d", latency);
@@ -178,15 +186,13 @@
                     wait_cycles(pick(10, 300));
                     enable_tiles(8'b1 << t);
                 end
-                default: begin
-                    // writes that select no register, under traffic
-                    write_reg(tile_address(pick(0, 7), 8'h08 + pick(0, 55)), random32());
-                    write_reg(channel_address(pick(0, 3), pick(5, 15)), random32());
-                    write_reg(16'ha000 | 16'(pick(0, 16'h5fff)), random32());
-                    write_reg({4'(pick(0, 7)), 4'(pick(1, 15)), 8'(pick(0, 6))}, random32());
-                end
+                default:
+                    traffic_strays(channels);
             endcase
         end
+
+        // the strays once more, so that every run writes HOLDOFF under traffic
+        traffic_strays(channels);
         wait_cycles(1000);
 
         // a channel that stayed quiet gets new settings once more
@@ -204,9 +210,32 @@
         for (int k = 0; k < 4; k++)
             if (channels[k] && triggers[k] < rounds)
                 fail($sformatf("channel %0d: only %0d triggers checked", k, triggers[k]));
+        $display("%0d HOLDOFF writes among the strays", stray_holdoffs);
+        if (held[0] + held[1] + held[2] + held[3] == 0)
+            fail("no trigger was held off after the HOLDOFF writes");
         finish_run();
     endtask
 
+    // Writes that select no register, under traffic, and one of HOLDOFF on an armed channel with
+    // its upper half set at random. The holdoff is kept to 30 cycles at most, because the window
+    // after the write only ends once H cycles pass without a trigger.
+    int stray_holdoffs = 0;
+
+    task automatic traffic_strays(input logic [3:0] channels);
+        int c = pick(0, 3);
+        logic [31:0] value = (random32() & 32'hffff_0000) | 32'(pick(2, 30));
+        write_reg(tile_address(pick(0, 7), 8'h08 + pick(0, 55)), random32());
+        write_reg(channel_address(pick(0, 3), pick(6, 15)), random32());
+        while (!channels[c])
+            c = pick(0, 3);
+        write_own_channel(c, 5, value);
+        read_expect(channel_address(c, 5), value & 32'hffff);
+        stray_holdoffs++;
+        $display("HOLDOFF of channel %0d set to %0d under traffic", c, value[15:0]);
+        write_reg(16'ha000 | 16'(pick(0, 16'h5fff)), random32());
+        write_reg({4'(pick(0, 7)), 4'(pick(1, 15)), 8'(pick(0, 6))}, random32());
+    endtask
+
     // every register: reset values, unique values, read back, then reset again
     task automatic all_reads();
         for (int t = 0; t < 8; t++) begin
@@ -249,6 +278,7 @@
             2: return 32'hff;
             3: return 32'h1f;
             4: return 32'hffff;
+            5: return 32'hffff;
             default: return 32'h0;
         endcase
     endfunction
@@ -408,7 +438,7 @@
 
     int sums_level [8];
     logic [31:0] first_tile [8][128];
-    logic [31:0] first_channel [4][5];
+    logic [31:0] first_channel [4][6];
 
     task automatic sums_settings();
         for (int t = 0; t < 8; t++) begin
@@ -1380,6 +1410,7 @@
     endtask
 
     task automatic test_reads();
+        int holdoffs [4] = '{2, 5, 11, 23};
         int sweeps = 6;
         int per_mille = 400;
         int registers = $size(channel_written, 2);
@@ -1390,6 +1421,7 @@
         longint seen [4];
         longint inexact [4];
         longint during [4];
+        longint dropped [4];
         int reads = 0;
         void'($value$plusargs("sweeps=%d", sweeps));
         power_up();
@@ -1398,6 +1430,7 @@
             channel_setting[c][2] = 32'(7 + 13*c);
             channel_setting[c][3] = 32'(3 + 5*c);
             channel_setting[c][4] = 32'(level(pick(-30, 30), pick(-30, 30)));
+            channel_setting[c][5] = 32'(holdoffs[c]);
         end
         start_channels(4'hf);
         pulse_time_clear();
@@ -1406,6 +1439,7 @@
         for (int c = 0; c < 4; c++) begin
             checked[c] = triggers[c];
             seen[c] = dut_triggers[c];
+            dropped[c] = held[c];
             inexact[c] = 0;
             during[c] = 0;
         end
@@ -1450,8 +1484,8 @@
 
         // every cycle of the reads compared, and every trigger that issued
         for (int c = 0; c < 4; c++) begin
-            $display("channel %0d: %0d triggers among %0d reads, %0d of them while a read was open",
-                     c, triggers[c] - checked[c], reads, during[c]);
+            $display("channel %0d: %0d triggers among %0d reads, %0d of them while a read was open, %0d held off",
+                     c, triggers[c] - checked[c], reads, during[c], held[c] - dropped[c]);
             if (inexact[c] != 0)
                 fail($sformatf("channel %0d: the model left %0d cycles among the reads uncompared", c, inexact[c]));
             if (triggers[c] - checked[c] != dut_triggers[c] - seen[c])
@@ -1459,6 +1493,406 @@
                                dut_triggers[c] - seen[c], triggers[c] - checked[c]));
             if (during[c] < reads)
                 fail($sformatf("channel %0d: only %0d triggers while a read was open", c, during[c]));
+            if (held[c] - dropped[c] < reads)
+                fail($sformatf("channel %0d: only %0d triggers held off among the reads", c, held[c] - dropped[c]));
+        end
+        finish_run();
+    endtask
+
+    // holdoff cases: a pulse of three samples on both bands gives one qualified trigger a word
+    function automatic void put_pulse(input int at, input int c, input int start);
+        put_band(at, 2*c, pulse_word(start));
+        put_band(at, 2*c + 1, pulse_word(start));
+    endfunction
+
+    function automatic void mark_timeline();
+        timeline_reserve(1);
+        timeline[0].mark = 1'b1;
+    endfunction
+
+    // pulses whose outcome the case states, checked at the pins apart from the model
+    typedef struct packed {
+        logic [1:0]  channel;
+        logic [31:0] at;
+        logic        issued;
+    } pulse_t;
+
+    pulse_t planned [$];
+
+    function automatic void plan_pulse(input int c, input int at, input bit issued);
+        put_pulse(at, c, at % 5);
+        planned.push_back({2'(c), 32'(at), issued});
+    endfunction
+
+    // a trigger at slot at and the next H slots blocked, then one more that issues
+    function automatic void plan_span(input int c, input int at, input int holdoff);
+        plan_pulse(c, at, 1'b1);
+        if (holdoff > 0)
+            plan_pulse(c, at + 1, 1'b0);
+        if (holdoff > 1)
+            plan_pulse(c, at + holdoff, 1'b0);
+        plan_pulse(c, at + holdoff + 1, 1'b1);
+    endfunction
+
+    task automatic check_pulses();
+        longint cycle;
+        foreach (planned[k]) begin
+            cycle = mark_cycle + longint'(planned[k].at) + 13;
+            if (fired.exists(4*cycle + planned[k].channel) != planned[k].issued)
+                fail($sformatf("channel %0d: the pulse in slot %0d %s", int'(planned[k].channel), int'(planned[k].at),
+                               planned[k].issued ? "gave no trigger" : "was not held off"));
+        end
+        planned.delete();
+    endtask
+
+    // the model must have compared every cycle of the channel from the trigger of slot at on
+    task automatic require_exact_from(input int c, input int at);
+        if (inexact_cycle[c] >= mark_cycle + at + 13)
+            fail($sformatf("channel %0d: model not exact %0d cycles after the trigger of slot %0d",
+                           c, inexact_cycle[c] - (mark_cycle + at + 13), at));
+    endtask
+
+    // accesses that run alongside a timeline must be done before the slot at
+    task automatic require_before(input int at, input string what);
+        if (bench_cycle >= mark_cycle + at)
+            fail($sformatf("%s ran until slot %0d, past slot %0d", what, bench_cycle - mark_cycle, at));
+    endtask
+
+    // bring-up without the arming write
+    task automatic ready_channels(input logic [3:0] channels);
+        logic [7:0] tiles = 8'd0;
+        for (int c = 0; c < 4; c++)
+            if (channels[c]) begin
+                program_tile(2*c);
+                program_tile(2*c + 1);
+                program_channel(c);
+                tiles[2*c +: 2] = 2'b11;
+            end
+        enable_tiles(tiles);
+    endtask
+
+    task automatic set_holdoff(input int c, input int value);
+        channel_setting[c][5] = 32'(value);
+        program_channel(c);
+    endtask
+
+    // HOLDOFF reads zero after reset, keeps sixteen bits, and writes to its neighbours leave it
+    task automatic holdoff_registers();
+        for (int c = 0; c < 4; c++)
+            read_expect(channel_address(c, 5), 32'd0);
+        for (int c = 0; c < 4; c++)
+            write_own_channel(c, 5, own_value());
+        for (int c = 0; c < 4; c++) begin
+            write_own_channel(c, 1, random32());
+            write_own_channel(c, 4, own_value());
+            write_reg(channel_address(c, 6), 32'hffff_ffff);
+            write_reg(channel_address(c, 7), 32'hffff_ffff);
+            write_reg(channel_address(c, 13), 32'hffff_ffff);
+        end
+        for (int c = 0; c < 4; c++)
+            for (int r = 0; r < 6; r++)
+                read_expect(channel_address(c, r), channel_written[c][r]);
+        read_expect(channel_address(2, 5) | 16'h0040, 32'd0);
+    endtask
+
+    task automatic test_holdoff();
+        int holdoffs [4] = '{0, 1, 37, 300};
+        power_up();
+        holdoff_registers();
+        for (int c = 0; c < 4; c++) begin
+            directed_setup(c, 0);
+            channel_setting[c][5] = 32'(holdoffs[c]);
+        end
+        start_channels(4'hf);
+        pulse_time_clear();
+        wait_cycles(40);
+
+        // H of 0, 1, 37 and 300: exactly the H cycles after an issued trigger are blocked, and a
+        // dropped trigger does not extend them
+        mark_timeline();
+        for (int at = 0; at < 6; at++) begin
+            plan_pulse(0, at, 1'b1);
+            plan_pulse(1, at, at % 2 == 0);
+        end
+        plan_pulse(0, 10, 1'b1);
+        plan_pulse(1, 7, 1'b1);
+        plan_pulse(1, 9, 1'b1);
+        plan_span(2, 0, 37);
+        plan_pulse(2, 5, 1'b0);
+        plan_pulse(2, 40, 1'b0);
+        plan_span(2, 38, 37);
+        plan_span(3, 0, 300);
+        plan_pulse(3, 150, 1'b0);
+        plan_pulse(3, 302, 1'b0);
+        play_timeline();
+        check_pulses();
+
+        // long holdoffs, then writes while they run: HOLDOFF written on channels 2 and 3 keeps
+        // the running holdoff and sets the next one, and channels 0 and 1 are disarmed and armed
+        // again, which ends theirs
+        set_holdoff(0, 3000);
+        set_holdoff(1, 3000);
+        set_holdoff(2, 400);
+        set_holdoff(3, 2000);
+        wait_cycles(300);
+        mark_timeline();
+        for (int c = 0; c < 4; c++)
+            plan_pulse(c, 0, 1'b1);
+        plan_pulse(2, 399, 1'b0);
+        plan_pulse(2, 400, 1'b0);
+        plan_span(2, 401, 900);
+        plan_pulse(2, 1303, 1'b0);
+        plan_pulse(3, 1000, 1'b0);
+        plan_pulse(3, 2000, 1'b0);
+        plan_span(3, 2001, 50);
+        plan_span(0, 1000, 20);
+        plan_pulse(0, 1010, 1'b0);
+        plan_pulse(1, 1000, 1'b1);
+        plan_pulse(1, 1001, 1'b0);
+        plan_pulse(1, 4000, 1'b0);
+        plan_pulse(1, 4001, 1'b1);
+        fork
+            play_timeline();
+            begin
+                wait_cycles(60);
+                set_holdoff(3, 50);
+                set_holdoff(2, 900);
+                require_before(360, "the HOLDOFF writes");
+                disarm(0);
+                disarm(1);
+                set_holdoff(0, 20);
+                arm(0);
+                arm(1);
+                require_before(960, "the disarming and arming writes");
+            end
+        join
+        check_pulses();
+        require_exact_from(0, 1000);
+        require_exact_from(1, 1000);
+        require_exact_from(2, 399);
+        require_exact_from(3, 1000);
+
+        // time_clear in a holdoff moves the count and leaves the holdoff
+        set_holdoff(2, 500);
+        wait_cycles(40);
+        mark_timeline();
+        put_clear(100);
+        plan_span(2, 0, 500);
+        plan_pulse(2, 200, 1'b0);
+        plan_pulse(2, 502, 1'b0);
+        plan_pulse(0, 0, 1'b1);
+        plan_span(0, 100, 20);
+        plan_pulse(0, 110, 1'b0);
+        plan_pulse(3, 90, 1'b1);
+        plan_pulse(3, 100, 1'b0);
+        plan_pulse(3, 140, 1'b0);
+        plan_span(3, 141, 50);
+        play_timeline();
+        check_pulses();
+        finish_run();
+    endtask
+
+    // the longest holdoff, and values that set single counter bits, to their ends
+    task automatic test_holdoff_long();
+        int holdoffs [4] = '{65535, 65534, 32768, 21845};
+        power_up();
+        for (int c = 0; c < 4; c++) begin
+            directed_setup(c, 0);
+            channel_setting[c][5] = 32'(holdoffs[c]);
+        end
+        start_channels(4'hf);
+        pulse_time_clear();
+        wait_cycles(40);
+
+        mark_timeline();
+        plan_span(0, 0, 65535);
+        plan_pulse(0, 30000, 1'b0);
+        plan_pulse(0, 65537, 1'b0);
+        plan_span(1, 0, 65534);
+        plan_pulse(1, 65536, 1'b0);
+        plan_span(2, 0, 32768);
+        plan_span(2, 32769, 32768);
+        plan_span(3, 0, 21845);
+        plan_span(3, 21846, 21845);
+        plan_span(3, 43692, 21845);
+        play_timeline();
+        check_pulses();
+        finish_run();
+    endtask
+
+    // each reset alone while holdoffs run, and an access in the first cycle after it
+    task automatic test_holdoff_resets();
+        int holdoffs [4] = '{20000, 5000, 700, 0};
+        longint first_mark;
+        power_up();
+        for (int c = 0; c < 4; c++) begin
+            directed_setup(c, 0);
+            channel_setting[c][5] = 32'(holdoffs[c]);
+        end
+        start_channels(4'hf);
+        pulse_time_clear();
+        wait_cycles(40);
+
+        // a register-port reset leaves the core, its holdoffs and HOLDOFF alone
+        mark_timeline();
+        plan_pulse(0, 0, 1'b1);
+        plan_span(1, 0, 5000);
+        plan_pulse(1, 1000, 1'b0);
+        plan_pulse(1, 4999, 1'b0);
+        plan_pulse(1, 5002, 1'b0);
+        plan_span(2, 0, 700);
+        plan_pulse(2, 300, 1'b0);
+        for (int k = 0; k <= 20; k++)
+            plan_pulse(3, 50 * k, 1'b1);
+        fork
+            play_timeline();
+            begin
+                wait_cycles(150);
+                reg_reset_assert();
+                repeat (6)
+                    @(posedge reg_clk);
+                reg_reset_release();
+                read_expect(channel_address(1, 5), 32'd5000);
+                read_expect(channel_address(3, 0), 32'd1);
+                require_before(900, "the register-port reset");
+            end
+        join
+        check_pulses();
+        require_exact_from(1, 1000);
+        first_mark = mark_cycle;
+
+        // a core reset while channel 0 is held off, with a read of its HOLDOFF raised as the
+        // reset ends
+        core_reset_assert();
+        wait_cycles(6);
+        fork
+            read_expect(channel_address(0, 5), 32'd0);
+            begin
+                @(negedge reg_clk);
+                #(0.5);
+                rst_n = 1'b1;
+            end
+        join
+        forget_configuration();
+        read_expect(channel_address(1, 5), 32'd0);
+
+        // the reset cleared the holdoff, so a trigger well inside its old 20000 cycles issues
+        channel_setting[0][5] = 32'd25;
+        start_channels(4'b0001);
+        pulse_time_clear();
+        wait_cycles(40);
+        mark_timeline();
+        plan_span(0, 0, 25);
+        plan_pulse(0, 10, 1'b0);
+        play_timeline();
+        check_pulses();
+        if (mark_cycle - first_mark > 19000)
+            fail("channel 0 was armed again after its old holdoff had ended");
+        finish_run();
+    endtask
+
+    // review case C1: arming writes and HOLDOFF writes land among qualified pulses, and the
+    // triggers are compared from the end of the extended window on
+    function automatic void window_train(input int c, input int train, input int period, input int span,
+                                         input int holdoff, output int slot);
+        int at = pick(0, 20);
+        while (at + period <= train) begin
+            put_pulse(at, c, pick(0, 4));
+            at += period;
+        end
+        put_pulse(at, c, pick(0, 4));
+        slot = at + span + pick(1, 20);
+        plan_span(c, slot, holdoff);
+    endfunction
+
+    task automatic test_holdoff_window();
+        int pairs [4][2] = '{'{1000, 10}, '{10, 1000}, '{300, 0}, '{0, 300}};
+        int rounds = 3;
+        int train = 600;
+        int old_holdoff [4];
+        int new_holdoff [4];
+        int slot [4];
+        longint seen [4];
+        longint checked [4];
+        int draws = 1;
+        longint unsigned second_seed = 0;
+        void'($value$plusargs("rounds=%d", rounds));
+        if ($value$plusargs("second_seed=%d", second_seed))
+            draws = 2;
+        power_up();
+        for (int c = 0; c < 4; c++)
+            directed_setup(c, 0);
+        ready_channels(4'hf);
+        pulse_time_clear();
+
+        for (int draw = 0; draw < draws; draw++) begin
+            // a second draw goes on from the first with its own seed, set as the run's seed is,
+            // and may take reg_clk to another period while the port is idle
+            if (draw == 1) begin
+                source.state = 64'h2545_f491_4f6c_dd1d ^ (second_seed * 64'h9e37_79b9_7f4a_7c15);
+                void'($value$plusargs("second_reg_period_ns=%f", reg_period_ns));
+                $display("second draw: seed %0d, reg_clk %0.1f ns", second_seed, reg_period_ns);
+            end
+
+            for (int round = 0; round < rounds; round++) begin
+                for (int c = 0; c < 4; c++) begin
+                    old_holdoff[c] = pairs[(c + round) % 4][0];
+                    new_holdoff[c] = pairs[(c + round) % 4][1];
+                    if (draw > 0 || round > 0)
+                        disarm(c);
+                    set_holdoff(c, old_holdoff[c]);
+                end
+                wait_cycles(40);
+
+                // arming writes
+                for (int c = 0; c < 4; c++) begin
+                    seen[c] = dut_triggers[c];
+                    checked[c] = triggers[c];
+                end
+                mark_timeline();
+                for (int c = 0; c < 4; c++)
+                    window_train(c, train, pick(3, 9), old_holdoff[c], old_holdoff[c], slot[c]);
+                fork
+                    play_timeline();
+                    begin
+                        wait_cycles(pick(0, 60));
+                        for (int c = 0; c < 4; c++)
+                            arm(c);
+                        require_before(train - 40, "the arming writes");
+                    end
+                join
+                check_pulses();
+                for (int c = 0; c < 4; c++) begin
+                    require_exact_from(c, slot[c]);
+                    $display("draw %0d, round %0d, arming, channel %0d, H %0d: %0d triggers not compared", draw,
+                             round, c, old_holdoff[c], (dut_triggers[c] - seen[c]) - (triggers[c] - checked[c]));
+                end
+                wait_cycles(1100);
+
+                // HOLDOFF writes to armed channels, one at a time, each starting before the pulses
+                // of its channel, so that no holdoff from before the write covers its window
+                for (int c = 0; c < 4; c++) begin
+                    seen[c] = dut_triggers[c];
+                    checked[c] = triggers[c];
+                    mark_timeline();
+                    window_train(c, train / 2, pick(3, 9),
+                                 old_holdoff[c] > new_holdoff[c] ? old_holdoff[c] : new_holdoff[c],
+                                 new_holdoff[c], slot[c]);
+                    fork
+                        play_timeline();
+                        begin
+                            set_holdoff(c, new_holdoff[c]);
+                            require_before(train / 2 - 40, "the HOLDOFF write");
+                        end
+                    join
+                    check_pulses();
+                    require_exact_from(c, slot[c]);
+                    $display("draw %0d, round %0d, HOLDOFF %0d to %0d, channel %0d: %0d triggers not compared",
+                             draw, round, old_holdoff[c], new_holdoff[c], c,
+                             (dut_triggers[c] - seen[c]) - (triggers[c] - checked[c]));
+                end
+                wait_cycles(1100);
+            end
         end
         finish_run();
     endtask
diff -ruN a/tb/trig_top_tb.sv b/tb/trig_top_tb.sv
--- a/tb/trig_top_tb.sv	2026-12-21 03:47:44.295510212 +0000
+++ b/tb/trig_top_tb.sv	2026-12-21 03:47:44.298832681 +0000
@@ -16,7 +16,7 @@
     localparam int TAPS = 8;
     localparam int REG_TIMEOUT = 400;
     localparam logic [15:0] ID_ADDRESS = 16'h9000;
-    localparam logic [31:0] ID_VALUE = 32'h5452_4701;
+    localparam logic [31:0] ID_VALUE = 32'h5452_4702;
 
     // clocks
     real period_ns = 0.8889;
@@ -96,6 +96,7 @@
     wire  [191:0]  model_time;
     wire  [3:0]    model_exact;
     wire  [3:0]    model_known;
+    wire  [3:0]    model_held;
 
     top_model model (
         .clk(clk),
@@ -115,7 +116,8 @@
         .trig_valid(model_valid),
         .trig_time(model_time),
         .trig_exact(model_exact),
-        .time_known(model_known)
+        .time_known(model_known),
+        .trig_held(model_held)
     );
 
     // random numbers, the same in every simulator; class methods stay out of line, where a task
@@ -371,6 +373,9 @@
     longint compared [4];
     longint triggers [4];
     longint dut_triggers [4];
+    longint held [4];
+    longint inexact_cycle [4];
+    bit     fired [longint];
     bit     delta_known = 1'b0;
     longint delta = 0;
     longint first_trigger_cycle = -1;
@@ -380,6 +385,8 @@
             compared[c] = 0;
             triggers[c] = 0;
             dut_triggers[c] = 0;
+            held[c] = 0;
+            inexact_cycle[c] = 0;
         end
     end
 
@@ -395,8 +402,11 @@
             for (int c = 0; c < 4; c++) begin
                 dut_time = trig_time[48*c +: 48];
                 expected_time = model_time[48*c +: 48];
+                if (!model_exact[c])
+                    inexact_cycle[c] = bench_cycle;
                 if (trig_valid[c] === 1'b1) begin
                     dut_triggers[c]++;
+                    fired[4*bench_cycle + c] = 1'b1;
                     if (c == 0 && first_trigger_cycle < 0 && mark_cycle >= 0 && bench_cycle > mark_cycle)
                         first_trigger_cycle = bench_cycle;
                 end
@@ -407,6 +417,8 @@
                     if (trig_valid[c] !== model_valid[c])
                         fail($sformatf("channel %0d: trig_valid %b, model %b (time 0x%012h)",
                                        c, trig_valid[c], model_valid[c], expected_time));
+                    if (model_held[c])
+                        held[c]++;
                     if (model_valid[c]) begin
                         triggers[c]++;
                         if (model_known[c]) begin
@@ -682,15 +694,15 @@
     // what the bench last wrote, so that a new setting writes only what changed
     logic [31:0] tile_setting [8][128];
     logic [31:0] tile_written [8][128];
-    logic [31:0] channel_setting [4][5];
-    logic [31:0] channel_written [4][5];
+    logic [31:0] channel_setting [4][6];
+    logic [31:0] channel_written [4][6];
 
     initial begin
         for (int t = 0; t < 8; t++)
             for (int a = 0; a < 128; a++)
                 tile_setting[t][a] = 32'd0;
         for (int c = 0; c < 4; c++)
-            for (int r = 0; r < 5; r++)
+            for (int r = 0; r < 6; r++)
                 channel_setting[c][r] = 32'd0;
         forget_configuration();
     end
@@ -701,7 +713,7 @@
             for (int a = 0; a < 128; a++)
                 tile_written[t][a] = 32'd0;
         for (int c = 0; c < 4; c++)
-            for (int r = 0; r < 5; r++)
+            for (int r = 0; r < 6; r++)
                 channel_written[c][r] = 32'd0;
     endfunction
 
@@ -724,7 +736,7 @@
     endtask
 
     task automatic program_channel(input int c);
-        for (int r = 1; r < 5; r++)
+        for (int r = 1; r < 6; r++)
             if (channel_setting[c][r] !== channel_written[c][r])
                 write_channel(c, r, channel_setting[c][r]);
     endtask
@@ -970,8 +982,8 @@
         drain();
         wait_cycles(40);
         for (int c = 0; c < 4; c++)
-            $display("channel %0d: %0d cycles compared, %0d triggers checked, %0d triggers seen",
-                     c, compared[c], triggers[c], dut_triggers[c]);
+            $display("channel %0d: %0d cycles compared, %0d triggers checked, %0d triggers seen, %0d held off",
+                     c, compared[c], triggers[c], dut_triggers[c], held[c]);
         $display("%0d register accesses, %0d cycles", accesses, bench_cycle);
         $display("BENCH PASS");
         $finish;
@@ -1013,14 +1025,18 @@
         source.state = source.state ^ (seed_value * 64'h9e37_79b9_7f4a_7c15);
         $display("test %s, seed %0d, clk %0.4f ns, reg_clk %0.1f ns", test_name, seed_value, period_ns, reg_period_ns);
         case (test_name)
-            "workload":  test_workload();
-            "random":    test_random();
-            "registers": test_registers();
-            "resets":    test_resets();
-            "hits":      test_hits();
-            "refine":    test_refine();
-            "reads":     test_reads();
-            default:     fail($sformatf("unknown test %s", test_name));
+            "workload":       test_workload();
+            "random":         test_random();
+            "registers":      test_registers();
+            "resets":         test_resets();
+            "hits":           test_hits();
+            "refine":         test_refine();
+            "reads":          test_reads();
+            "holdoff":        test_holdoff();
+            "holdoff_long":   test_holdoff_long();
+            "holdoff_resets": test_holdoff_resets();
+            "holdoff_window": test_holdoff_window();
+            default:          fail($sformatf("unknown test %s", test_name));
         endcase
     end
 
